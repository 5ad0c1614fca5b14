# ============================================================================
# macro_orientation.tcl : one SRAM turned to R180
# ============================================================================
# expect: FAIL orientation
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x16_c2_bm_bist"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    break
  }
}
