# ============================================================================
# power_breakdown.tcl : standard-cell power of one bench run by kind and unit
# ============================================================================
# Run by make power-breakdown through OpenSTA, one session for each run, on
# the netlist, parasitics and activity of make power-loads, at one corner.
# Pads, SRAMs and converters are left out. Each standard cell falls in one
# class:
#   trunk         the flow's trunk of core_clk and its taps
#   trunk:drive:GATE  the drive beside each root gate
#   taptree       clock buffers of the free-running tree (or below its taps)
#   leafbuf:UNIT  other clock buffers (below a gate, or added after the tree)
#   gate:UNIT     clock gates
#   seq:UNIT      registers and latches
#   other:UNIT    the rest (logic, data and hold buffers, ties, fill)
# and the table gives the count and the power in mW of each class. The
# top-level leaf buffers are split by the root gate that drives them
# (leafbuf:top:GATE). A cell of the rest counts for the unit whose
# registers, gates or macros it feeds; one that feeds several units is
# shared among them in equal parts, and one that feeds none counts as
# other:none.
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

# ----------------------------------------------------------------------------
# root gate above a top-level leaf buffer
# ----------------------------------------------------------------------------
proc driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} {
    return ""
  }
  return [get_pins -quiet -of_objects $net -filter "direction == output"]
}

proc root_gate_of {inst} {
  for {set level 0} {$level < 64} {incr level} {
    set input [lindex [get_pins -quiet -of_objects $inst -filter "direction == input"] 0]
    set driver [expr {$input eq "" ? "" : [driver_of $input]}]
    if {$driver eq ""} {
      return port
    }
    set inst [get_cells -of_objects $driver]
    set name [get_full_name $inst]
    if {[get_property $inst ref_name] in $::env(CLOCK_GATE_CELLS)} {
      regsub {^u_core\.} $name {} name
      regsub {\.u_gate$} $name {} name
      regsub -all {\[[0-9]+\]} $name {[*]} name
      return $name
    }
    if {[is_clock_trunk_cell $name] && ![string match clock_gate_drive_* $name]} {
      return trunk
    }
    if {[is_free_running_tree_cell $name]} {
      return free_running
    }
    if {[string match sg13g2_IOPad* [get_property $inst ref_name]]} {
      return $name
    }
  }
  return none
}

# ----------------------------------------------------------------------------
# units fed by a cell of the rest
# ----------------------------------------------------------------------------
# Registers, clock gates and macros end the walk; so do pads and ports.
array set fed {}
proc load_units {inst} {
  set name [get_full_name $inst]
  if {[info exists ::fed($name)]} {
    return $::fed($name)
  }
  set ::fed($name) {}
  set units {}
  foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $output]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    if {[get_ports -quiet -of_objects $net] ne ""} {
      lappend units top
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      set load_name [get_full_name $cell]
      if {[string match sg13g2_IOPad* $master]} {
        lappend units top
      } elseif {$master in [list $::env(SRAM_MASTER) $::env(TDC_MASTER)] || $master in $::env(CLOCK_GATE_CELLS)
                || [llength [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"]] > 0} {
        lappend units [unit_of $load_name]
      } else {
        lappend units {*}[load_units $cell]
      }
    }
  }
  set ::fed($name) [lsort -unique $units]
  return $::fed($name)
}

# ----------------------------------------------------------------------------
# power by class
# ----------------------------------------------------------------------------
set power [dict create]
set count [dict create]
proc add_power {class cells milliwatts} {
  if {![dict exists $::power $class]} {
    dict set ::power $class 0.0
    dict set ::count $class 0.0
  }
  dict set ::power $class [expr {[dict get $::power $class] + $milliwatts}]
  dict set ::count $class [expr {[dict get $::count $class] + $cells}]
}

foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[string match sg13g2_IOPad* $master] || $master in [list $::env(SRAM_MASTER) $::env(TDC_MASTER)]} {
    continue
  }
  if {[get_property $inst liberty_cell] eq ""} {
    continue
  }
  set name [get_full_name $inst]
  set milliwatts [expr {[lindex [sta::instance_power $inst [sta::cmd_scene]] 3] * 1e3}]
  if {[string match clock_gate_drive_* $name]} {
    add_power trunk:drive:[root_gate_of $inst] 1 $milliwatts
  } elseif {[is_clock_trunk_cell $name]} {
    add_power trunk 1 $milliwatts
  } elseif {[is_free_running_tree_cell $name] || [regexp {^clkbuf_.*clock_tap_[0-9]+_net} $name]} {
    add_power taptree 1 $milliwatts
  } elseif {[regexp {^(clkbuf_|clock_gate_buffer|port_clock_buffer|clock_split|clock_shared_)|_clock_advance$} $name]} {
    set unit [unit_of $name]
    if {$unit eq "top"} {
      add_power leafbuf:top:[root_gate_of $inst] 1 $milliwatts
    } else {
      add_power leafbuf:$unit 1 $milliwatts
    }
  } elseif {[string match sg13g2_*lgcp* $master]} {
    add_power gate:[unit_of $name] 1 $milliwatts
  } elseif {[llength [get_pins -quiet -of_objects $inst -filter "is_register_clock==1"]] > 0} {
    add_power seq:[unit_of $name] 1 $milliwatts
  } else {
    set units [load_units $inst]
    if {$units eq ""} {
      add_power other:none 1 $milliwatts
    } else {
      set share [expr {1.0 / [llength $units]}]
      foreach unit $units {
        add_power other:$unit $share [expr {$milliwatts * $share}]
      }
    }
  }
}
if {[dict size $power] == 0} {
  puts "POWER-BREAKDOWN FAIL: no standard cell with power"
  exit 1
}
set channel [open $::env(BREAKDOWN_REPORT) w]
puts $channel [format "# %s: standard-cell power by class, %s corner, capacitance x%s, mW" $run $corner $cap_scale]
foreach class [lsort [dict keys $power]] {
  puts $channel [format "%-52s %7.0f %9.4f" $class [dict get $count $class] [dict get $power $class]]
}
close $channel
