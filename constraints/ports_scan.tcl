# ============================================================================
# ports_scan.tcl : port budgets of the scan shift mode
# ============================================================================

# Every port sits behind a pad, where the budgets count from the clock's
# edge at its own pin, so the delays name the clock alone. The tester drives
# and samples every port at 25% of the shift period.

# ----------------------------------------------------------------------------
# core inputs and outputs
# ----------------------------------------------------------------------------
set core_inputs [get_ports {pixel* cmd_data* core_rst_n link_rst_n}]

set_input_delay -clock core_clk -max 10.0 $core_inputs
set_input_delay -clock core_clk -min 0.0  $core_inputs

set_output_delay -clock core_clk -max 10.0 [get_ports laser_strobe]
set_output_delay -clock core_clk -min 0.0  [get_ports laser_strobe]

# The synchronizers stay out of the chains and take the pixel pulses
# asynchronously in every mode, so only each pixel's scan-in branch is
# timed. Delay added on the synchronizer's branch for hold would break the
# match of the pixel's hit paths to its converters.
set_false_path -from [get_ports pixel*] -to [get_cells *u_pixel_capture.g_pixel*.u_sync.u_first]

# ----------------------------------------------------------------------------
# scan outputs on the readout link
# ----------------------------------------------------------------------------
set readout_ports [get_ports {readout_data* readout_valid}]

set_output_delay -clock readout_clk -max 10.0 $readout_ports
set_output_delay -clock readout_clk -min 0.0  $readout_ports

# ----------------------------------------------------------------------------
# JTAG
# ----------------------------------------------------------------------------
set_input_delay  -clock tck -max 15.0 [get_ports {tms tdi}]
set_input_delay  -clock tck -min 0.0  [get_ports {tms tdi}]
set_input_delay  -clock tck -max 12.5 [get_ports trst_n]
set_input_delay  -clock tck -min 0.0  [get_ports trst_n]
set_output_delay -clock tck -max 15.0 [get_ports tdo]
set_output_delay -clock tck -min 0.0  [get_ports tdo]
