# ============================================================================
# power.tcl : power of one bench run on the final netlist
# ============================================================================
# Run by make power-loads through OpenSTA, one session for each run.
set run     $::env(POWER_RUN)
set vcd     $::env(POWER_VCD)
set figures $::env(POWER_FIGURES)

# ----------------------------------------------------------------------------
# design at the typical corner
# ----------------------------------------------------------------------------
# The macros' Liberty comes without clock-to-output arcs (power_liberty.py),
# so that their outputs take the simulated activity.
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(DESIGN)
read_spef $::env(POWER_SPEF)

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# ----------------------------------------------------------------------------
# activity
# ----------------------------------------------------------------------------
read_vcd -scope TOP/erding_lrc_tb/dut $vcd

# A case file may change the activity, to show that the limits can fail.
if {[info exists ::env(POWER_CASE)] && $::env(POWER_CASE) ne ""} {
  source $::env(POWER_CASE)
}

# ----------------------------------------------------------------------------
# power by kind of cell
# ----------------------------------------------------------------------------
# Cells without function (fill, diodes, corners, bond pads) are left out of
# the annotation count, but their leakage is kept in the standard cells.
set pad_pattern       sg13g2_IOPad*
set sram_pattern      $::env(SRAM_MASTER)
set converter_pattern $::env(TDC_MASTER)
set physical          {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_Filler* sg13g2_Corner bondpad_*}

set power(standard_cell) 0.0
set power(sram)          0.0
set power(pad)           0.0
set power(converter)     0.0
set pins        0
set origins     {vcd 0 clock 0 constant 0}
set unannotated {}
set no_liberty  {}

foreach instance [get_cells *] {
  set master [get_property $instance ref_name]
  if {[string match $pad_pattern $master]} {
    set kind pad
  } elseif {$master eq $sram_pattern} {
    set kind sram
  } elseif {$master eq $converter_pattern} {
    set kind converter
  } else {
    set kind standard_cell
  }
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
  set instance_power [sta::instance_power $instance [sta::cmd_scene]]
  set power($kind) [expr {$power($kind) + [lindex $instance_power 3]}]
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
set total [expr {$power(standard_cell) + $power(sram) + $power(pad) + $power(converter)}]

# ----------------------------------------------------------------------------
# figures
# ----------------------------------------------------------------------------
set output [open $figures.part w]
puts $output "run            $run"
puts $output "vcd            $vcd"
puts $output "pins           $pins"
puts $output "pins_vcd       [dict get $origins vcd]"
puts $output "pins_clock     [dict get $origins clock]"
puts $output "pins_constant  [dict get $origins constant]"
puts $output "unannotated    [llength $unannotated]"
puts $output "total_mw       [format %.4f [expr {$total * 1e3}]]"
puts $output "standard_mw    [format %.4f [expr {$power(standard_cell) * 1e3}]]"
puts $output "sram_mw        [format %.4f [expr {$power(sram) * 1e3}]]"
puts $output "pad_mw         [format %.4f [expr {$power(pad) * 1e3}]]"
puts $output "converter_mw   [format %.4f [expr {$power(converter) * 1e3}]]"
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
puts "$run: total [format %.3f [expr {$total * 1e3}]] mW"
