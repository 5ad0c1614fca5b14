# ============================================================================
# scan_stitch_case.tcl : scan stitching on a changed global placement
# ============================================================================
read_db $::env(CASE_INPUT_ODB)
if {$::env(CASE_SCRIPT) ne ""} {
  source $::env(CASE_SCRIPT)
}
source $::env(CASE_STITCH)
