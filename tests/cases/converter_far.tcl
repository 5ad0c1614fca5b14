# ============================================================================
# converter_far.tcl : converter 5 moved to the capture strip's south corner
# ============================================================================
# expect: converters differ by more than 136 ps
set block [ord::get_db_block]
set core  [$block getCoreArea]
set strip [ord::microns_to_dbu $::env(CAPTURE_WIDTH)]
set moved 0
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[[$inst getMaster] getName] eq $::env(TDC_MASTER) && [regexp {g_tdc\[5\]\.u_tdc$} $name]} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$core xMin] + $strip - [[$inst getMaster] getWidth]}] [$core yMin]
    $inst setPlacementStatus FIRM
    incr moved
  }
}
if {$moved != 1} {
  error "converter 5 not found"
}
