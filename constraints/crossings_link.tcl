# ============================================================================
# crossings_link.tcl : core and link clock crossings
# ============================================================================

# Each crossing keeps a bound of less than one period of either clock, so
# that Gray pointer bits and held words settle before the far side samples
# them. Hold is not checked, since the clocks have no fixed phase.

# FIFO words and write pointer, command acknowledge: core to link
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]

# FIFO read pointer, held command and its request: link to core
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]
