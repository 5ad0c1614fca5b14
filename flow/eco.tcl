# ============================================================================
# eco.tcl : one mode's repair round on the routed chip
# ============================================================================
source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/routing.tcl
source flow/lib/repair.tcl
source flow/parasitics.tcl
source scripts/clock_skew.tcl
source flow/lib/clock_trunk.tcl
source flow/hit_paths.tcl

set mode   $::env(ECO_MODE)
set source $::env(ECO_FROM)
set target $::env(ECO_TO)

# A round at one corner alone times the outputs against the forwarded
# clock, whose latency mixes the corners when both are loaded; a round at
# both corners leaves those outputs to it.
set corners [expr {[info exists ::env(ECO_CORNER)] ? $::env(ECO_CORNER) : {slow fast}}]
set round   [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) :
               [join [concat $mode [expr {[llength $corners] == 1 ? $corners : {}}]] _]}]

if {[llength $corners] == 1} {
  define_corners $corners
  foreach lib $::env([string toupper $corners]_LIB_FILES) {
    read_liberty -corner $corners $lib
  }
} else {
  read_timing_libraries
}
read_db $::build_dir/$source.odb
set_parasitics
set ::clock_tree_built 1
read_mode_sdc $::env(ECO_SDC)

set block      [ord::get_db_block]
set report_dir [stage_dir eco]
set figures    $report_dir/eco_figures_$round.rpt
file delete -force $figures

# The extraction of the database read, for each corner.
foreach corner $corners {
  read_corner_spef $corner $::env(ECO_FROM_SPEF)
}

# ----------------------------------------------------------------------------
# clock pin slew
# ----------------------------------------------------------------------------
# Sign-off holds every clock pin to 150 ps of slew at the typical corner.
# Leaf nets of the tree that span far, or that routing made long, miss it,
# so the clock round, at the typical corner alone, repairs the drivers of
# the clock pins over ECO_CLOCK_SLEW.
set timed_masters [dict create]

# Bond pads have no Liberty cell, and STA cannot query their pins.
proc is_timed {inst} {
  set master [[$inst getMaster] getName]
  if {![dict exists $::timed_masters $master]} {
    dict set ::timed_masters $master [expr {[llength [get_lib_cells -quiet */$master]] > 0}]
  }
  return [dict get $::timed_masters $master]
}

# The clock input pins of one net, each as its iterm, STA pin and slew.
proc clock_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![is_timed [$iterm getInst]]} {
      continue
    }
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "" || ![get_property $pin is_clock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew ne ""} {
      lappend found [list $iterm $pin $slew]
    }
  }
  return $found
}

proc slow_clock_loads {net} {
  return [lmap load [clock_loads $net] {
    expr {[lindex $load 2] > $::env(ECO_CLOCK_SLEW) ? $load : [continue]}
  }]
}

# Every clock pin over ECO_CLOCK_SLEW, as its name, slew, net and driving
# instance (empty for a port). The worst slew of all clock pins is left in
# clock_worst_slew.
proc slow_clock_pins {} {
  sta::find_delays
  set ::clock_worst_slew 0.0
  set found {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    foreach load [clock_loads $net] {
      lassign $load iterm pin slew
      set ::clock_worst_slew [expr {max($::clock_worst_slew, $slew)}]
      if {$slew > $::env(ECO_CLOCK_SLEW)} {
        lappend found [list [get_full_name $pin] $slew $net $driver]
      }
    }
  }
  return $found
}

# clock round figures
proc clock_figures {} {
  if {$::mode ne "clock"} {
    return {}
  }
  set pins [slow_clock_pins]
  return [dict create clock_pins_over_slew [llength $pins] clock_worst_slew_ns [format %.3f $::clock_worst_slew]]
}

# A net that stays slow behind the largest buffer is long: its slow pins get
# buffers of their own, ECO_CLOCK_SPLIT_BUFFER, one for each group of them
# within CTS_CLUSTER_DIAMETER. One buffer at the centre of all of them left
# a result register of converter 4 at 181 ps, 690 um from it. Each buffer
# goes halfway from the driver to its group: at the group it would leave
# the whole wire ahead of its own input, which would then be as slow as the
# pins that it took over.
set clock_splits 0
proc split_clock_net {net} {
  sta::find_delays
  set dbu    [$::block getDbUnitsPerMicron]
  set origin ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        set origin [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      }
    }
  }
  set pins   {}
  set points {}
  foreach load [slow_clock_loads $net] {
    lassign $load iterm pin slew
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend pins $pin
      lappend points [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  if {[llength $pins] == 0 || $origin eq ""} {
    return
  }
  foreach group [split_by_location $points [lsearch -all $pins *] $::env(CTS_CLUSTER_SIZE) $::env(CTS_CLUSTER_DIAMETER)] {
    set name [format "clock_split_%d" [incr ::clock_splits]]
    set location [centroid [list $origin [centroid [lmap i $group {lindex $points $i}]]]]
    insert_buffer -buffer_cell $::env(ECO_CLOCK_SPLIT_BUFFER) -net [$net getName] \
      -load_pins [lmap i $group {lindex $pins $i}] -location $location \
      -buffer_name $name -net_name ${name}_net
    utl::info FLW 95 "[$net getName]: [llength $group] slow clock pins behind $name"
  }
}

# The driver of each net with a slow clock pin gets the next larger buffer
# of ECO_CLOCK_BUFFERS, and a net behind the largest, a clock gate or any
# other cell is split. The pins are measured again after each step, since a
# larger buffer loads the net above it, but on the wires of the last
# extraction, so a changed net is judged for certain only once it is routed
# and extracted again. The number of changes is returned.
proc repair_clock_drivers {} {
  set ladder  $::env(ECO_CLOCK_BUFFERS)
  set changes 0
  for {set step 1} {$step <= 4} {incr step} {
    set nets [dict create]
    foreach entry [slow_clock_pins] {
      lassign $entry name slew net driver
      if {$driver eq ""} {
        utl::warn FLW 93 "$name: slow clock pin on a net driven from a port"
        continue
      }
      dict set nets [$net getName] [list $net $driver]
    }
    set resized 0
    set split 0
    dict for {name entry} $nets {
      lassign $entry net driver
      set index [lsearch -exact $ladder [[$driver getMaster] getName]]
      if {$index >= 0 && $index < [llength $ladder] - 1} {
        replace_cell [get_cells [$driver getName]] [lindex $ladder [expr {$index + 1}]]
        incr resized
      } else {
        split_clock_net $net
        incr split
      }
    }
    utl::info FLW 94 "clock repair step $step: [dict size $nets] nets with slow clock pins, $resized drivers resized, $split nets split"
    if {$resized + $split == 0} {
      break
    }
    incr changes [expr {$resized + $split}]
  }
  return $changes
}

# ----------------------------------------------------------------------------
# converter clocks
# ----------------------------------------------------------------------------
# hit_skew.tcl counts each hit arrival from its converter's own clock, and
# the two converters of a pixel must agree within 0.136 ns at typical. The
# tree stage matches the converter clocks on its placement estimate, which
# routing can undo: converter 5 of the chip of commit 72d3f9f was clocked
# 0.15 ns after the others at typical on its extraction, while the tree
# stage had matched all six within 0.04 ns at slow. So the clock round
# gives each converter clocked more than ECO_CONVERTER_CLOCK_MATCH before
# the latest one another buffer on its clock pin, a pass at a time.
proc converter_clock_pins {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TDC_MASTER)} {
      lappend found [$inst findITerm clk]
    }
  }
  return $found
}

proc early_converter_clocks {} {
  set times {}
  foreach iterm [converter_clock_pins] {
    lappend times $iterm [hit_rise_arrival $iterm $::corners]
  }
  set latest [tcl::mathfunc::max {*}[dict values $times]]
  set ::converter_clock_spread [expr {$latest - [tcl::mathfunc::min {*}[dict values $times]]}]
  return [dict keys [dict filter $times script {iterm time} {
    expr {$latest - $time > $::env(ECO_CONVERTER_CLOCK_MATCH)}
  }]]
}

proc match_converter_clocks {round} {
  set count 0
  foreach iterm [early_converter_clocks] {
    set name [format "converter_clock_%s_%d" [string map {" " _} $round] [incr ::converter_clock_buffers]]
    insert_buffer -buffer_cell $::env(HIT_TREE_CLOCK_BUFFER) -net [[$iterm getNet] getName] \
      -load_pins [list [sta_pin $iterm]] -location [hit_pin_location $iterm] \
      -buffer_name $name -net_name ${name}_net
    incr count
  }
  utl::info FLW 122 "$round: $count converter clocks delayed, spread [format %.3f $::converter_clock_spread] ns before"
  return $count
}

# ----------------------------------------------------------------------------
# SRAM input slew
# ----------------------------------------------------------------------------
# A weak gate behind a slow net can hold an SRAM pin over the view's slew
# limit where repair_design finds nothing to resize. The SRAM pins of such
# a net get a buffer of their own, halfway between the driver and the pins.
proc buffer_slow_sram_inputs {round} {
  sta::find_delays
  set dbu  [$::block getDbUnitsPerMicron]
  set slow [dict create]
  foreach inst [$::block getInsts] {
    if {![string match $::env(ECO_SRAM_MASTERS) [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      set pin [sta_pin $iterm]
      if {$pin eq "" || [get_property $pin is_clock]} {
        continue
      }
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $::env(ECO_SRAM_SLEW)} {
        dict lappend slow [$net getName] $iterm
      }
    }
  }

  set count 0
  dict for {name iterms} $slow {
    set net    [$::block findNet $name]
    set points {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      lappend points [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    lassign [[net_driver $net] getAvgXY] found x y
    set driver [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set buffer_name [format "sram_input_%s_%d" $round [incr count]]
    insert_buffer -buffer_cell $::env(ECO_SRAM_BUFFER) -net $name -load_pins [lmap iterm $iterms {sta_pin $iterm}] \
      -location [centroid [list $driver [centroid $points]]] -buffer_name $buffer_name -net_name ${buffer_name}_net
    utl::info FLW 121 "$name: [llength $iterms] SRAM pins over $::env(ECO_SRAM_SLEW) ns behind $buffer_name"
  }
  return $count
}

# ----------------------------------------------------------------------------
# electrical limits on the extraction
# ----------------------------------------------------------------------------
# repair_design judges the nets that it builds without their wires: the last
# functional round of the chip of commit e09575c gave a new fanout net a
# sg13g2_buf_1 that routed to 362 fF against 300, and the two o21ai gates
# behind it drove SRAM address pins at 0.696 ns against 0.5952. An SRAM
# output there also drove 70 fF against 64. The electrical round reads the
# extraction of the rounds before it, and mends every net with a pin over
# its slew or capacitance limit at the corners loaded: a buffer or inverter
# driver gets the next larger size, and any other driver, an SRAM output
# among them, a buffer of its own that takes over the whole net beside it.
# The pads' board-side pins, whose limits sign-off does not judge, and the
# clock nets, which the clock round repairs, are left out.
set electrical_ladders [list \
  {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}]
set electrical_buffers 0

# The nets with a pin over a limit, each as its odb net and driving odb
# instance, from report_check_types on the parasitics read.
proc electrical_violations {} {
  sta::find_delays
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set found [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+.*\(VIOLATED\)\s*$} $line all name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      utl::warn FLW 128 "$name: over its limit, but no such pin is found"
      continue
    }
    if {[get_property $pin is_clock]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || $driver eq ""} {
      utl::warn FLW 124 "$name: over its limit on a net without a driving cell"
      continue
    }
    dict set found [$net getName] [list $net [$driver getInst]]
  }
  return $found
}

# One step on the nets over a limit; returns the number of changes. The
# buffer and inverter drivers are resized first, and the nets are measured
# again on their old wires, since a stronger driver upstream also mends the
# slew of the gates behind it. Each net still over a limit whose driver
# cannot grow then gets its buffer.
proc repair_electrical {label} {
  set changes 0
  dict for {name entry} [electrical_violations] {
    lassign $entry net driver
    set larger [larger_driver [[$driver getMaster] getName]]
    if {$larger ne ""} {
      utl::info FLW 125 "$label: $name over a limit, driver [$driver getName] from [[$driver getMaster] getName] to $larger"
      replace_cell [get_cells [$driver getName]] $larger
      incr changes
    }
  }
  set dbu [$::block getDbUnitsPerMicron]
  dict for {name entry} [electrical_violations] {
    lassign $entry net driver
    if {[larger_driver [[$driver getMaster] getName]] ne ""} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_timed [$iterm getInst]]} {
        lappend loads [sta_pin $iterm]
      }
    }
    lassign [[net_driver $net] getAvgXY] found x y
    set buffer_name [format "electrical_%d" [incr ::electrical_buffers]]
    insert_buffer -buffer_cell $::env(ECO_ELECTRICAL_BUFFER) -net $name -load_pins $loads \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    utl::info FLW 126 "$label: $name over a limit, [llength $loads] loads of [[$driver getMaster] getName] [$driver getName] behind $buffer_name"
    incr changes
  }
  return $changes
}

# The next larger size of a buffer or inverter, or "" for any other cell
# and for the largest.
proc larger_driver {master} {
  foreach ladder $::electrical_ladders {
    set index [lsearch -exact $ladder $master]
    if {$index >= 0 && $index < [llength $ladder] - 1} {
      return [lindex $ladder [expr {$index + 1}]]
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# cells and connections before a change
# ----------------------------------------------------------------------------
proc cell_state {} {
  set state [dict create]
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $state
}

proc net_state {} {
  set state [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

proc begin_changes {} {
  remove_fillers
  set ::cells_before [cell_state]
  set ::nets_before  [net_state]
  global_route -start_incremental
}

# ----------------------------------------------------------------------------
# placement and routing of a change
# ----------------------------------------------------------------------------
# Places the new and resized cells, routes the nets that they touch, writes
# the database and reads its extraction at every corner. The label names
# the change in the log; the number of nets routed again is returned.
proc route_changes {label} {
  set report_dir $::report_dir

  # Only new and resized cells move: every other placed cell is locked for
  # the legalization and set back afterwards.
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $::cells_before $name]} {
      continue
    }
    if {[lindex [dict get $::cells_before $name] 0] ne [[$inst getMaster] getName]} {
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # nets to route again
  set cells_after [cell_state]
  set nets_after  [net_state]
  set changed_cells [dict create]
  dict for {name state} $cells_after {
    if {![dict exists $::cells_before $name] || [dict get $::cells_before $name] ne $state} {
      dict set changed_cells $name 1
    }
  }
  set rerouted 0
  foreach net [$::block getNets] {
    set name [$net getName]
    if {![dict exists $nets_after $name]} {
      continue
    }
    set touched [expr {![dict exists $::nets_before $name] ||
                       [dict get $::nets_before $name] ne [dict get $nets_after $name]}]
    # A repair that the resizer undoes (its journal) leaves the net's pins
    # as they were but its wire gone: such a net is routed again too.
    if {!$touched && [$net getWire] eq "NULL" && ![$net isSpecial] &&
        [$net getSigType] ni {POWER GROUND} &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set touched 1
    }
    if {!$touched} {
      foreach iterm [$net getITerms] {
        if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
          set touched 1
          break
        }
      }
    }
    if {$touched} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr rerouted
    }
  }
  utl::info FLW 90 "$label: [dict size $changed_cells] cells new, resized or moved, $rerouted nets to route again"
  global_route -end_incremental -congestion_report_file $report_dir/eco_congestion_$::round.rpt

  # detailed route
  set drc_report $report_dir/eco_drc_$::round.rpt
  file delete -force $drc_report
  set route_args [detailed_route_args $drc_report]
  if {$rerouted > 0} {
    detailed_route {*}$route_args
  }

  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect

  repair_antenna_rounds $route_args $report_dir/eco_antennas_$::round.rpt
  set antenna_nets [check_antennas -report_file $report_dir/eco_antennas_$::round.rpt]
  set violations   [route_violations $drc_report]

  set channel [open $::figures a]
  report_line $channel changed_cells    [dict size $changed_cells]
  report_line $channel rerouted_nets    $rerouted
  report_line $channel router_violations $violations
  report_line $channel antenna_nets     $antenna_nets
  close $channel

  check_supplies $report_dir
  check_macros
  if {![design_is_routed]} {
    save_stage eco unrouted_$::round
    utl::error FLW 91 "$label left nets unrouted, see eco/unrouted_$::round.odb"
  }
  if {$violations > 0} {
    save_stage eco unclean_$::round
    utl::error FLW 92 "$label: $violations router violations, see eco/eco_drc_$::round.rpt"
  }
  write_db $::build_dir/$::target.odb

  # Extraction drops the router's patches from the database in memory, and
  # a clock pass changes and writes the database again after it, so the
  # database written is extracted in a session of its own.
  set spef $::build_dir/$::target.spef
  exec openroad -no_init -exit << [join [list \
    "source flow/lib/setup.tcl" \
    "source flow/parasitics.tcl" \
    "read_db $::build_dir/$::target.odb" \
    "extract_routed_parasitics $spef"] "\n"] >@ stdout 2>@ stderr
  foreach corner $::corners {
    read_corner_spef $corner $spef
  }
  return $rerouted
}

# ----------------------------------------------------------------------------
# repair
# ----------------------------------------------------------------------------
# The forwarded clock's ports are timed at each corner alone by the reports,
# as in the tree stage.
set forwarded_ports [forwarded_clock_ports]
if {[llength $forwarded_ports] > 0 && [llength $corners] > 1} {
  set_false_path -to [get_ports $forwarded_ports]
}
write_figures $figures $round "before repair" $corners clock_figures

# A clock round that writes back to the database that it read stops where
# no clock pin is over the target and the converter clocks match.
set converter_clock_buffers 0
if {$mode eq "clock" && $source eq $target && [llength [slow_clock_pins]] == 0 &&
    [llength [early_converter_clocks]] == 0} {
  exit
}
begin_changes

# Electrical limits and setup are repaired in the functional rounds; hold in
# every round but the clock round, on the extracted parasitics.
if {$mode eq "func"} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
  buffer_slow_sram_inputs $round
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
}
if {$mode eq "clock"} {
  repair_clock_drivers
  match_converter_clocks $round
}
if {$mode eq "electrical"} {
  repair_electrical $round
  buffer_slow_sram_inputs $round
}

# Hold buffers keep the setup margin, since routing them again moves setup
# by a few tenths. The clock round, at the typical corner, repairs no hold.
if {$mode ne "clock"} {
  repair_hold $::env(ECO_HOLD_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN)
}

set rerouted [route_changes "$round round"]
write_figures $figures $round "after repair" $corners clock_figures

# A mended net is judged for certain only on its own extraction, so the
# electrical round repeats on each new one, at most electrical_passes times.
if {$mode eq "electrical"} {
  set electrical_passes 2
  for {set pass 1} {$pass <= $electrical_passes && [dict size [electrical_violations]] > 0} {incr pass} {
    begin_changes
    set changes [repair_electrical "$round pass $pass"]
    incr changes [buffer_slow_sram_inputs "${round}_pass_$pass"]
    repair_hold $::env(ECO_HOLD_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN)
    incr rerouted [route_changes "$round pass $pass"]
    write_figures $figures $round "after pass $pass" $corners clock_figures
    if {$changes == 0} {
      break
    }
  }
  set left [electrical_violations]
  if {[dict size $left] > 0} {
    utl::warn FLW 127 "$round round: [dict size $left] nets still over a slew or capacitance limit: [join [dict keys $left] {, }]"
  }
}

# ----------------------------------------------------------------------------
# clock pin slew on the routed chip
# ----------------------------------------------------------------------------
# Routing moves clock slew both ways. A resized driver's net takes a new
# path, so the clock round measures its pins again on its own extraction
# and repairs and routes the nets still over ECO_CLOCK_SLEW, at most
# clock_passes times. Nets routed beside a clock wire add coupling
# capacitance to it: the functional rounds took a swap register of the
# frame controller from 0.127 to 0.139 ns with its own wire unchanged. So
# every other round that routes nets ends with a clock round on its own
# database, in a session of its own at the typical corner.
if {$mode eq "clock"} {
  set clock_passes 3
  set passes 0
  for {set pass 1} {$pass <= $clock_passes &&
                    ([llength [slow_clock_pins]] > 0 || [llength [early_converter_clocks]] > 0)} {incr pass} {
    incr passes
    begin_changes
    set changes [expr {[repair_clock_drivers] + [match_converter_clocks "$round pass $pass"]}]
    route_changes "$round clock pass $pass"
    write_figures $figures $round "after clock pass $pass" $corners clock_figures
    if {$changes == 0} {
      break
    }
  }
  set slow_pins [slow_clock_pins]
  if {[llength $slow_pins] > 0} {
    utl::warn FLW 96 "$round round: [llength $slow_pins] clock pins over $::env(ECO_CLOCK_SLEW) ns after $passes passes, the worst [format %.3f $clock_worst_slew] ns"
  }
  set early [early_converter_clocks]
  if {[llength $early] > 0} {
    utl::warn FLW 123 "$round round: [llength $early] converter clocks still more than $::env(ECO_CONVERTER_CLOCK_MATCH) ns early, spread [format %.3f $converter_clock_spread] ns"
  }
} elseif {$rerouted > 0} {
  exec env ECO_MODE=clock ECO_CORNER=typ ECO_ROUND=${round}_clock ECO_SDC=$::env(FUNC_SDC) \
    ECO_FROM=$target ECO_FROM_SPEF=$::build_dir/$target.spef ECO_TO=$target \
    openroad -no_init -exit flow/eco.tcl >@ stdout 2>@ stderr
}
