# ============================================================================
# repair.tcl : hold repair and figures of a repair session
# ============================================================================

# ----------------------------------------------------------------------------
# hold repair
# ----------------------------------------------------------------------------
# The delay chains ahead of the forwarded-clock outputs are held against
# removal, but hold buffers may go in front of them, so every dont_touch is
# lifted for the repair and set back afterwards. Further repair_timing
# options, such as a setup margin, come from the caller.
proc repair_hold {hold_margin args} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  repair_timing -hold -hold_margin $hold_margin {*}$args \
    -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT) -verbose
  foreach inst $held {
    $inst setDoNotTouch 1
  }
}

# ----------------------------------------------------------------------------
# figures
# ----------------------------------------------------------------------------
# One block of a figures file, headed by the label and title. Without
# corners the block holds the slack figures of the reports. With corners it
# holds the worst setup and hold slack at each corner and the slew and
# capacitance violation counts. A command given last returns further
# figures as a dict, which follow the instance count.
proc write_figures {path label title {corners {}} {extra_command ""}} {
  set channel [open $path a]
  puts $channel "# $label, $title"
  if {[llength $corners] == 0} {
    dict for {name value} [slack_figures] {
      report_line $channel $name [format %.3f $value]
    }
  } else {
    foreach corner $corners {
      set scene [sta::find_scene $corner]
      report_line $channel setup_ws_${corner}_ns [format %.3f [expr {[sta::worst_slack_scene $scene max] * 1e9}]]
      report_line $channel hold_ws_${corner}_ns  [format %.3f [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
    }
    report_line $channel max_slew_violations        [sta::max_slew_violation_count]
    report_line $channel max_capacitance_violations [sta::max_capacitance_violation_count]
  }
  report_line $channel instances [llength [[ord::get_db_block] getInsts]]
  if {$extra_command ne ""} {
    dict for {name value} [{*}$extra_command] {
      report_line $channel $name $value
    }
  }
  close $channel
}
