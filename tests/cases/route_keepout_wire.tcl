# ============================================================================
# route_keepout_wire.tcl : one routed signal wire across the keep-out
# ============================================================================
# expect: FAIL wires
set block   [ord::get_db_block]
set core    [$block getCoreArea]
set keepout [ord::microns_to_dbu $::env(KEEPOUT_SIZE)]
set y       [expr {[$core yMax] - $keepout / 2}]
set net     [odb::dbNet_create $block case_keepout_wire]
$net setSigType SIGNAL
set wire    [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer Metal3] ROUTED
$encoder addPoint [expr {[$core xMax] - $keepout - 20000}] $y
$encoder addPoint [expr {[$core xMax] - $keepout / 2}] $y
$encoder end
