# ============================================================================
# keepout_cell.tcl : one placed cell moved into the keep-out
# ============================================================================
# expect: FAIL keepout
set block [ord::get_db_block]
set core  [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setLocation [expr {[$core xMax] - 20000}] [expr {[$core yMax] - 20000}]
    break
  }
}
