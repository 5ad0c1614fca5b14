# ============================================================================
# scan.tcl : plain flops swapped for scan flops
# ============================================================================

# OpenROAD's scan_replace crashes on this kit once the grid exists, and
# dbInst swapMaster refuses masters with extra pins, so each flop is
# recreated under its own name with the scan twin. Chains are stitched after
# global placement. Until then scan data is tied to the scan enable net, so
# that no scan input is left open or unconstrained, and shift only loads ones.
set block [ord::get_db_block]
set db    [ord::get_db]

set scan_twin {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
}

set scan_enable_net [[[$block findInst u_pad_scan_enable] findITerm p2c] getNet]

# Patterns match the plain hierarchical name, brackets literal.
proc scan_excluded {name} {
  set name [string map {\\ ""} $name]
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
      return 1
    }
  }
  return 0
}

set swapped  0
set excluded 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master]} {
    continue
  }
  set name [$inst getName]
  if {[scan_excluded $name]} {
    incr excluded
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable_net
  [$twin findITerm SCD] connect $scan_enable_net
  incr swapped
}

utl::info FLW 20 "scan flops: $swapped swapped, $excluded kept plain"
