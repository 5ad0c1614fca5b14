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
# so the clock round, at the typical corner alone, lists the clock pins over
# ECO_CLOCK_SLEW with the cell that drives each.
set clock_drivers [concat $::env(ECO_CLOCK_BUFFERS) $::env(CLOCK_GATE_CELLS)]

# The clock input pins of one net over ECO_CLOCK_SLEW, each as its iterm,
# STA pin and slew.
proc slow_clock_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "" || ![get_property $pin is_clock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $::env(ECO_CLOCK_SLEW)} {
      lappend found [list $iterm $pin $slew]
    }
  }
  return $found
}

proc slow_clock_pins {} {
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
    if {$driver eq "" || [[$driver getMaster] getName] ni $::clock_drivers} {
      continue
    }
    foreach load [slow_clock_loads $net] {
      lassign $load iterm pin slew
      lappend found [list [get_full_name $pin] $slew $driver]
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
  set worst 0.0
  foreach entry $pins {
    set worst [expr {max($worst, [lindex $entry 1])}]
  }
  return [dict create clock_pins_over_slew [llength $pins] clock_worst_slew_ns [format %.3f $worst]]
}

# A net that stays slow behind the largest buffer is long: its slow pins get
# buffers of their own, ECO_CLOCK_SPLIT_BUFFER, one at the centre of each
# group of them within CTS_CLUSTER_DIAMETER. One buffer at the centre of all
# of them left a result register of converter 4 at 181 ps, 690 um from it.
set clock_splits 0
proc split_clock_net {driver} {
  set net ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  set pins   {}
  set points {}
  set dbu    [$::block getDbUnitsPerMicron]
  foreach load [slow_clock_loads $net] {
    lassign $load iterm pin slew
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend pins $pin
      lappend points [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  if {[llength $pins] == 0} {
    return
  }
  foreach group [split_by_location $points [lsearch -all $pins *] $::env(CTS_CLUSTER_SIZE) $::env(CTS_CLUSTER_DIAMETER)] {
    set name [format "clock_split_%d" [incr ::clock_splits]]
    insert_buffer -buffer_cell $::env(ECO_CLOCK_SPLIT_BUFFER) -net [$net getName] \
      -load_pins [lmap i $group {lindex $pins $i}] -location [centroid [lmap i $group {lindex $points $i}]] \
      -buffer_name $name -net_name ${name}_net
    utl::info FLW 95 "[$net getName]: [llength $group] slow clock pins behind $name"
  }
}

# ----------------------------------------------------------------------------
# cells and connections before the round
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

# The forwarded clock's ports are timed at each corner alone by the reports,
# as in the tree stage.
set forwarded_ports [forwarded_clock_ports]
if {[llength $forwarded_ports] > 0 && [llength $corners] > 1} {
  set_false_path -to [get_ports $forwarded_ports]
}
write_figures $figures $round "before repair" $corners clock_figures

remove_fillers
set cells_before [cell_state]
set nets_before  [net_state]

# ----------------------------------------------------------------------------
# repair
# ----------------------------------------------------------------------------
# Electrical limits and setup are repaired in the functional rounds; hold in
# every round but the clock round, on the extracted parasitics.
global_route -start_incremental
if {$mode eq "func"} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
}

# The clock round gives the driver of each slow clock pin the next larger
# buffer of ECO_CLOCK_BUFFERS, or splits its net behind the largest, and
# measures again, since a larger buffer loads the net above it.
if {$mode eq "clock"} {
  set ladder $::env(ECO_CLOCK_BUFFERS)
  for {set pass 1} {$pass <= 4} {incr pass} {
    set drivers [dict create]
    foreach entry [slow_clock_pins] {
      dict set drivers [[lindex $entry 2] getName] [lindex $entry 2]
    }
    set resized 0
    set split 0
    dict for {name inst} $drivers {
      set index [lsearch -exact $ladder [[$inst getMaster] getName]]
      if {$index >= 0 && $index < [llength $ladder] - 1} {
        replace_cell [get_cells $name] [lindex $ladder [expr {$index + 1}]]
        incr resized
      } elseif {$index == [llength $ladder] - 1} {
        split_clock_net $inst
        incr split
      } else {
        utl::warn FLW 93 "$name, a clock gate, drives a slow clock pin"
      }
    }
    utl::info FLW 94 "clock round pass $pass: [dict size $drivers] drivers of slow clock pins, $resized resized, $split nets split"
    if {$resized + $split == 0} {
      break
    }
  }
}
# Hold buffers keep the setup margin, since routing them again moves setup
# by a few tenths. The clock round, at the typical corner, repairs no hold.
if {$mode ne "clock"} {
  repair_hold $::env(ECO_HOLD_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN)
}

# Only new and resized cells move: every other placed cell is locked for the
# legalization and set back afterwards.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
    continue
  }
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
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

# ----------------------------------------------------------------------------
# nets to route again
# ----------------------------------------------------------------------------
set cells_after [cell_state]
set nets_after  [net_state]
set changed_cells [dict create]
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    dict set changed_cells $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $nets_after $name]} {
    continue
  }
  set touched [expr {![dict exists $nets_before $name] ||
                     [dict get $nets_before $name] ne [dict get $nets_after $name]}]
  # A repair that the resizer undoes (its journal) leaves the net's pins as
  # they were but its wire gone: such a net is routed again too.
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
utl::info FLW 90 "$round round: [dict size $changed_cells] cells new, resized or moved, $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion_$round.rpt

# ----------------------------------------------------------------------------
# detailed route
# ----------------------------------------------------------------------------
set route_args [detailed_route_args $report_dir/eco_drc_$round.rpt]
if {$rerouted > 0} {
  detailed_route {*}$route_args
}

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

repair_antenna_rounds $route_args $report_dir/eco_antennas_$round.rpt
set antenna_nets [check_antennas -report_file $report_dir/eco_antennas_$round.rpt]
set violations   [route_violations $report_dir/eco_drc_$round.rpt]

set channel [open $figures a]
report_line $channel changed_cells    [dict size $changed_cells]
report_line $channel rerouted_nets    $rerouted
report_line $channel router_violations $violations
report_line $channel antenna_nets     $antenna_nets
close $channel

check_supplies $report_dir
check_macros
if {![design_is_routed]} {
  save_stage eco unrouted_$round
  utl::error FLW 91 "$round round left nets unrouted, see eco/unrouted_$round.odb"
}
if {$violations > 0} {
  save_stage eco unclean_$round
  utl::error FLW 92 "$round round: $violations router violations, see eco/eco_drc_$round.rpt"
}
write_db $::build_dir/$target.odb

# ----------------------------------------------------------------------------
# figures on the new extraction
# ----------------------------------------------------------------------------
# Extraction drops the router's patches in memory, so it runs after the
# database is written.
extract_routed_parasitics $::build_dir/$target.spef
foreach corner $corners {
  read_corner_spef $corner $::build_dir/$target.spef
}
write_figures $figures $round "after repair" $corners clock_figures
