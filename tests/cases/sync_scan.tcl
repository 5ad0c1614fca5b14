# ============================================================================
# sync_scan.tcl : one synchronizer flop swapped for a scan flop
# ============================================================================
# expect: FAIL synchronizers
set block [ord::get_db_block]
set db    [ord::get_db]
set found 0
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {u_\w*sync\.q} $name] && [[$inst getMaster] getName] eq "sg13g2_dfrbpq_1"} {
    set location [$inst getLocation]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set instance_name [$inst getName]
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbpq_1] $instance_name]
    foreach {pin net} $connections {
      [$twin findITerm $pin] connect $net
    }
    $twin setLocation {*}$location
    $twin setPlacementStatus PLACED
    set found 1
    break
  }
}
if {!$found} {
  error "no second synchronizer stage found to swap"
}
