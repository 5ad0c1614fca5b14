# ============================================================================
# power_loads.tcl : idle and partial-load power against full load
# ============================================================================
# Run by tclsh: power_loads.tcl REPORT JSON IDLE_LIMIT PARTIAL_LIMIT CORNERS
# FIGURES... The first of CORNERS is judged, the others are shown beside it.
set figures_files [lassign $argv report json idle_limit partial_limit corners]
set judged   [lindex $corners 0]
set runs     {workload idle partial}
set classes  {clock_tree_mw clock_gate_mw logic_mw sram_mw converter_mw pad_mw}
set sums     {standard_mw total_mw}
set failures {}

set corner_names {
  slow "slow corner, 1.08 V, 125 C"
  typ  "typical corner, 1.20 V, 25 C"
}

proc is_number {value} {
  regexp {^[-+]?([0-9]+\.?[0-9]*|\.[0-9]+)([eE][-+]?[0-9]+)?$} $value
}

# ----------------------------------------------------------------------------
# figures of each run and corner
# ----------------------------------------------------------------------------
foreach file $figures_files {
  if {[catch {open $file r} handle]} {
    lappend failures "no figures in $file"
    continue
  }
  set values [dict create]
  while {[gets $handle line] >= 0} {
    if {[llength $line] == 2} {
      dict set values {*}$line
    }
  }
  close $handle

  if {![dict exists $values run] || ![dict exists $values corner]} {
    lappend failures "no run or corner named in $file"
    continue
  }
  set run    [dict get $values run]
  set corner [dict get $values corner]
  if {$run ni $runs || $corner ni $corners} {
    lappend failures "$file holds $run at $corner, which the check does not expect"
    continue
  }
  if {[info exists loaded($corner,$run)]} {
    lappend failures "$run at $corner given twice, in $loaded($corner,$run) and $file"
    continue
  }
  set loaded($corner,$run) $file

  foreach key [concat $classes $sums] {
    if {![dict exists $values $key]} {
      lappend failures "$run at $corner: no figure $key in $file"
    } elseif {![is_number [dict get $values $key]]} {
      lappend failures "$run at $corner: figure $key in $file is not a number"
    } elseif {[dict get $values $key] <= 0.0} {
      lappend failures "$run at $corner: $key is [dict get $values $key], no power"
    } else {
      set power($corner,$run,$key) [dict get $values $key]
    }
  }
  foreach key {cap_scale pins pins_vcd pins_clock pins_constant clock_tree_cells clock_gate_cells vcd} {
    set power($corner,$run,$key) [expr {[dict exists $values $key] ? [dict get $values $key] : "none"}]
  }

  # window of the dumped activity, in ps
  set window_file [file rootname $power($corner,$run,vcd)].window
  if {[catch {open $window_file r} handle]} {
    lappend failures "$run at $corner: no window file $window_file"
    continue
  }
  set power($corner,$run,window) [gets $handle]
  close $handle
}

proc figure {corner run key} {
  global power
  if {![info exists power($corner,$run,$key)]} {
    return ""
  }
  return $power($corner,$run,$key)
}

# Core power is the standard cells, the SRAMs and the converters: all but
# the pad ring.
proc derived {corner run name} {
  set parts [dict get {
    standard_mw {clock_tree_mw clock_gate_mw logic_mw}
    core_mw     {clock_tree_mw clock_gate_mw logic_mw sram_mw converter_mw}
    total_mw    {clock_tree_mw clock_gate_mw logic_mw sram_mw converter_mw pad_mw}
  } $name]
  set sum 0.0
  foreach key $parts {
    set value [figure $corner $run $key]
    if {$value eq ""} {
      return ""
    }
    set sum [expr {$sum + $value}]
  }
  return $sum
}

# Every run at every corner is there, its sums agree with its classes, both
# corners of a run read one activity file, and every window has one length.
set lengths {}
foreach corner $corners {
  foreach run $runs {
    if {![info exists loaded($corner,$run)]} {
      lappend failures "$run at $corner: no figures"
      continue
    }
    foreach key $sums {
      set sum   [derived $corner $run $key]
      set given [figure $corner $run $key]
      if {$sum ne "" && $given ne "" && abs($sum - $given) > 1e-3} {
        lappend failures "$run at $corner: $key $given is not the sum of its classes ([format %.6f $sum])"
      }
    }
    if {[figure $corner $run vcd] ne [figure $judged $run vcd]} {
      lappend failures "$run at $corner reads [figure $corner $run vcd], at $judged [figure $judged $run vcd]"
    }
    set window [figure $corner $run window]
    if {[llength $window] == 3} {
      lassign $window start end cycles
      lappend lengths [expr {$end - $start}]
    } elseif {[info exists power($corner,$run,window)]} {
      lappend failures "$run at $corner: window '$window' not understood"
    }
  }
}
if {[llength [lsort -unique $lengths]] > 1} {
  lappend failures "windows of different lengths: [lsort -unique $lengths] ps"
}

# One netlist and one set of dumped signals: a pin lost from a session (a
# macro's Liberty that failed to bind its bus pins) changes these counts.
foreach key {pins pins_vcd} {
  set counts {}
  foreach corner $corners {
    foreach run $runs {
      if {[info exists loaded($corner,$run)]} {
        lappend counts [figure $corner $run $key]
      }
    }
  }
  if {[llength [lsort -unique $counts]] > 1} {
    lappend failures "$key differs between the sessions: [lsort -unique $counts]"
  }
}

# ----------------------------------------------------------------------------
# ratios
# ----------------------------------------------------------------------------
# Idle is judged on standard-cell power, partial load on core power.
set checks {
  idle    "idle standard-cell power" standard_mw
  partial "partial-load core power"  core_mw
}
foreach corner $corners {
  foreach {run name key} $checks {
    set full [derived $corner workload $key]
    set load [derived $corner $run $key]
    if {$full eq "" || $load eq "" || $full <= 0.0} {
      set ratio($corner,$run) ""
    } else {
      set ratio($corner,$run) [expr {$load / $full}]
    }
  }
}

set verdicts {}
foreach {run name key} $checks {
  set limit [expr {$run eq "idle" ? $idle_limit : $partial_limit}]
  set value $ratio($judged,$run)
  if {$value eq ""} {
    lappend failures "$judged: $name has no figure to judge"
    lappend verdicts FAIL
  } elseif {$value > $limit} {
    lappend failures [format "%s: %s %.1f%% of full load, over its limit of %.0f%%" \
      $judged $name [expr {100.0 * $value}] [expr {100.0 * $limit}]]
    lappend verdicts FAIL
  } else {
    lappend verdicts PASS
  }
}

# ----------------------------------------------------------------------------
# report
# ----------------------------------------------------------------------------
proc shown {value {digits 3}} {
  if {$value eq ""} {
    return none
  }
  return [format %.${digits}f $value]
}

set output [open $report w]
puts $output "Power of the bench runs on the final netlist with extracted parasitics"
puts $output ""
puts $output "The limits are judged at the $judged corner, and every other corner is"
puts $output "shown beside it. Each table gives the power of the three runs in mW:"
puts $output "clock_buf is the clock buffers, inverters and test clock multiplexer,"
puts $output "clock_gate the clock gates, other every other standard cell, and standard"
puts $output "their sum. Core power is everything but the pads: standard cells, SRAMs"
puts $output "and converters. Converter power (converter*) is an estimate, from the"
puts $output "project's own Liberty of erding_tdc."
set section 0
foreach corner $corners {
  incr section
  set name [expr {[dict exists $corner_names $corner] ? [dict get $corner_names $corner] : $corner}]
  set scale [figure $corner workload cap_scale]
  puts $output ""
  puts $output "$section. Power at the $name, capacitance x$scale, mW"
  puts $output ""
  puts $output [format "%-9s %9s %9s %9s %9s %9s %10s %9s %9s %9s" \
    run clock_buf clock_gate other standard sram converter* core pad total]
  foreach run $runs {
    set row [list $run]
    foreach key {clock_tree_mw clock_gate_mw logic_mw} {
      lappend row [shown [figure $corner $run $key]]
    }
    lappend row [shown [derived $corner $run standard_mw]]
    lappend row [shown [figure $corner $run sram_mw]]
    lappend row [shown [figure $corner $run converter_mw] 4]
    lappend row [shown [derived $corner $run core_mw]]
    lappend row [shown [figure $corner $run pad_mw]]
    lappend row [shown [derived $corner $run total_mw]]
    puts $output [format "%-9s %9s %9s %9s %9s %9s %10s %9s %9s %9s" {*}$row]
  }
}

incr section
puts $output ""
puts $output "$section. Activity windows and pin annotation, per run"
puts $output ""
puts $output [format "%-9s %14s %14s %8s %10s %10s %10s %10s %10s" \
  run window_start window_end cycles vcd_pins clock_pins fixed_pins clock_bufs clock_gates]
foreach run $runs {
  set window [figure $judged $run window]
  if {[llength $window] == 3} {
    lassign $window start end cycles
    puts $output [format "%-9s %11.3f us %11.3f us %8s %10s %10s %10s %10s %10s" $run \
      [expr {$start * 1e-6}] [expr {$end * 1e-6}] $cycles \
      [figure $judged $run pins_vcd] [figure $judged $run pins_clock] [figure $judged $run pins_constant] \
      [figure $judged $run clock_tree_cells] [figure $judged $run clock_gate_cells]]
  }
}

incr section
puts $output ""
puts $output "$section. Ratios to full load, judged at the $judged corner"
puts $output ""
set header [list ratio]
foreach corner $corners {
  lappend header $corner
}
lappend header limit verdict
puts $output [format "%-26s[string repeat " %8s" [llength $corners]] %8s  %s" {*}$header]
foreach {run name key} $checks verdict $verdicts {
  set row [list $name]
  foreach corner $corners {
    set value $ratio($corner,$run)
    lappend row [expr {$value eq "" ? "none" : [format %.1f%% [expr {100.0 * $value}]]}]
  }
  set limit [expr {$run eq "idle" ? $idle_limit : $partial_limit}]
  lappend row [format %.0f%% [expr {100.0 * $limit}]] $verdict
  puts $output [format "%-26s[string repeat " %8s" [llength $corners]] %8s  %s" {*}$row]
}
if {[llength $failures] > 0} {
  puts $output ""
}
foreach failure $failures {
  puts $output "FAIL $failure"
}
close $output

# ----------------------------------------------------------------------------
# figures file
# ----------------------------------------------------------------------------
proc json_value {value} {
  if {$value eq ""} {
    return null
  }
  if {[is_number $value]} {
    return [expr {$value}]
  }
  return "\"[string map {\\ \\\\ \" \\\" \n \\n} $value]\""
}

set verdict [expr {[llength $failures] > 0 ? "FAIL" : "PASS"}]
set corner_entries {}
foreach corner $corners {
  set run_entries {}
  foreach run $runs {
    set fields {}
    foreach key $classes {
      lappend fields "\"$key\": [json_value [figure $corner $run $key]]"
    }
    foreach key {standard_mw core_mw total_mw} {
      set value [derived $corner $run $key]
      lappend fields "\"$key\": [json_value [expr {$value eq "" ? "" : [format %.6f $value]}]]"
    }
    lappend run_entries "      \"$run\": {[join $fields {, }]}"
  }
  set entry "    \"$corner\": {\n      \"cap_scale\": [json_value [figure $corner workload cap_scale]],\n"
  append entry "      \"idle_ratio\": [json_value $ratio($corner,idle)],\n"
  append entry "      \"partial_ratio\": [json_value $ratio($corner,partial)],\n"
  append entry "[join $run_entries ",\n"]\n    }"
  lappend corner_entries $entry
}
set failure_values {}
foreach failure $failures {
  lappend failure_values [json_value $failure]
}
set handle [open $json w]
puts $handle "{"
puts $handle "  \"generator\": \"scripts/gate_sim/power_loads.tcl\","
puts $handle "  \"judged_corner\": [json_value $judged],"
puts $handle "  \"idle_limit\": [json_value $idle_limit],"
puts $handle "  \"partial_limit\": [json_value $partial_limit],"
puts $handle "  \"verdict\": \"$verdict\","
puts $handle "  \"failures\": \[[join $failure_values {, }]\],"
puts $handle "  \"corners\": {\n[join $corner_entries ",\n"]\n  }"
puts $handle "}"
close $handle

set handle [open $report r]
puts -nonewline [read $handle]
close $handle
if {$verdict ne "PASS"} {
  puts "power-loads FAIL: [llength $failures] problems, report $report"
  exit 1
}
puts "power-loads PASS: report $report"
