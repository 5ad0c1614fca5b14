# ============================================================================
# paths_core.tcl : multicycle register-read paths of core_clk
# ============================================================================
# A register read is accepted in cycle C and sampled into the response
# register at edge C+4. Its address and ambient select load at edge C+1 and
# hold until the next read is accepted, which waits for the response to be
# taken, so their paths to the response register get two cycles. The
# register file's read_hold assertion checks the hold in every bench run.
set read_launch  [get_cells {u_core.u_register_file.read_addr* u_core.u_register_file.ambient_select*}]
set read_capture [get_cells {u_core.u_register_file.response_data* u_core.u_register_file.response_header*}]
set_multicycle_path 2 -setup -from $read_launch -to $read_capture
set_multicycle_path 1 -hold  -from $read_launch -to $read_capture
