# ============================================================================
# load_design.tcl : final netlist, parasitics and activity for power
# ============================================================================
# Sourced by power.tcl and power_breakdown.tcl in OpenSTA. The caller sets
# spef_copy, the path of the scaled parasitics, which is deleted once read.
set corner $::env(POWER_CORNER)
set run    $::env(POWER_RUN)
set vcd    $::env(POWER_VCD)

# ----------------------------------------------------------------------------
# libraries and netlist
# ----------------------------------------------------------------------------
# The macros' Liberty comes without clock-to-output arcs (power_liberty.py),
# so that their outputs take the simulated activity.
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(DESIGN)

# ----------------------------------------------------------------------------
# parasitics at the corner's capacitance scale
# ----------------------------------------------------------------------------
# The extraction holds the nominal capacitance. Sign-off scales it by
# corner in the SPEF's C_UNIT, so the copy read here carries the same
# scale in its header.
set cap_scale_name RC_CAP_SCALE_[string toupper $corner]
if {![info exists ::env($cap_scale_name)] || ![string is double -strict $::env($cap_scale_name)]} {
  puts "Error: $cap_scale_name is not set for corner $corner"
  exit 1
}
set cap_scale $::env($cap_scale_name)

set input  [open $::env(POWER_SPEF) r]
set output [open $spef_copy w]
set cap_unit ""
for {set line_number 0} {$line_number < 40 && [gets $input line] >= 0} {incr line_number} {
  if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line all value unit]} {
    set cap_unit [format "%.6g %s" [expr {$value * $cap_scale}] $unit]
    set line "*C_UNIT $cap_unit"
  }
  puts $output $line
  if {$cap_unit ne ""} {
    break
  }
}
fcopy $input $output
close $input
close $output
if {$cap_unit eq ""} {
  file delete $spef_copy
  puts "Error: $::env(POWER_SPEF) has no *C_UNIT line in its header"
  exit 1
}
read_spef $spef_copy
file delete $spef_copy

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# ----------------------------------------------------------------------------
# activity
# ----------------------------------------------------------------------------
read_vcd -scope TOP/erding_lrc_tb/dut $vcd
