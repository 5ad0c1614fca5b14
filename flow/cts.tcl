# ============================================================================
# cts.tcl : clock trunk, root gates, leaf trees, repair
# ============================================================================
source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/clock_trunk.tcl
source scripts/clock_skew.tcl

load_stage place
read_mode_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

set block       [ord::get_db_block]
set report_dir  [stage_dir cts]
set skew_report $report_dir/cts_clock_skew.rpt
file delete -force $skew_report


# ----------------------------------------------------------------------------
# root gates
# ----------------------------------------------------------------------------
# The trunk runs up the gap between the two SRAM columns, from the pad at the
# south edge past every group's channel. Each root gate (a group, a
# converter, the acquisition units) sits on this spine at the height of its
# clock pins, with a strong drive beside it, so that everything from the
# spine to its loads stops with the gate.
repair_clock_inverters

set root_net   [clock_pad_net $::env(CLOCK_TRUNK_CLOCK)]
set root_gates {}
set always_on  {}
# The link test clock mux hangs on the trunk itself, not on the
# free-running tree, whose root delay would make the whole link domain late
# in scan, where it runs on core_clk.
foreach iterm [input_loads $root_net] {
  set inst [$iterm getInst]
  if {[is_gate_inst $inst] && [matches_any [$inst getName] $::env(CLOCK_ROOT_GATES)]} {
    lappend root_gates $inst
  } elseif {![matches_any [[$inst getMaster] getName] $::env(CLOCK_MUX_CELLS)]} {
    lappend always_on $iterm
  }
}
if {[llength $root_gates] == 0} {
  utl::error FLW 73 "no root gate among the loads of [$root_net getName]"
}

set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    set box [$inst getBBox]
    lappend sram_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
  }
}
set west_edge [tcl::mathfunc::min {*}[lmap box $sram_boxes {lindex $box 2}]]
set east_edge [tcl::mathfunc::max {*}[lmap box $sram_boxes {lindex $box 0}]]
set spine_x   [expr {($west_edge + $east_edge) / 2.0}]
set spine_y0  [tcl::mathfunc::min {*}[lmap box $sram_boxes {lindex $box 1}]]
set spine_y1  [tcl::mathfunc::max {*}[lmap box $sram_boxes {lindex $box 3}]]

# The converter gates are the exception. Their loads are the converters in
# the west column and their records beside the capture strip, so a gate on
# the spine drove a branch across the western SRAM column that ran with the
# gate, in partial load for three converters of six. They sit at the centre
# of their clock pins, where the trunk reaches them.
set gates_at_loads 0
foreach gate $root_gates {
  set sinks [clock_network_sinks $gate]
  if {[llength $sinks] == 0} {
    utl::error FLW 74 "[$gate getName] clocks nothing"
  }
  set center [centroid [lmap pin $sinks {inst_center [pin_inst $pin]}]]
  if {[matches_any [$gate getName] $::env(ROOT_GATES_AT_LOADS)]} {
    place_at $gate $center
    incr gates_at_loads
  } else {
    place_at $gate [list $spine_x [expr {min(max([lindex $center 1], $spine_y0), $spine_y1)}]]
  }
}
detailed_placement
estimate_parasitics -placement

set drives [dict create]
foreach gate $root_gates {
  set net [[inst_output $gate] getNet]
  dict set drives $gate [buffer_loads $net [input_loads $net] $::env(CLOCK_TRUNK_BUFFER) \
    clock_gate_drive_[expr {[dict size $drives] + 1}] [inst_center $gate]]
}
utl::info FLW 66 [format "%d root gates on the spine at x %.1f um and %d at their loads, each with a drive" \
  [expr {[llength $root_gates] - $gates_at_loads}] $spine_x $gates_at_loads]

# ----------------------------------------------------------------------------
# free-running tree
# ----------------------------------------------------------------------------
# Units that see every edge (synchronizers and edge detect, resets, the
# request and pointer synchronizers, the laser block) get a tree built here
# from their locations: leaf buffers of at most CTS_CLUSTER_SIZE clock pins
# within ALWAYS_ON_LEAF_DIAMETER, then branch buffers of at most as many
# buffers within ALWAYS_ON_BRANCH_DIAMETER, level by level, until no two
# nodes are that close. The nodes left hang on the trunk.
set nodes $always_on
set level 0
set always_on_buffers 0
while {[llength $nodes] > 1} {
  set points   [lmap iterm $nodes {inst_center [$iterm getInst]}]
  set diameter [expr {$level == 0 ? $::env(ALWAYS_ON_LEAF_DIAMETER) : $::env(ALWAYS_ON_BRANCH_DIAMETER)}]
  set cell     [expr {$level == 0 ? $::env(ALWAYS_ON_LEAF_BUFFER) : $::env(ALWAYS_ON_BRANCH_BUFFER)}]
  set groups   [split_by_location $points [lsearch -all $nodes *] $::env(CTS_CLUSTER_SIZE) $diameter]
  if {$level > 0 && [llength $groups] == [llength $nodes]} {
    break
  }
  incr level
  set index 0
  set next  {}
  foreach group $groups {
    set iterms [lmap i $group {lindex $nodes $i}]
    if {$level > 1 && [llength $iterms] == 1} {
      lappend next [lindex $iterms 0]
      continue
    }
    set buffer [buffer_loads $root_net $iterms $cell clock_always_on_${level}_[incr index] \
      [centroid [lmap i $group {lindex $points $i}]]]
    join_fence_of_loads $buffer
    lappend next [buffer_input $buffer]
    incr always_on_buffers
  }
  utl::info FLW 67 "free-running level $level: $index buffers"
  set nodes $next
}
# The free-running registers reach their clock ahead of the gated ones,
# which sit a root gate, its drive and often a fine gate deeper. In scan
# every register with a reset is a port register of core_rst_n, and the
# earliest free-running one came 1.38 ns ahead of their mean, against a
# budget of 1.2 ns, so a chain of ALWAYS_ON_ROOT_STAGES buffers delays the
# free-running tree. Each top node gets a chain of its own, placed at it,
# and hangs on the trunk. One chain for all of them, at their centre, drove
# the capture strip and the control region over one net of about 2 mm
# (0.48 to 0.57 pF routed on the chips of commits 624aab6 and 5307a6a),
# whose routed delay at fast differed between the two by 0.21 ns and took
# the pixel synchronizers' lead over their converters with it.
set tops {}
set chain 0
foreach node $nodes {
  set point [inst_center [$node getInst]]
  incr chain
  for {set stage 1} {$stage <= $::env(ALWAYS_ON_ROOT_STAGES)} {incr stage} {
    set buffer [buffer_loads $root_net [list $node] $::env(ALWAYS_ON_BRANCH_BUFFER) \
      clock_always_on_root_${chain}_$stage $point]
    set node   [buffer_input $buffer]
    incr always_on_buffers
  }
  lappend tops $node
}
set nodes $tops
utl::info FLW 77 "[llength $always_on] free-running clock pins on $always_on_buffers buffers, [llength $nodes] on the trunk"

# ----------------------------------------------------------------------------
# trunk
# ----------------------------------------------------------------------------
# The trunk is built from its loads up. The root gates and the free-running
# tree's top nodes are grouped by location, about CLOCK_TRUNK_FANOUT to a
# buffer at their centre, those buffers again, until one is left, and a
# root buffer inside the core above the pad drives that one.
set pad_point [inst_center [[net_driver $root_net] getInst]]
set core      [$block getCoreArea]
set margin    $::env(CLOCK_ROOT_INSET)
set start [list \
  [expr {min(max([lindex $pad_point 0], [ord::dbu_to_microns [$core xMin]] + $margin), [ord::dbu_to_microns [$core xMax]] - $margin)}] \
  [expr {min(max([lindex $pad_point 1], [ord::dbu_to_microns [$core yMin]] + $margin), [ord::dbu_to_microns [$core yMax]] - $margin)}]]

set level 0
while {[llength [input_loads $root_net]] > 1} {
  set loads  [input_loads $root_net]
  set points [lmap iterm $loads {inst_center [$iterm getInst]}]
  set count  [expr {int(ceil([llength $loads] / double($::env(CLOCK_TRUNK_FANOUT))))}]
  set index  0
  incr level
  # A group over the fanout limit of CTS_CLUSTER_SIZE is split by location,
  # since the grouping by distance gave one trunk buffer nine loads.
  set groups {}
  foreach group [cluster_points $points $count $start] {
    lappend groups {*}[split_by_location $points $group $::env(CTS_CLUSTER_SIZE) 1e9]
  }
  foreach group $groups {
    set iterms [lmap i $group {lindex $loads $i}]
    set point  [centroid [lmap i $group {lindex $points $i}]]
    buffer_loads $root_net $iterms $::env(CLOCK_TRUNK_BUFFER) clock_trunk_${level}_[incr index] $point
  }
  utl::info FLW 68 "trunk level $level: $index buffers"
}
buffer_loads $root_net [input_loads $root_net] $::env(CLOCK_TRUNK_BUFFER) clock_root $start

# ----------------------------------------------------------------------------
# shared branches
# ----------------------------------------------------------------------------
# The frame and acquisition branches pass every edge of a frame, in partial
# load as in full load, and clock 23 and 10 pins (unit gates and a few
# registers) 500 to 640 um from the spine. The tree builder gave them 11
# and 10 buffers, nearly all buf_8, in separate trees for registers and
# gates, 0.12 and 0.15 mW at slow on the 1.1 chip. Their drive feeds leaves
# of SHARED_BRANCH_BUFFER built here from the pin locations instead, and
# the tree builder starts below the unit gates.
set shared_nets {}
dict for {gate buffer} $drives {
  if {![matches_any [$gate getName] $::env(SHARED_BRANCH_GATES)]} {
    continue
  }
  set net    [[inst_output $buffer] getNet]
  set loads  [input_loads $net]
  set points [lmap iterm $loads {inst_center [$iterm getInst]}]
  set groups [split_by_location $points [lsearch -all $loads *] $::env(CTS_CLUSTER_SIZE) $::env(SHARED_BRANCH_DIAMETER)]
  set name   [regsub -all {[^a-z]+} [lindex [split [$gate getName] .] end-1] _]
  set index  0
  foreach group $groups {
    set leaf [buffer_loads $net [lmap i $group {lindex $loads $i}] $::env(SHARED_BRANCH_BUFFER) \
      clock_shared_${name}_[incr index] [centroid [lmap i $group {lindex $points $i}]]]
    lappend shared_nets [[inst_output $leaf] getNet]
  }
  lappend shared_nets $net
  utl::info FLW 120 "[$gate getName]: [llength $loads] clock pins on $index leaf buffers"
}

set leaf_roots {}
dict for {gate buffer} $drives {
  if {[matches_any [$gate getName] $::env(SHARED_BRANCH_GATES)]} {
    continue
  }
  lappend leaf_roots [[inst_output $buffer] getNet]
}
foreach net $shared_nets {
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {[is_gate_inst $inst]} {
      lappend leaf_roots [[inst_output $inst] getNet]
    }
  }
}

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# leaf trees
# ----------------------------------------------------------------------------
# The tree builder works below the trunk and the free-running tree only:
# from each root gate's drive, each gate on the free-running tree, the link domain below its test clock mux,
# and tck. Liberty's fanout limit of 8 binds the clock nets too, so leaf
# clusters hold at most 8 sinks. The forwarded readout_clk pad hangs on the
# link tree.
foreach iterm $always_on {
  set inst [$iterm getInst]
  if {[is_gate_inst $inst]} {
    lappend leaf_roots [[inst_output $inst] getNet]
  }
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {$name ne $::env(CLOCK_TRUNK_CLOCK) && ![get_property $clock is_generated]} {
    lappend leaf_roots [clock_pad_net $name]
  }
}
set leaf_nets [lmap net [clock_nets_below $leaf_roots] {$net getName}]
utl::info FLW 69 "[llength $leaf_nets] clock nets below the trunk"

clock_tree_synthesis \
  -clk_nets                     [join $leaf_nets] \
  -sink_clustering_enable \
  -sink_clustering_size         $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers     $::env(CTS_BUF_DISTANCE) \
  -buf_list                     $::env(CTS_BUF_LIST) \
  -root_buf                     $::env(CTS_ROOT_BUF) \
  -apply_ndr                    none \
  -repair_clock_nets

# The tree builder moves each drive buffer toward its tree, so the drive
# goes back beside its gate on the spine, and the gated branch, not the
# trunk, spans the distance.
dict for {gate buffer} $drives {
  place_at $buffer [inst_center $gate]
}

# A gate below a root gate (CLOCK_LIFTED_GATES) is taken off the leaf tree
# and fed from its root gate's drive, ahead of the tree's levels. The
# ambient select gate of pixel_capture clocks 174 snapshot registers spread
# over the capture strip; below the register gate's tree and its own, they
# were the latest of core_clk on the chip of commit 65e448b (3.73 ns at
# slow, against a bulk of 2.6 to 3.2 ns).
set drive_buffers [dict values $drives]
set lifted 0
foreach inst [$block getInsts] {
  if {![is_gate_inst $inst] || ![matches_any [$inst getName] $::env(CLOCK_LIFTED_GATES)]} {
    continue
  }
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
    utl::error FLW 116 "[$inst getName] has no connected clock pin"
  }
  set driver [net_driver [$clock_iterm getNet]]
  while {$driver ne "" && [is_buffer_inst [$driver getInst]] && [$driver getInst] ni $drive_buffers} {
    set driver [net_driver [input_net [$driver getInst]]]
  }
  if {$driver eq "" || [$driver getInst] ni $drive_buffers} {
    utl::error FLW 117 "[$inst getName] is not below a root gate's drive"
  }
  $clock_iterm disconnect
  $clock_iterm connect [$driver getNet]
  incr lifted
  utl::info FLW 118 "[$inst getName] fed from [[$driver getInst] getName]"
}
if {$lifted == 0 && [llength $::env(CLOCK_LIFTED_GATES)] > 0} {
  utl::error FLW 119 "no gate matches CLOCK_LIFTED_GATES"
}

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0

# Port budgets and repair follow the built tree.
set ::clock_tree_built 1
read_mode_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew_figures $skew_report "after clock tree synthesis"

# ----------------------------------------------------------------------------
# port registers
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival, and a register on a port
# path must lie within PORT_SKEW_TARGET of it. The laser strobe register sat
# on an ungated branch 0.54 ns ahead of the mean in the first routed chip, so
# a register that is early gets buffers of its own on its clock pin, one at a
# time, until it is within half the target. The reset synchronizer's first
# stage, a port register of core_rst_n in scan (PORT_SKEW_REGISTERS), is
# taken as well, and so are the registers that the command input reaches
# (PORT_SKEW_INPUTS): free-running, they were clocked 0.755 ns ahead of the
# link clock's mean in the chip of commit edf3dfd. While the link test clock
# mux hung below the free-running root stages (commit 952eb31), buffers on
# these clock pins made the scan round's hold repair put 5 ns of delay cells
# on cmd_data; the mux now hangs on the trunk.
proc clock_pins_of {pins} {
  set clock_pins {}
  foreach pin $pins {
    if {[get_property $pin is_register_clock]} {
      lappend clock_pins $pin
      continue
    }
    foreach clock_pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects $pin]] {
      if {[get_property $clock_pin is_register_clock]} {
        lappend clock_pins $clock_pin
      }
    }
  }
  return $clock_pins
}

proc port_registers {} {
  set registers {}
  foreach port [get_ports -quiet [all_outputs]] {
    lappend registers {*}[clock_pins_of [get_fanin -to $port -startpoints_only -flat]]
  }
  foreach port [get_ports -quiet $::env(PORT_SKEW_INPUTS)] {
    lappend registers {*}[clock_pins_of [get_fanout -from $port -endpoints_only -flat]]
  }
  foreach pattern $::env(PORT_SKEW_REGISTERS) {
    lappend registers {*}[clock_pins_of [get_pins -quiet -of_objects [get_cells -quiet $pattern]]]
  }

  # A pin handle prints as its address, which changes from run to run, so
  # the pins are kept once each and ordered by full name. The buffers below
  # are inserted and numbered in this order.
  set by_name [dict create]
  foreach pin $registers {
    dict set by_name [get_full_name $pin] $pin
  }
  return [lmap name [lsort [dict keys $by_name]] {dict get $by_name $name}]
}

proc clock_iterm_of {pin} {
  return [sta::sta_to_db_pin $pin]
}

# Every early register gets one buffer a pass, and the arrivals are read
# again after each pass, up to PORT_CLOCK_BUFFERS_MAX passes.
set port_pins {}
foreach clock_pin [port_registers] {
  set clocks [get_property $clock_pin clocks]
  if {[llength $clocks] > 0 && [get_name [lindex $clocks 0]] in $::env(PORT_SKEW_CLOCKS)} {
    lappend port_pins [list $clock_pin [get_name [lindex $clocks 0]]]
  }
}
set port_buffers 0
for {set step 0} {$step < $::env(PORT_CLOCK_BUFFERS_MAX)} {incr step} {
  estimate_parasitics -placement
  set figures [clock_skew_figures]
  set early {}
  foreach entry $port_pins {
    lassign $entry clock_pin clock
    if {![dict exists $figures $clock]} {
      continue
    }
    set mean    [dict get $figures $clock late_mean_ns]
    set arrival [pin_latency $clock_pin max]
    if {$arrival ne "" && $mean - $arrival > $::env(PORT_SKEW_TARGET) / 2.0} {
      lappend early [list $clock_pin $arrival $mean]
    }
  }
  if {[llength $early] == 0} {
    break
  }
  foreach entry $early {
    lassign $entry clock_pin arrival mean
    set iterm [clock_iterm_of $clock_pin]
    set name  [format "port_clock_buffer_%d" [incr port_buffers]]
    insert_buffer -buffer_cell $::env(PORT_CLOCK_BUFFER) -net [[$iterm getNet] getName] \
      -load_pins $clock_pin -buffer_name $name -net_name ${name}_net
    utl::info FLW 65 "[get_full_name $clock_pin]: [format %.3f $arrival] ns against a mean of [format %.3f $mean] ns, buffer $name"
  }
}
if {$port_buffers > 0} {
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  estimate_parasitics -placement
  report_clock_skew_figures $skew_report "after port register buffers"
}

# ----------------------------------------------------------------------------
# forwarded clocks
# ----------------------------------------------------------------------------
# Data timed against a clock generated on an output port leaves through a
# 16 mA pad, while the clock leaves through a slower 30 mA pad, so at the
# fast corner the clock reaches the port after the data. With both corners
# loaded the generated clock's latency mixes them and repair cannot see
# this, so each such output gets a fixed chain of delay cells ahead of its
# pad, measured at each corner alone by the stage's reports.
set delayed         0
set forwarded_ports [forwarded_clock_ports]
set delay_cells     {}
foreach port $forwarded_ports {
  set port_net [$block findNet $port]
  foreach pad_iterm [$port_net getITerms] {
    if {[[$pad_iterm getMTerm] getIoType] ni {OUTPUT INOUT}} {
      continue
    }
    set pad [$pad_iterm getInst]
    foreach iterm [$pad getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ne "SIGNAL" ||
          [$iterm getNet] eq "NULL" || [net_driver [$iterm getNet]] eq ""} {
        continue
      }
      if {[string match sg13g2_tie* [[[[net_driver [$iterm getNet]] getInst] getMaster] getName]]} {
        continue
      }
      foreach cell $::env(FORWARDED_DATA_DELAY_CELLS) {
        set name [format "forwarded_delay_%d" [incr delayed]]
        insert_buffer -buffer_cell $cell -net [[$iterm getNet] getName] -load_pins [sta_pin $iterm] \
          -buffer_name $name -net_name ${name}_net
        lappend delay_cells [[net_driver [$iterm getNet]] getInst]
      }
    }
  }
}

# Repair would take the chains out again, so they are held once supplied.
global_connect
foreach inst $delay_cells {
  $inst setDoNotTouch 1
}
utl::info FLW 63 "$delayed delay cells ahead of [llength $forwarded_ports] outputs timed against forwarded clocks"

# ----------------------------------------------------------------------------
# SRAM clock advance
# ----------------------------------------------------------------------------
# An SRAM's read data leaves 6.42 ns after its clock at the slow corner, and
# its address and data inputs must hold 0.85 ns after it. Clocking the macro
# ahead of the flops around it relieves both, so a macro clocked less than
# SRAM_CLOCK_ADVANCE before them is moved up its tree, one buffer stage at a
# time, onto a buffer of its own.
# The first step gives the macro's clock pins a buffer of their own on the
# net above their leaf buffer. Each further step moves that buffer's input
# one stage up, while the stage above is a plain buffer (a clock gate or the
# mux above a macro is where its clock is stopped or chosen) and its net
# stays within the fanout limit.
proc advance_macro_clock {inst target} {
  set name    [string map {\\ "" . _ [ _ ] _} [$inst getName]]
  set buffer  ""
  set moves   0
  set initial [macro_clock_advance $inst]
  while {$moves < 8} {
    set advance [macro_clock_advance $inst]
    if {$advance eq "" || $advance >= $target} {
      break
    }
    if {$buffer eq ""} {
      set clock_pins   {}
      set clock_iterms {}
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin ne "" && [get_property $pin is_clock]} {
          lappend clock_pins $pin
          lappend clock_iterms $iterm
          set clock_iterm $iterm
          set leaf_net [$iterm getNet]
        }
      }
      set stage [net_driver [$clock_iterm getNet]]
    } else {
      set stage [net_driver [input_net $buffer]]
    }
    if {$stage eq "" || ![is_buffer_inst [$stage getInst]]} {
      break
    }
    set upstream [input_net [$stage getInst]]
    if {$upstream eq "" || [llength [$upstream getITerms]] > $::env(CTS_CLUSTER_SIZE)} {
      break
    }

    # A buffer of its own on the net above the leaf gains nothing by itself,
    # so it is added only where a further buffer stage lies above that net.
    set above [net_driver $upstream]
    if {$buffer eq "" && ($above eq "" || ![is_buffer_inst [$above getInst]])} {
      break
    }
    if {$buffer eq ""} {
      insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -net [$upstream getName] \
        -load_pins $clock_pins -load_pins_on_diff_nets \
        -buffer_name ${name}_clock_advance -net_name ${name}_clock
      set buffer [[net_driver [$clock_iterm getNet]] getInst]
    } else {
      foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          $iterm disconnect
          $iterm connect $upstream
        }
      }
    }
    incr moves
    estimate_parasitics -placement
  }
  # A macro that gained nothing goes back onto its leaf net.
  if {$moves > 0 && [macro_clock_advance $inst] <= $initial} {
    foreach iterm $clock_iterms {
      $iterm disconnect
      $iterm connect $leaf_net
    }
    set output [$clock_iterm getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    estimate_parasitics -placement
    utl::info FLW 65 [format "%s clock left on its leaf, advance %.3f ns" $name $initial]
    return 0
  }
  if {$moves > 0} {
    utl::info FLW 61 [format "%s clock advanced %.3f ns after %d steps" $name [macro_clock_advance $inst] $moves]
  }
  return $moves
}

set sram_moves 0
if {$::env(SRAM_CLOCK_ADVANCE) > 0} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
      incr sram_moves [advance_macro_clock $inst $::env(SRAM_CLOCK_ADVANCE)]
    }
  }
  utl::info FLW 60 "SRAM clock pins moved up $sram_moves buffer stages"
  detailed_placement
  estimate_parasitics -placement
  report_clock_skew_figures $skew_report "after SRAM clock advance"
}

# ----------------------------------------------------------------------------
# pixel hit paths on the built tree
# ----------------------------------------------------------------------------
source flow/hit_tree_balance.tcl
report_clock_skew_figures $skew_report "after the hit paths' balance"

# ----------------------------------------------------------------------------
# scan enable and resets
# ----------------------------------------------------------------------------
# repair_design leaves nets that case analysis holds constant, so the scan
# enable tree would keep one driver for thousands of pins. The case values
# are lifted for the repair and set again by the SDC after it. Reset nets
# are buffered by the same repair.
foreach port $::env(REPAIR_CASE_PORTS) {
  unset_case_analysis [get_ports $port]
}
repair_design -slew_margin 10 -cap_margin 10 -verbose
read_mode_sdc $::env(FLOW_SDC)

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# timing repair
# ----------------------------------------------------------------------------
# Both corners are loaded, so setup is repaired at slow and hold at fast
# (and slow), with the mode's derates and uncertainty. The forwarded
# clock's latency mixes the corners in such a session, so its ports would
# show false misses: they are left out of repair here and timed at each
# corner alone by the stage's reports.
set_false_path -to [get_ports $forwarded_ports]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) \
  -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT) -verbose

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose

global_connect
check_supplies $report_dir
check_macros

save_stage cts cts_func

# ----------------------------------------------------------------------------
# reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_skew_figures $skew_report "after repair"
report_design_figures $report_dir/cts_design.rpt
write_outline $report_dir/cts_outline.txt
