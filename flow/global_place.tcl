# ============================================================================
# global_place.tcl : global placement and the CI checks
# ============================================================================
source flow/lib/setup.tcl
source flow/lib/checks.tcl

load_stage floorplan
read_mode_sdc $::env(FLOW_SDC)
check_constrained

# ----------------------------------------------------------------------------
# global placement
# ----------------------------------------------------------------------------
# Timing-driven placement stays off while the scan flops wait for their
# chains, since their open scan inputs would steer it.
set placement_args [list -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1]
if {$::env(GPL_ROUTABILITY)} {
  lappend placement_args -routability_driven
}
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend placement_args -timing_driven
}
global_placement {*}$placement_args

check_macros
save_stage place global_place
