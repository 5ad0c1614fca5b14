# ============================================================================
# report.tcl : timing of one mode on a stage database
# ============================================================================
source flow/lib/setup.tcl
source flow/lib/reports.tcl
source flow/parasitics.tcl
source scripts/clock_skew.tcl

set stage $::env(REPORT_STAGE)
set mode  $::env(REPORT_MODE)
set name  [expr {[info exists ::env(REPORT_DB)] ? $::env(REPORT_DB) : $stage}]

# A session of one corner serves the forwarded clock, whose latency mixes
# the corners when both are loaded.
set corner [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : ""}]
if {$corner eq ""} {
  load_stage $stage $name
  set report [stage_dir $stage]/${stage}_timing_$mode.rpt
} else {
  define_corners $corner
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
  read_db $::build_dir/$stage/$name.odb
  set_parasitics
  set report [stage_dir $stage]/${stage}_timing_${mode}_$corner.rpt
}

# Clocks are propagated once the tree is built.
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_mode_sdc $::env(REPORT_SDC)

# A routed database takes the stage's extracted parasitics.
if {$stage in {route eco}} {
  set spef [stage_dir $stage]/$name.spef
  if {![file exists $spef]} {
    set spef [stage_dir $stage]/$stage.spef
  }
  foreach spef_corner [expr {$corner eq "" ? {slow fast} : $corner}] {
    read_corner_spef $spef_corner $spef
  }
} else {
  estimate_parasitics -placement
}

# Clock arrivals of the built tree, late at slow and early at fast.
if {$corner eq ""} {
  report_mode_timing $mode $report
  if {$stage ne "place"} {
    set skew_report [stage_dir $stage]/${stage}_clock_skew_$mode.rpt
    file delete -force $skew_report
    report_clock_skew_figures $skew_report "$stage, mode $mode"
  }
} else {
  set scene   [sta::find_scene $corner]
  set channel [open $report w]
  puts $channel "# [file tail $report] : timing of mode $mode at the $corner corner alone"
  report_line $channel setup_ws_ns  [format %.3f [expr {[sta::worst_slack_scene $scene max] * 1e9}]]
  report_line $channel setup_tns_ns [format %.3f [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]]
  report_line $channel hold_ws_ns   [format %.3f [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
  report_line $channel hold_tns_ns  [format %.3f [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
  close $channel
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} >> $report
  report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} >> $report
}

# A global route estimate gives the congestion of the placed design once,
# in the function mode's session.
if {$stage eq "place" && $mode eq "func" && $corner eq "" && $::env(REPORT_CONGESTION)} {
  utl::teeFileBegin [stage_dir $stage]/${stage}_global_route.log
  global_route -allow_congestion -verbose -congestion_report_file [stage_dir $stage]/${stage}_congestion.rpt
  utl::teeFileEnd
}
