# ============================================================================
# activity.tcl : one bench run's steady window dumped as VCD
# ============================================================================
# Run by tclsh: activity.tcl BENCH RUN SEED PERIOD_NS CYCLES VCD
lassign $argv bench run seed period_ns cycles vcd

# Window start as each run reports it
set start_figure [dict get {workload steady_start_ns idle idle_start_ns partial partial_start_ns} $run]
set end_figure   [dict get {workload steady_end_ns idle idle_end_ns partial partial_end_ns} $run]

set period_ps [expr {round($period_ns * 1000.0)}]
set length_ps [expr {$cycles * $period_ps}]
set base      [file rootname $vcd]

proc bench_run {log args} {
  set status [catch {exec {*}$args > $log 2>@1}]
  set handle [open $log r]
  set text   [read $handle]
  close $handle
  if {$status || ![regexp -line {^BENCH PASS} $text] || [regexp -line {^BENCH FAIL} $text]} {
    puts stderr "Error: bench run failed, see $log"
    exit 1
  }
  return $text
}

proc figure {text name log} {
  if {![regexp -line "^FIGURE $name (\[0-9\]+)" $text -> value]} {
    puts stderr "Error: no FIGURE $name in $log"
    exit 1
  }
  return $value
}

# ----------------------------------------------------------------------------
# window
# ----------------------------------------------------------------------------
set log      $base.log
set text     [bench_run $log $bench +test=$run +seed=$seed +period_ns=$period_ns]
set start_ns [figure $text $start_figure $log]
set end_ns   [figure $text $end_figure $log]

# The figures are whole nanoseconds, so the window may reach 1 ns past the
# run's own end.
set start_ps [expr {$start_ns * 1000}]
if {($end_ns + 1) * 1000 < $start_ps + $length_ps} {
  puts stderr "Error: $run reports $start_ns to $end_ns ns, shorter than $cycles cycles"
  exit 1
}

# ----------------------------------------------------------------------------
# dump
# ----------------------------------------------------------------------------
file delete $vcd $vcd.part $base.window
set dump_log $base.dump.log
set dumped   [bench_run $dump_log $bench +test=$run +seed=$seed +period_ns=$period_ns \
  +activity_file=$vcd.part +activity_start_ps=$start_ps +activity_end_ps=[expr {$start_ps + $length_ps}]]

# The dumping run must be the same run as the first.
if {[figure $dumped $start_figure $dump_log] != $start_ns} {
  puts stderr "Error: the dumping run of $run differs from the first, see $dump_log"
  exit 1
}
if {![file exists $vcd.part] || [file size $vcd.part] == 0} {
  puts stderr "Error: no activity dumped for $run"
  exit 1
}

# Real variables of the behavioural models (edge times) are dropped, since
# the power tools read bit values only.
exec grep -v -e {^r} -e {^ *\$var real } $vcd.part > $vcd
file delete $vcd.part
set window [open $base.window w]
puts $window "$start_ps [expr {$start_ps + $length_ps}] $cycles"
close $window
puts "$run: $cycles cycles from $start_ns ns dumped to $vcd ([file size $vcd] bytes)"
