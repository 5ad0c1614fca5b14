# ============================================================================
# power_classes.tcl : breakdown tables summed by class, three runs
# ============================================================================
# Run by tclsh: power_classes.tcl REPORT TITLE BREAKDOWN... One breakdown
# table of power_breakdown.tcl for each run, in the order workload, idle,
# partial. Classes are summed over their units (seq:UNIT into seq).
set tables [lassign $argv report title]
set classes {taptree trunk leafbuf gate seq other}

set runs {}
foreach file $tables {
  set handle [open $file r]
  gets $handle header
  if {![regexp {^# (\S+):} $header all run]} {
    puts stderr "Error: $file has no run in its first line"
    exit 1
  }
  lappend runs $run
  foreach class $classes {
    set power($run,$class) 0.0
    set count($run,$class) 0
  }
  while {[gets $handle line] >= 0} {
    if {[llength $line] != 3} {
      continue
    }
    lassign $line name cells milliwatts
    set class [lindex [split $name :] 0]
    if {$class ni $classes} {
      puts stderr "Error: $file: unknown class $name"
      exit 1
    }
    set power($run,$class) [expr {$power($run,$class) + $milliwatts}]
    incr count($run,$class) $cells
  }
  close $handle
}

# ----------------------------------------------------------------------------
# table
# ----------------------------------------------------------------------------
set channel [open $report w]
puts $channel "# $title"
puts $channel [format "%-10s %7s %s" class cells [join [lmap run $runs {format %10s $run}] " "]]
foreach run $runs {
  set total($run) 0.0
}
foreach class $classes {
  set row [format "%-10s %7d" $class $count([lindex $runs 0],$class)]
  foreach run $runs {
    append row [format " %10.3f" $power($run,$class)]
    set total($run) [expr {$total($run) + $power($run,$class)}]
  }
  puts $channel $row
}
set row [format "%-10s %7s" standard ""]
foreach run $runs {
  append row [format " %10.3f" $total($run)]
}
puts $channel $row
if {[info exists total(workload)] && [info exists total(idle)]} {
  puts $channel [format "idle standard cells against full load: %.1f%%" [expr {100.0 * $total(idle) / $total(workload)}]]
}
close $channel

set handle [open $report r]
puts [read $handle]
close $handle
