# ============================================================================
# unmatched.sdc : the flow's constraints and one name that matches nothing
# ============================================================================
# expect: FLW-0001
source $::env(CASE_BASE_SDC)
set_false_path -to [get_pins u_core/u_no_such_unit/state_reg/D]
