# ============================================================================
# apply_case.tcl : a bad-input case applied to the placed database
# ============================================================================
read_db $::env(CASE_INPUT_ODB)
source $::env(CASE_SCRIPT)
write_db $::env(CASE_OUTPUT_ODB)
