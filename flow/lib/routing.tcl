# ============================================================================
# routing.tcl : detailed route, antenna rounds, router violations
# ============================================================================

# ----------------------------------------------------------------------------
# detailed route
# ----------------------------------------------------------------------------
# The layer range comes from set_routing_layers: Metal2 to TopMetal1, with
# Metal1 for pin access only.
proc detailed_route_args {drc_report} {
  return [list \
    -output_drc           $drc_report \
    -droute_end_iter      $::env(DETAILED_ROUTE_END_ITERATION) \
    -drc_report_iter_step 10 \
    -verbose 1]
}

proc route_violations {path} {
  if {![file exists $path]} {
    return 0
  }
  set channel [open $path r]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# ----------------------------------------------------------------------------
# antennas
# ----------------------------------------------------------------------------
# A violation left by the router's layer choice gets a diode, which needs
# the fillers out of the way, and the changed nets are routed again. The
# number of rounds run is returned.
proc repair_antenna_rounds {route_args antenna_report} {
  set antenna_round 0
  while {[check_antennas -report_file $antenna_report] > 0 &&
         $antenna_round < $::env(ANTENNA_ROUTE_ITERATIONS)} {
    incr antenna_round
    remove_fillers
    repair_antennas $::env(ANTENNA_DIODE) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
    filler_placement $::env(FILL_CELLS)
    check_placement -verbose
    global_connect
    detailed_route {*}$route_args
  }
  return $antenna_round
}
