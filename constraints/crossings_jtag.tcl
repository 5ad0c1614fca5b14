# ============================================================================
# crossings_jtag.tcl : core and JTAG clock crossings
# ============================================================================

# Each crossing keeps a bound of one core cycle, so that a synchronized
# toggle or a held status word settles before it is sampled. Hold is not
# checked, since the clocks have no fixed phase.

# MBIST start toggle into its synchronizer: tck to core
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]

# MBIST status and fail bits, static during capture: core to tck
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
