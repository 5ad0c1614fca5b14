# ============================================================================
# pad_side.tcl : a west pixel pad swapped with an east readout pad
# ============================================================================
# expect: FAIL pads
set block  [ord::get_db_block]
set west   [$block findInst {g_pixel\[8\].u_pad}]
set east   [$block findInst {g_readout_data\[0\].u_pad}]
set west_x [[$west getBBox] xMin]
set west_y [[$west getBBox] yMin]
$west setPlacementStatus PLACED
$east setPlacementStatus PLACED
$west setLocation [[$east getBBox] xMin] [[$east getBBox] yMin]
$east setLocation $west_x $west_y
