# ============================================================================
# power_breakdown.tcl : standard-cell power of one bench run by kind and unit
# ============================================================================
# Run by make power-breakdown through OpenSTA, one session for each run, on
# the netlist, parasitics and activity of make power-loads, at one corner.
# Pads, SRAMs and converters are left out. Each standard cell falls in one
# class:
#   trunk         the flow's trunk of core_clk, its taps and gate drives
#   taptree       clock buffers of the free-running tree (or below its taps)
#   leafbuf:UNIT  other clock buffers (below a gate, or added after the tree)
#   gate:UNIT     clock gates
#   seq:UNIT      registers and latches
#   other         the rest (logic, data buffers, fill)
# and the table gives the count and the power in mW of each class.
set spef_copy [file rootname $::env(BREAKDOWN_REPORT)].spef
source [file join [file dirname [info script]] load_design.tcl]
source flow/lib/clock_names.tcl

proc unit_of {name} {
  if {[regexp {u_core\.(u_[a-z_]+|g_bank\[[0-9]+\]\.u_[a-z_]+|g_group\[[0-9]+\]\.u_[a-z_]+)} $name all unit]} {
    regsub {\[[0-9]+\]} $unit {[*]} unit
    return $unit
  }
  if {[regexp {u_core\.([a-z_]+)} $name all unit]} {
    return $unit
  }
  return top
}

set power [dict create]
set count [dict create]
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[string match sg13g2_IOPad* $master] || $master in [list $::env(SRAM_MASTER) $::env(TDC_MASTER)]} {
    continue
  }
  if {[get_property $inst liberty_cell] eq ""} {
    continue
  }
  set name [get_full_name $inst]
  if {[is_clock_trunk_cell $name]} {
    set class trunk
  } elseif {[is_free_running_tree_cell $name] || [regexp {^clkbuf_.*clock_tap_[0-9]+_net} $name]} {
    set class taptree
  } elseif {[regexp {^(clkbuf_|clock_gate_buffer|port_clock_buffer|clock_split)|_clock_advance$} $name]} {
    set class leafbuf:[unit_of $name]
  } elseif {[string match sg13g2_*lgcp* $master]} {
    set class gate:[unit_of $name]
  } elseif {[llength [get_pins -quiet -of_objects $inst -filter "is_register_clock==1"]] > 0} {
    set class seq:[unit_of $name]
  } else {
    set class other
  }
  dict incr count $class
  if {![dict exists $power $class]} {
    dict set power $class 0.0
  }
  dict set power $class [expr {[dict get $power $class] + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
}
if {[dict size $power] == 0} {
  puts "POWER-BREAKDOWN FAIL: no standard cell with power"
  exit 1
}
set channel [open $::env(BREAKDOWN_REPORT) w]
puts $channel [format "# %s: standard-cell power by class, %s corner, capacitance x%s, mW" $run $corner $cap_scale]
foreach class [lsort [dict keys $power]] {
  puts $channel [format "%-44s %7d %9.4f" $class [dict get $count $class] [expr {[dict get $power $class] * 1e3}]]
}
close $channel
