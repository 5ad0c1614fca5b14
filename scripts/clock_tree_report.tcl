# ============================================================================
# clock_tree_report.tcl : skew, insertion delay and SRAM clock arrival
# ============================================================================
source flow/lib/setup.tcl
source scripts/clock_skew.tcl
source flow/parasitics.tcl
source flow/lib/clock_trunk.tcl
source flow/lib/clock_names.tcl

# One mode a session, with the slow and fast corners and the database's
# extraction read for each. Late figures are the slow corner's, early ones
# the fast corner's.
set mode   $::env(CLOCK_MODE)
set odb    $::env(CLOCK_ODB)
set spef   $::env(CLOCK_SPEF)
set report $::env(CLOCK_REPORT)

foreach path [list $odb $spef $::env(CLOCK_SDC)] {
  if {![file exists $path]} {
    puts "CLOCK-TREE FAIL: $path is missing"
    exit 1
  }
}

read_timing_libraries
read_db $odb
set_parasitics
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
foreach corner {slow fast} {
  read_corner_spef $corner $spef
}

file delete -force $report
report_clock_skew_figures $report "mode $mode, [file tail $odb]"

# ----------------------------------------------------------------------------
# checks
# ----------------------------------------------------------------------------
# Every register and macro clock pin must have an arrival, and each SRAM
# must be clocked no later than the flops around it by SRAM_ADVANCE_MIN_NS,
# since a late macro clock adds to its 0.85 ns input hold.
set failures {}
dict for {clock sinks} [clock_sinks] {
  set missing 0
  foreach sink $sinks {
    if {[pin_latency [lindex $sink 0] max] eq ""} {
      incr missing
    }
  }
  if {$missing > 0} {
    lappend failures "$clock: $missing clock pins without an arrival"
  }
}

set srams 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  incr srams
  set advance [macro_clock_advance $inst]
  set name    [string map {\\ ""} [$inst getName]]
  if {$advance eq ""} {
    lappend failures "$name: no clock arrival or no neighbouring flops"
  } elseif {$advance < $::env(SRAM_ADVANCE_MIN_NS)} {
    lappend failures [format "%s: clocked %.3f ns after its flops (at least %.3f ns before)" \
      $name [expr {-$advance}] $::env(SRAM_ADVANCE_MIN_NS)]
  }
}
if {$srams == 0} {
  lappend failures "no SRAM macro $::env(SRAM_MASTER) in the database"
}

# ----------------------------------------------------------------------------
# clock network cells
# ----------------------------------------------------------------------------
# A buffer or inverter whose output carries a clock is a clock buffer, and
# the trunk is the part that the flow builds by name. Hold buffers carry
# the resizer's name. The cells are the same in every mode, so only the
# func session counts them.
proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * [$master getHeight] / 1e6}]
}

proc carries_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [sta_pin $iterm]
      if {$pin ne "" && [llength [get_property $pin clocks]] > 0} {
        return 1
      }
    }
  }
  return 0
}

set cell_lines {}
if {$mode eq "func"} {
  set clock_buffers 0
  set clock_area    0.0
  set trunk_buffers 0
  set hold_buffers  0
  set hold_area     0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match hold* $name]} {
      incr hold_buffers
      set hold_area [expr {$hold_area + [cell_area $inst]}]
      continue
    }
    set cell [lib_cell_of $inst]
    if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      continue
    }
    if {[carries_clock $inst]} {
      incr clock_buffers
      set clock_area [expr {$clock_area + [cell_area $inst]}]
      if {[is_clock_trunk_cell $name]} {
        incr trunk_buffers
      }
    }
  }
  set cell_lines [list \
    [format "  %-28s %d" clock_buffers $clock_buffers] \
    [format "  %-28s %.0f" clock_buffer_area_um2 $clock_area] \
    [format "  %-28s %d" trunk_buffers $trunk_buffers] \
    [format "  %-28s %d" hold_buffers $hold_buffers] \
    [format "  %-28s %.0f" hold_buffer_area_um2 $hold_area]]
}
set channel [open $report a]
if {[llength $cell_lines] > 0} {
  puts $channel "cells"
  puts $channel [join $cell_lines "\n"]
}
foreach failure $failures {
  puts $channel "fail $failure"
}
close $channel

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "CLOCK-TREE FAIL: $failure"
  }
  exit 1
}
puts "CLOCK-TREE PASS: mode $mode, $srams SRAMs clocked ahead of their flops, see $report"
