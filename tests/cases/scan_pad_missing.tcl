# ============================================================================
# scan_pad_missing.tcl : one readout pad cut from the core
# ============================================================================
# expect: FLW-0068
set block [ord::get_db_block]
set found 0
foreach iterm [[[$block findBTerm "readout_data\[3\]"] getNet] getITerms] {
  set pad [$iterm getInst]
  if {[string match PAD* [[$pad getMaster] getType]]} {
    [$pad findITerm c2p] disconnect
    set found 1
  }
}
if {!$found} {
  error "no pad found on readout_data\[3\]"
}
