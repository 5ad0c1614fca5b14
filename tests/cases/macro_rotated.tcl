# ============================================================================
# macro_rotated.tcl : macro placement with one SRAM turned to R180
# ============================================================================
# expect: FLW-0031
source flow/macros.tcl
set sram [find_macro $::env(SRAM_MASTER) "*g_bank\[2\]*g_macro\[1\]*"]
$sram setPlacementStatus PLACED
$sram setOrient R180
$sram setPlacementStatus FIRM
