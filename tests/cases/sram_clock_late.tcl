# ============================================================================
# sram_clock_late.tcl : one SRAM clocked through four delay cells
# ============================================================================
# expect: after its flops
set block  [ord::get_db_block]
set delay  [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set target ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    set target $inst
    break
  }
}
if {$target eq ""} {
  error "no SRAM in the database"
}
set clock_iterm ""
foreach iterm [$target getITerms] {
  if {[[$iterm getMTerm] getName] in {A_CLK B_CLK}} {
    lappend clock_iterm $iterm
  }
}
set net [[lindex $clock_iterm 0] getNet]
lassign [$target getLocation] x y
for {set step 1} {$step <= 4} {incr step} {
  set cell [odb::dbInst_create $block $delay sram_clock_late_$step]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set next [odb::dbNet_create $block sram_clock_late_net_$step]
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $next
  [$cell findITerm VDD] connect [$block findNet VDD]
  [$cell findITerm VSS] connect [$block findNet VSS]
  set net $next
}
foreach iterm $clock_iterm {
  $iterm disconnect
  $iterm connect $net
}
