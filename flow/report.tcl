# ============================================================================
# report.tcl : timing of one mode on a stage database
# ============================================================================
source flow/lib/setup.tcl
source flow/lib/reports.tcl

set stage $::env(REPORT_STAGE)
set mode  $::env(REPORT_MODE)

load_stage $stage
read_mode_sdc $::env(REPORT_SDC)
estimate_parasitics -placement

report_mode_timing $mode [stage_dir $stage]/${stage}_timing_$mode.rpt

# A global route estimate gives the congestion of the placed design once,
# in the function mode's session.
if {$mode eq "func" && $::env(REPORT_CONGESTION)} {
  utl::teeFileBegin [stage_dir $stage]/${stage}_global_route.log
  global_route -allow_congestion -verbose -congestion_report_file [stage_dir $stage]/${stage}_congestion.rpt
  utl::teeFileEnd
}
