# ============================================================================
# scan_hold.tcl : hold repair of the scan mode after the tree
# ============================================================================
source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/repair.tcl
source scripts/clock_skew.tcl

# The scan mode times the pin resets and the scan inputs straight to the
# flops, against a clock that reaches them 2 ns after the pin, and the link
# domain from core_clk. OpenSTA holds one mode a session, so the scan
# mode's hold is repaired here, after the functional repair of the tree
# stage, in a session of its own.
load_stage cts cts_func
set ::clock_tree_built 1
read_mode_sdc $::env(SCAN_SDC)
estimate_parasitics -placement

set report_dir [stage_dir cts]
set figures    $report_dir/cts_scan_hold.rpt
file delete -force $figures

# The forwarded clock's ports are timed at each corner alone by the
# reports, as in the tree stage.
set forwarded_ports [forwarded_clock_ports]
if {[llength $forwarded_ports] > 0} {
  set_false_path -to [get_ports $forwarded_ports]
}
write_figures $figures scan "before repair"

repair_hold $::env(CTS_HOLD_MARGIN)

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose
global_connect
check_supplies $report_dir

save_stage cts
estimate_parasitics -placement
write_figures $figures scan "after repair"
