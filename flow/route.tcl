# ============================================================================
# route.tcl : filler cells, detailed route, antenna checks
# ============================================================================
source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/routing.tcl
source flow/parasitics.tcl

load_stage route global_route
set ::clock_tree_built 1
read_mode_sdc $::env(FLOW_SDC)

set block      [ord::get_db_block]
set report_dir [stage_dir route]
set figures    $report_dir/route_figures.rpt
file delete -force $figures

if {![grt::have_routes]} {
  utl::error FLW 80 "the global route database holds no routes"
}

# ----------------------------------------------------------------------------
# filler cells
# ----------------------------------------------------------------------------
# Plain fillers only, placed ahead of detailed routing: the kit's decap
# cells break Metal1 spacing (M1.b).
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# detailed route
# ----------------------------------------------------------------------------
set route_args [detailed_route_args $report_dir/route_drc.rpt]
detailed_route {*}$route_args

# ----------------------------------------------------------------------------
# antennas
# ----------------------------------------------------------------------------
set antenna_round [repair_antenna_rounds $route_args $report_dir/route_antennas.rpt]
set antenna_nets  [check_antennas -report_file $report_dir/route_antennas.rpt]

# ----------------------------------------------------------------------------
# checks and database
# ----------------------------------------------------------------------------
set violations [route_violations $report_dir/route_drc.rpt]
set channel [open $figures a]
report_line $channel router_violations $violations
report_line $channel antenna_nets      $antenna_nets
report_line $channel antenna_rounds    $antenna_round
close $channel

check_supplies $report_dir
check_macros

if {![design_is_routed]} {
  save_stage route unrouted
  utl::error FLW 81 "nets left unrouted, see route/unrouted.odb"
}
if {$violations > 0} {
  save_stage route unclean
  utl::error FLW 82 "$violations router violations, see route/route_drc.rpt and route/unclean.odb"
}
save_stage route final

# ----------------------------------------------------------------------------
# parasitics
# ----------------------------------------------------------------------------
# Extraction drops the router's patches from the database in memory, so it
# runs after the database is written. The stage's reports read the SPEF in
# sessions of their own.
extract_routed_parasitics $report_dir/route.spef
