# ============================================================================
# power_loads.tcl : idle and partial-load power against full load
# ============================================================================
# Run by tclsh: power_loads.tcl REPORT IDLE_LIMIT PARTIAL_LIMIT FIGURES...
set figures_files [lassign $argv report idle_limit partial_limit]
set keys {total_mw standard_mw sram_mw pad_mw converter_mw}
set failures {}

# ----------------------------------------------------------------------------
# figures of each run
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
  if {![dict exists $values run]} {
    lappend failures "no run named in $file"
    continue
  }
  set run [dict get $values run]
  foreach key $keys {
    if {![dict exists $values $key] || ![string is double -strict [dict get $values $key]]} {
      lappend failures "$run: no figure $key in $file"
      continue
    }
    set power($run,$key) [dict get $values $key]
  }
  foreach key {pins_vcd pins_clock pins_constant} {
    set power($run,$key) [expr {[dict exists $values $key] ? [dict get $values $key] : "none"}]
  }

  # window of the dumped activity, in ps
  set window_file [file rootname [dict get $values vcd]].window
  if {[catch {open $window_file r} handle]} {
    lappend failures "$run: no window file $window_file"
    continue
  }
  set power($run,window) [gets $handle]
  close $handle
}

# Every run's window must have the same length.
set lengths {}
foreach run {workload idle partial} {
  if {[info exists power($run,window)]} {
    lassign $power($run,window) start end cycles
    lappend lengths [expr {$end - $start}]
  }
}
if {[llength [lsort -unique $lengths]] > 1} {
  lappend failures "windows of different lengths: $lengths ps"
}

proc figure {run key} {
  global power failures
  if {![info exists power($run,$key)]} {
    lappend failures "$run: figure $key missing"
    return 0.0
  }
  return $power($run,$key)
}

# ----------------------------------------------------------------------------
# ratios
# ----------------------------------------------------------------------------
# Core power is the standard cells, the SRAMs and the converters, without
# the pad ring.
proc core {run} {
  expr {[figure $run standard_mw] + [figure $run sram_mw] + [figure $run converter_mw]}
}

set full_standard [figure workload standard_mw]
set full_core     [core workload]
set idle_ratio    [expr {$full_standard > 0 ? [figure idle standard_mw] / $full_standard : "none"}]
set partial_ratio [expr {$full_core > 0 ? [core partial] / $full_core : "none"}]

set checks [list \
  "idle standard-cell power"    $idle_ratio    $idle_limit \
  "partial-load core power"     $partial_ratio $partial_limit]

# ----------------------------------------------------------------------------
# report
# ----------------------------------------------------------------------------
set output [open $report w]
puts $output "Power of the bench runs on the final netlist, typical corner, mW"
puts $output ""
puts $output [format "%-10s %10s %14s %10s %10s %11s" run total standard_cell sram pad converter]
foreach run {workload idle partial} {
  set row [list $run]
  foreach key $keys {
    if {[info exists power($run,$key)]} {
      lappend row [format %.3f $power($run,$key)]
    } else {
      lappend row none
    }
  }
  puts $output [format "%-10s %10s %14s %10s %10s %11s" {*}$row]
}
puts $output ""
puts $output [format "%-10s %14s %14s %8s %10s %10s %10s" run window_start window_end cycles vcd_pins clock_pins fixed_pins]
foreach run {workload idle partial} {
  if {[info exists power($run,window)]} {
    lassign $power($run,window) start end cycles
    puts $output [format "%-10s %11.3f us %11.3f us %8s %10s %10s %10s" $run [expr {$start * 1e-6}] [expr {$end * 1e-6}] $cycles \
      $power($run,pins_vcd) $power($run,pins_clock) $power($run,pins_constant)]
  }
}
puts $output ""
puts $output [format "%-28s %8s %8s  %s" ratio measured limit verdict]
foreach {name ratio limit} $checks {
  if {![string is double -strict $ratio]} {
    set verdict FAIL
    lappend failures "$name: no full-load figure to divide by"
    set shown none
  } else {
    set verdict [expr {$ratio <= $limit ? "PASS" : "FAIL"}]
    set shown   [format %.4f $ratio]
    if {$verdict eq "FAIL"} {
      lappend failures "$name [format %.1f%% [expr {100.0 * $ratio}]] of full load, over its limit of [format %.0f%% [expr {100.0 * $limit}]]"
    }
  }
  puts $output [format "%-28s %8s %8s  %s" $name $shown $limit $verdict]
}
foreach failure $failures {
  puts $output "FAIL $failure"
}
close $output

set handle [open $report r]
puts -nonewline [read $handle]
close $handle
if {[llength $failures] > 0} {
  puts "power-loads FAIL: [llength $failures] problems, report $report"
  exit 1
}
puts "power-loads PASS: report $report"
