# ============================================================================
# cts.tcl : clock trees, gate balancing, repair
# ============================================================================
source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source scripts/clock_skew.tcl

load_stage place
read_mode_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

set block       [ord::get_db_block]
set report_dir  [stage_dir cts]
set skew_report $report_dir/cts_clock_skew.rpt
file delete -force $skew_report

# ----------------------------------------------------------------------------
# clock trees
# ----------------------------------------------------------------------------
# Every clock net of the mode gets its own tree: core_clk with its clock
# gates, SRAM and converter clock pins, the link domain below its test
# clock mux, and tck. Liberty's fanout limit of 8 binds the clock nets too,
# so leaf clusters hold at most 8 sinks and the trunk is buffered at a set
# distance. The forwarded readout_clk pad hangs on the link tree.
repair_clock_inverters

clock_tree_synthesis \
  -sink_clustering_enable \
  -sink_clustering_size         $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers     $::env(CTS_BUF_DISTANCE) \
  -buf_list                     $::env(CTS_BUF_LIST) \
  -root_buf                     $::env(CTS_ROOT_BUF) \
  -apply_ndr                    none \
  -balance_levels \
  -repair_clock_nets

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0

# Port budgets and repair follow the built tree.
set ::clock_tree_built 1
read_mode_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew_figures $skew_report "after clock tree synthesis"

# ----------------------------------------------------------------------------
# gated branches
# ----------------------------------------------------------------------------
# The tree builder hangs each clock gate at a register's depth, so registers
# behind two gates arrive over a nanosecond after the rest. A gate whose
# registers arrive late is moved up its trunk onto the buffer stage whose
# arrival makes up the difference, outer gates first, within the fanout
# limit. A trunk buffer left without a load is removed.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin ne "" && ([get_property $pin is_clock] || [is_buffer_inst $inst])} {
        return $iterm
      }
    }
  }
  return ""
}

proc input_net {inst} {
  set iterm [input_iterm $inst]
  return [expr {$iterm eq "" ? "" : [$iterm getNet]}]
}

proc lib_cell_of {inst} {
  return [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
}

proc is_buffer_inst {inst} {
  set cell [lib_cell_of $inst]
  return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

proc is_gate_inst {inst} {
  return [expr {[[$inst getMaster] getName] in $::env(CLOCK_GATE_CELLS)}]
}

proc sta_pin {iterm} {
  return [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Register and macro clock pins below an instance of the clock network.
proc clock_network_sinks {inst} {
  set sinks {}
  set pending [list $inst]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set load_inst [$load getInst]
        set pin [sta_pin $load]
        if {$pin eq ""} {
          continue
        }
        if {[is_buffer_inst $load_inst] || ([is_gate_inst $load_inst] && [get_property $pin is_clock])} {
          lappend pending $load_inst
        } elseif {[get_property $pin is_register_clock] || [get_property $pin is_clock]} {
          lappend sinks $pin
        }
      }
    }
  }
  return $sinks
}

# Clock gates met on the way from an instance up to its clock source.
proc gate_depth {inst} {
  set depth 0
  set steps 0
  set net [input_net $inst]
  while {$net ne "" && [incr steps] < 64} {
    set driver [clock_driver $net]
    if {$driver eq ""} {
      break
    }
    set up [$driver getInst]
    if {[is_gate_inst $up]} {
      incr depth
    } elseif {![is_buffer_inst $up]} {
      break
    }
    set net [input_net $up]
  }
  return $depth
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc remove_unloaded_buffers {inst} {
  while {$inst ne "" && [is_buffer_inst $inst]} {
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output ne "" && [llength [$output getITerms]] > 1} {
      return
    }
    set input [input_net $inst]
    odb::dbInst_destroy $inst
    if {$output ne ""} {
      odb::dbNet_destroy $output
    }
    if {$input eq ""} {
      return
    }
    set driver [clock_driver $input]
    set inst [expr {$driver eq "" ? "" : [$driver getInst]}]
    if {$inst ne "" && [llength [$input getITerms]] > 1} {
      return
    }
  }
}

# Moves a clock pin up its trunk onto the highest buffer stage whose
# arrival takes off no more than the excess.
proc retap_pin {clock_iterm excess tolerance} {
  set pin_arrival [pin_latency [sta_pin $clock_iterm] max]
  set chosen ""
  set net [$clock_iterm getNet]
  while {1} {
    set driver [clock_driver $net]
    if {$driver eq "" || ![is_buffer_inst [$driver getInst]]} {
      break
    }
    set stage_input [input_iterm [$driver getInst]]
    set upstream [$stage_input getNet]
    set gain [expr {$pin_arrival - [pin_latency [sta_pin $stage_input] max]}]
    if {$gain > $excess + $tolerance / 2.0} {
      break
    }
    if {[llength [$upstream getITerms]] <= $::env(CTS_CLUSTER_SIZE)} {
      set chosen $upstream
    }
    set net $upstream
  }
  if {$chosen eq ""} {
    return 0
  }
  set old_net [$clock_iterm getNet]
  $clock_iterm disconnect
  $clock_iterm connect $chosen
  if {[llength [$old_net getITerms]] <= 1} {
    set driver [clock_driver $old_net]
    if {$driver ne ""} {
      remove_unloaded_buffers [$driver getInst]
    }
  }
  return 1
}

proc retap_gate {gate target tolerance} {
  set sinks [clock_network_sinks $gate]
  if {[llength $sinks] == 0} {
    return 0
  }
  set excess [expr {[mean [lmap pin $sinks {pin_latency $pin max}]] - $target}]
  if {$excess < $tolerance} {
    return 0
  }
  return [retap_pin [input_iterm $gate] $excess $tolerance]
}

proc balance_clock_gates {tolerance} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_gate_inst $inst] && [input_iterm $inst] ne ""} {
      lappend gates [list [gate_depth $inst] $inst]
    }
  }
  set moved 0
  set depths [lsort -integer -unique [lmap entry $gates {lindex $entry 0}]]
  foreach depth $depths {
    estimate_parasitics -placement
    set targets [dict create]
    dict for {clock entry} [clock_skew_figures] {
      dict set targets $clock [dict get $entry late_median_ns]
    }
    foreach entry $gates {
      lassign $entry gate_level gate
      if {$gate_level != $depth} {
        continue
      }
      set clocks [get_property [sta_pin [input_iterm $gate]] clocks]
      if {[llength $clocks] == 0 || ![dict exists $targets [get_name [lindex $clocks 0]]]} {
        continue
      }
      incr moved [retap_gate $gate [dict get $targets [get_name [lindex $clocks 0]]] $tolerance]
    }
  }
  return $moved
}

# ----------------------------------------------------------------------------
# clock gate outputs
# ----------------------------------------------------------------------------
# The tree builder hangs a gate's register tree and its macro tree on the
# gate's own output. The six group gates, x1 cells, then drove roots up to
# 730 um apart, with 1.23 ns of delay and 1.26 ns of slew at the slow
# corner, which clocked each group's SRAMs 1.1 ns after the drain flops.
# A gate whose output spans more than CTS_GATE_BUFFER_SPAN gets a strong
# buffer beside it that drives the roots.
proc clock_gate_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {($width + $height) / double([$::block getDbUnitsPerMicron])}]
}

set gate_buffers 0
foreach inst [$block getInsts] {
  if {![is_gate_inst $inst]} {
    continue
  }
  set output [clock_gate_output $inst]
  if {$output eq "" || [net_span $output] <= $::env(CTS_GATE_BUFFER_SPAN)} {
    continue
  }
  set name [format "clock_gate_buffer_%d" [incr gate_buffers]]
  lassign [$inst getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $::env(CTS_GATE_BUFFER) -net [$output getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $name -net_name ${name}_net
}
utl::info FLW 64 "$gate_buffers clock gates buffered at their output"
if {$gate_buffers > 0} {
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  estimate_parasitics -placement
  report_clock_skew_figures $skew_report "after clock gate buffers"
}

for {set pass 1} {$pass <= $::env(CTS_GATE_PASSES)} {incr pass} {
  set moved [balance_clock_gates $::env(CTS_GATE_TOLERANCE)]
  utl::info FLW 62 "pass $pass: $moved clock gates moved up their trunk"
  if {$moved == 0} {
    break
  }
}
estimate_parasitics -placement
repair_clock_nets
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
estimate_parasitics -placement
report_clock_skew_figures $skew_report "after gate balancing"

# ----------------------------------------------------------------------------
# port registers
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival, and a register on a port
# path must lie within PORT_SKEW_TARGET of it. The laser strobe register sat
# on an ungated branch 0.54 ns ahead of the mean in the first routed chip, so
# a register that is early gets buffers of its own on its clock pin, one at a
# time, until it is within half the target.
proc port_registers {} {
  set registers {}
  foreach port [get_ports -quiet [all_outputs]] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      if {[get_property $pin is_register_clock]} {
        lappend registers $pin
      } else {
        foreach clock_pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects $pin]] {
          if {[get_property $clock_pin is_register_clock]} {
            lappend registers $clock_pin
          }
        }
      }
    }
  }
  return [lsort -unique $registers]
}

proc clock_iterm_of {pin} {
  set inst [$::block findInst [get_name [get_cells -of_objects $pin]]]
  return [$inst findITerm [get_property $pin lib_pin_name]]
}

set port_buffers 0
foreach clock_pin [port_registers] {
  set clocks [get_property $clock_pin clocks]
  if {[llength $clocks] == 0} {
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  if {$clock ni $::env(PORT_SKEW_CLOCKS)} {
    continue
  }
  for {set step 0} {$step < $::env(PORT_CLOCK_BUFFERS_MAX)} {incr step} {
    estimate_parasitics -placement
    set figures [clock_skew_figures]
    if {![dict exists $figures $clock]} {
      break
    }
    set mean    [dict get $figures $clock late_mean_ns]
    set arrival [pin_latency $clock_pin max]
    if {$arrival eq "" || $mean - $arrival <= $::env(PORT_SKEW_TARGET) / 2.0} {
      break
    }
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
          [$iterm getNet] eq "NULL" || [clock_driver [$iterm getNet]] eq ""} {
        continue
      }
      if {[string match sg13g2_tie* [[[[clock_driver [$iterm getNet]] getInst] getMaster] getName]]} {
        continue
      }
      foreach cell $::env(FORWARDED_DATA_DELAY_CELLS) {
        set name [format "forwarded_delay_%d" [incr delayed]]
        insert_buffer -buffer_cell $cell -net [[$iterm getNet] getName] -load_pins [sta_pin $iterm] \
          -buffer_name $name -net_name ${name}_net
        lappend delay_cells [[clock_driver [$iterm getNet]] getInst]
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
      set stage [clock_driver [$clock_iterm getNet]]
    } else {
      set stage [clock_driver [input_net $buffer]]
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
    set above [clock_driver $upstream]
    if {$buffer eq "" && ($above eq "" || ![is_buffer_inst [$above getInst]])} {
      break
    }
    if {$buffer eq ""} {
      insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -net [$upstream getName] \
        -load_pins $clock_pins -load_pins_on_diff_nets \
        -buffer_name ${name}_clock_advance -net_name ${name}_clock
      set buffer [[clock_driver [$clock_iterm getNet]] getInst]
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
optimize_mirroring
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
