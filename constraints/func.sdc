# ============================================================================
# func.sdc : functional mode constraints
# ============================================================================
set constraints [file dirname [info script]]

source $constraints/clocks_func.tcl

# Functional mode: the test clock mux passes link_clk and every clock gate
# follows its enable.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]

source $constraints/environment.tcl
source $constraints/ports_func.tcl
source $constraints/crossings_link.tcl
source $constraints/crossings_jtag.tcl
source $constraints/paths_core.tcl
