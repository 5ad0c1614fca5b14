# ============================================================================
# four_state_laser_block.sed : laser block flop left without its clock
# ============================================================================
# expect: UNKNOWN laser_strobe
/u_frame_controller\.laser_blocked\$.*(/,/);/ s/\.CLK([^)]*)/.CLK(1'h0)/
