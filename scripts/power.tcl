# ============================================================================
# power.tcl : power of one bench run on the final netlist
# ============================================================================
# Run by make power-loads through OpenSTA, one session for each run and
# corner.
set figures   $::env(POWER_FIGURES)
set spef_copy [file rootname $figures].spef
source [file join [file dirname [info script]] gate_sim load_design.tcl]

# A case file may change the activity, to show that the limits can fail.
if {[info exists ::env(POWER_CASE)] && $::env(POWER_CASE) ne ""} {
  source $::env(POWER_CASE)
}

# ----------------------------------------------------------------------------
# power by kind of cell
# ----------------------------------------------------------------------------
# Standard cells are split into the clock network and the rest. The clock
# network is every clock gate, and every other cell without a register
# whose outputs all lie on a clock net: clock buffers, inverters and the
# test clock multiplexer. Cells without function (fill, diodes, corners,
# bond pads) are left out of the annotation count, but their leakage is
# kept in the rest.
set pad_pattern       sg13g2_IOPad*
set sram_pattern      $::env(SRAM_MASTER)
set converter_pattern $::env(TDC_MASTER)
set gate_cells        $::env(CLOCK_GATE_CELLS)
set physical          {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_Filler* sg13g2_Corner bondpad_*}
set kinds             {clock_tree clock_gate logic sram converter pad}

foreach kind $kinds {
  set power($kind) 0.0
  set cells($kind) 0
}
set pins        0
set origins     {vcd 0 clock 0 constant 0}
set unannotated {}
set no_liberty  {}

proc on_clock_network {instance} {
  if {[get_pins -quiet -of_objects $instance -filter "is_register_clock == 1"] ne ""} {
    return 0
  }
  set outputs [get_pins -quiet -of_objects $instance -filter "direction == output"]
  if {$outputs eq ""} {
    return 0
  }
  foreach pin $outputs {
    if {![sta::is_clock $pin]} {
      return 0
    }
  }
  return 1
}

foreach instance [get_cells *] {
  set master [get_property $instance ref_name]
  set skip 0
  foreach pattern $physical {
    if {[string match $pattern $master]} {
      set skip 1
    }
  }
  if {[get_property $instance liberty_cell] eq ""} {
    if {!$skip} {
      lappend no_liberty $master
    }
    continue
  }

  if {[string match $pad_pattern $master]} {
    set kind pad
  } elseif {$master eq $sram_pattern} {
    set kind sram
  } elseif {$master eq $converter_pattern} {
    set kind converter
  } elseif {$master in $gate_cells} {
    set kind clock_gate
  } elseif {!$skip && [on_clock_network $instance]} {
    set kind clock_tree
  } else {
    set kind logic
  }
  set instance_power [sta::instance_power $instance [sta::cmd_scene]]
  set power($kind) [expr {$power($kind) + [lindex $instance_power 3]}]
  incr cells($kind)
  if {$skip} continue

  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin direction] ni {input output}} continue
    if {[get_nets -quiet -of_objects $pin] eq ""} continue
    incr pins

    # Pins of the free-running clock tree take their activity from the SDC's
    # clocks, which are the bench's, and pins held by the SDC's case analysis
    # (test_mode and scan_enable low, as in the bench) are constant.
    set origin [lindex [get_property $pin activity] 2]
    if {[dict exists $origins $origin]} {
      dict incr origins $origin
    } else {
      lappend unannotated "[get_full_name $pin] ($origin)"
    }
  }
}

report_power > [file rootname $figures].rpt
set standard [expr {$power(clock_tree) + $power(clock_gate) + $power(logic)}]
set total    [expr {$standard + $power(sram) + $power(converter) + $power(pad)}]

# ----------------------------------------------------------------------------
# figures
# ----------------------------------------------------------------------------
proc milliwatts {watts} {
  format %.6f [expr {$watts * 1e3}]
}

set output [open $figures.part w]
puts $output "run              $run"
puts $output "corner           $corner"
puts $output "cap_scale        $cap_scale"
puts $output "vcd              $vcd"
puts $output "pins             $pins"
puts $output "pins_vcd         [dict get $origins vcd]"
puts $output "pins_clock       [dict get $origins clock]"
puts $output "pins_constant    [dict get $origins constant]"
puts $output "unannotated      [llength $unannotated]"
puts $output "clock_tree_cells $cells(clock_tree)"
puts $output "clock_gate_cells $cells(clock_gate)"
puts $output "total_mw         [milliwatts $total]"
puts $output "standard_mw      [milliwatts $standard]"
puts $output "clock_tree_mw    [milliwatts $power(clock_tree)]"
puts $output "clock_gate_mw    [milliwatts $power(clock_gate)]"
puts $output "logic_mw         [milliwatts $power(logic)]"
puts $output "sram_mw          [milliwatts $power(sram)]"
puts $output "converter_mw     [milliwatts $power(converter)]"
puts $output "pad_mw           [milliwatts $power(pad)]"
close $output

foreach pin [lrange $unannotated 0 19] {
  puts "unannotated pin $pin"
}
foreach master [lsort -unique $no_liberty] {
  puts "no Liberty cell $master"
}

# Every pin must carry its own simulated activity, or the figure is a guess.
if {[llength $unannotated] > 0 || [llength $no_liberty] > 0} {
  puts "Error: $run has [llength $unannotated] of $pins pins without simulated activity and [llength [lsort -unique $no_liberty]] cells without Liberty"
  exit 1
}
file rename -force $figures.part $figures
puts "$run at $corner: total [format %.3f [expr {$total * 1e3}]] mW"
