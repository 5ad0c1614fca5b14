# ============================================================================
# ports_func.tcl : port budgets of the functional and MBIST modes
# ============================================================================

# Every port sits behind a pad, where the budgets count from the clock's
# edge at its own pin, so the delays name the clock alone.

# ----------------------------------------------------------------------------
# command link
# ----------------------------------------------------------------------------
set_input_delay -clock link_clk -max 4.5 [get_ports cmd_data*]
set_input_delay -clock link_clk -min 0.0 [get_ports cmd_data*]

# ----------------------------------------------------------------------------
# readout link
# ----------------------------------------------------------------------------
set readout_ports [get_ports {readout_data* readout_valid}]

set_output_delay -clock readout_clk -max 5.0 $readout_ports
set_output_delay -clock readout_clk -min 0.0 $readout_ports

# ----------------------------------------------------------------------------
# laser strobe
# ----------------------------------------------------------------------------
set_output_delay -clock core_clk -max 4.5 [get_ports laser_strobe]
set_output_delay -clock core_clk -min 0.0 [get_ports laser_strobe]

# Two paths reach the pin, and the pin moves at most once in two cycles on
# either. The strobe register holds each level for at least two core cycles,
# as the testbench asserts on every pulse (laser strobe check in
# tb/erding_lrc_tb.sv). The laser block clears only while the strobe
# register is low, so its edge never reaches the pin, as the laser-block run
# of the extra bench asserts at every clock edge (make laser-block). Test
# mode sets the block asynchronously, and this mode holds test_mode low.
set_multicycle_path 2 -setup -to [get_ports laser_strobe]
set_multicycle_path 1 -hold  -to [get_ports laser_strobe]

# ----------------------------------------------------------------------------
# JTAG
# ----------------------------------------------------------------------------
set_input_delay  -clock tck -max 15.0 [get_ports {tms tdi}]
set_input_delay  -clock tck -min 0.0  [get_ports {tms tdi}]
set_output_delay -clock tck -max 15.0 [get_ports tdo]
set_output_delay -clock tck -min 0.0  [get_ports tdo]

# ----------------------------------------------------------------------------
# asynchronous inputs
# ----------------------------------------------------------------------------
set pixel_ports [get_ports pixel*]

# Pixel pulses are asynchronous to every clock. A bound of one core cycle
# keeps the wire to the synchronizer and to the converters short, and hold
# has no meaning for an input without a clock.
set_max_delay 8.0 -ignore_clock_latency -from $pixel_ports
set_false_path -hold -from $pixel_ports

set reset_ports [get_ports {core_rst_n link_rst_n trst_n}]

# Resets are asserted asynchronously and released through a synchronizer
# in their own domain. The bound keeps assertion within one core cycle at
# every flop, and hold has no meaning for the asynchronous assertion.
set_max_delay 8.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
