# ============================================================================
# hit_paths.tcl : pin lookups shared by the two hit-path balances
# ============================================================================
# Sourced by hit_balance.tcl (placement) and hit_tree_balance.tcl (clock
# tree). scripts/hit_skew.tcl, the check that judges both, keeps lookups of
# its own, so that a fault here cannot hide from it.

# The timer's pin of a database pin.
proc hit_sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# A pin's location in microns.
proc hit_pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Latest rising arrival at a pin in one scene, in ns. A clock pin's arrival
# is its clock's propagated latency, since the clock enters at 0.
proc hit_rise_arrival {iterm scene} {
  set paths [sta::find_timing_paths -rise_to [hit_sta_pin $iterm] -unconstrained \
    -scenes [sta::find_scene $scene] -path_delay max]
  if {[llength $paths] == 0} {
    utl::error FLW 112 "no arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName] in scene $scene"
  }
  return [expr {[[lindex $paths 0] data_arrival_time] * 1e9}]
}
