# ============================================================================
# scan.sdc : scan shift mode constraints
# ============================================================================
set constraints [file dirname [info script]]

source $constraints/clocks_scan.tcl

# Scan shift: the test clock mux feeds the link domain from core_clk, the
# pin resets pass straight through, and every clock gate is held open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_enable]

source $constraints/environment.tcl
source $constraints/ports_scan.tcl
source $constraints/crossings_jtag.tcl
