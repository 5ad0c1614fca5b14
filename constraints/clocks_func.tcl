# ============================================================================
# clocks_func.tcl : clocks of the functional and MBIST modes
# ============================================================================

# ----------------------------------------------------------------------------
# primary clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 8.695 [get_ports core_clk]
create_clock -name link_clk -period 10.0  [get_ports link_clk]
create_clock -name tck      -period 50.0  [get_ports tck]

# ----------------------------------------------------------------------------
# forwarded readout clock
# ----------------------------------------------------------------------------
# The readout clock is the link domain's clock forwarded to its pad, so it
# counts from the output of the test clock mux, a kit cell instantiated in
# clock_reset under a fixed name.
set link_clock_mux [get_pins -hierarchical *u_link_clock_mux/X]

create_generated_clock -name readout_clk -divide_by 1 \
  -source $link_clock_mux -master_clock link_clk [get_ports readout_clk]

# ----------------------------------------------------------------------------
# uncertainty
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 0.26 [get_clocks {core_clk tck}]
set_clock_uncertainty -setup 0.30 [get_clocks {link_clk readout_clk}]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# propagation
# ----------------------------------------------------------------------------
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
