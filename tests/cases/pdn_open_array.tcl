# ============================================================================
# pdn_open_array.tcl : the grid with every SRAM array supply left open
# ============================================================================
# expect: FLW-0042
source flow/pdn.tcl
foreach inst [[ord::get_db_block] getInsts] {
  set iterm [$inst findITerm VDDARRAY!]
  if {$iterm ne "NULL"} {
    $iterm disconnect
  }
}
