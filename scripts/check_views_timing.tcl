# ============================================================================
# check_views_timing.tcl : Liberty view arcs against flat timing
# ============================================================================
# Run by make check-views in OpenSTA, once for each corner.
sta::set_thread_count $::env(THREADS)

set corner    $::env(VIEWS_CORNER)
set design    $::env(DESIGN)
set model_lib $::env(VIEWS_MODEL_LIB)
set report    $::env(VIEWS_REPORT)
set tolerance $::env(VIEWS_TOLERANCE)

set failures {}

proc fail {message} {
  lappend ::failures $message
}

proc ns {seconds} {
  return [expr {$seconds * 1e9}]
}

# ----------------------------------------------------------------------------
# Liberty view
# ----------------------------------------------------------------------------
# The view is written by write_timing_model, one pin or bus member per
# group, so a reader of its line layout is enough. Each arc is keyed by
# port, related port, timing type, sense and table name.
proc read_model_arcs {path} {
  set arcs [dict create]
  if {[catch {open $path r} channel]} {
    fail "cannot read $path"
    return $arcs
  }
  set port ""
  set related ""
  set type ""
  set sense "-"
  set table ""
  set index {}
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^pin\("([^"]+)"\)} $line all name]} {
      set port $name
    } elseif {[regexp {^timing\(\)} $line]} {
      set related ""
      set type ""
      set sense "-"
    } elseif {[regexp {^related_pin : "([^"]+)"} $line all name]} {
      set related $name
    } elseif {[regexp {^timing_type : (\S+);} $line all name]} {
      set type $name
    } elseif {[regexp {^timing_sense : (\S+);} $line all name]} {
      set sense $name
    } elseif {[regexp {^(cell_rise|cell_fall|rise_constraint|fall_constraint)\(} $line all name]} {
      set table $name
      set index {}
    } elseif {[regexp {^(rise|fall)_transition\(} $line]} {
      set table ""
    } elseif {$table ne "" && [regexp {^index_1\("([^"]+)"\)} $line all text]} {
      set index [split [string map {" " ""} $text] ,]
    } elseif {$table ne "" && [regexp {^values\("([^"]+)"\)} $line all text]} {
      set values [split [string map {" " ""} $text] ,]
      if {$related eq ""} {
        set related $port
      }
      set key [list $port $related $type $sense $table]
      if {$type eq "" || [llength $values] == 0 || ([llength $index] > 0 && [llength $index] != [llength $values])} {
        fail "cannot read the table $key of $path"
      }
      dict set arcs $key [list $index $values]
      set table ""
    }
  }
  close $channel
  if {[dict size $arcs] == 0} {
    fail "no timing arc read from $path"
  }
  return $arcs
}

# A table along the load axis, linear between its points and beyond its ends.
proc table_value {table load} {
  lassign $table index values
  if {[llength $index] == 0} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 2}]
  set segment 0
  while {$segment < $last && $load > [lindex $index [expr {$segment + 1}]]} {
    incr segment
  }
  set x0 [lindex $index $segment]
  set x1 [lindex $index [expr {$segment + 1}]]
  set y0 [lindex $values $segment]
  set y1 [lindex $values [expr {$segment + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

set model_arcs [read_model_arcs $model_lib]

# ----------------------------------------------------------------------------
# flat chip at one corner
# ----------------------------------------------------------------------------
define_corners $corner
foreach lib $::env(VIEWS_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design $design
read_spef -corner $corner $::env(VIEWS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# write_timing_model sets port delays, port loads, derates and clock
# insertion aside before it times the ports, and keeps the driving cells.
# The flat run does the same: derates go, every input gets an unclocked
# delay of zero, and the loads stay, since each output arc is read off its
# table at the port's own load.
unset_timing_derate
foreach clock [all_clocks] {
  unset_input_delay -clock $clock [all_inputs]
}

# An unclocked input is otherwise left unconstrained, unless an exception
# bounds it, so its arrivals take the input port clock, as they do in the
# model writer.
sta::set_use_default_arrival_clock 1

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    dict set clock_ports [get_name $clock] [get_full_name $source]
  }
}

proc edge_time {clock rise_fall} {
  set waveform [$clock waveform]
  return [ns [lindex $waveform [expr {$rise_fall eq "rise" ? 0 : 1}]]]
}

proc edge_type {rise_fall} {
  return [expr {$rise_fall eq "rise" ? "rising_edge" : "falling_edge"}]
}

# The port's net keeps the port's name in the netlist that the flow writes.
proc port_load {port} {
  set net [get_nets -quiet [get_full_name $port]]
  if {$net eq ""} {
    fail "[get_full_name $port]: no net of that name for its load"
    return 0.0
  }
  return [expr {[$net capacitance [sta::cmd_scene] max] * 1e12}]
}

set flat_arcs [dict create]

proc keep_larger {key value} {
  if {![dict exists $::flat_arcs $key] || $value > [dict get $::flat_arcs $key]} {
    dict set ::flat_arcs $key $value
  }
}

# ----------------------------------------------------------------------------
# clock insertion
# ----------------------------------------------------------------------------
# Clock tree arcs: the earliest and latest arrival of each edge at the
# clock's sinks, positive unate from the same edge, negative unate from the
# opposite one.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [dict get $clock_ports $name]
  if {[$clock is_generated] || [get_ports -quiet $port] eq "" || [get_property [get_ports $port] direction] ne "input"} {
    continue
  }
  sta::redirect_string_begin
  report_clock_latency -clock $clock -digits 6
  set text [sta::redirect_string_end]
  set from ""
  foreach line [split $text "\n"] {
    if {[regexp {^(rise|fall) -> (rise|fall)} $line all from to]} {
      set sense [expr {$from eq $to ? "positive_unate" : "negative_unate"}]
    } elseif {$from ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency} $line all early late]} {
      dict set flat_arcs [list $port $port min_clock_tree_path $sense cell_$to] $early
      dict set flat_arcs [list $port $port max_clock_tree_path $sense cell_$to] $late
      set from ""
    }
  }
}

# ----------------------------------------------------------------------------
# inputs
# ----------------------------------------------------------------------------
# Setup: data arrival at each register less its clock's arrival, plus the
# library setup, the latest over the registers. Hold: clock arrival less
# the earliest data arrival, plus the library hold. Both are the margins
# that the port's required times leave against a clock edge at the pin.
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in [dict values $clock_ports]} {
    continue
  }
  set_input_delay 0 $port
  foreach rise_fall {rise fall} {
    foreach {min_max role} {max setup min hold} {
      foreach end [find_timing_paths -${rise_fall}_from $port -path_delay $min_max \
                     -group_path_count 100000 -endpoint_path_count 1] {
        set edge [$end target_clk_edge]
        if {$edge eq "NULL"} {
          continue
        }
        set arrival [ns [$end data_arrival_time]]
        set clock_arrival [ns [$end target_clk_delay]]
        set check [ns [$end margin]]
        if {$min_max eq "max"} {
          set margin [expr {$arrival - $clock_arrival + $check}]
        } else {
          set margin [expr {$clock_arrival - $arrival + $check}]
        }
        set clock_port [dict get $clock_ports [get_name [$edge clock]]]
        set type ${role}_[expr {[$edge transition] eq "^" ? "rising" : "falling"}]
        keep_larger [list $name $clock_port $type - ${rise_fall}_constraint] $margin
      }
      foreach end [find_timing_paths -${rise_fall}_from $port -to [all_outputs] -path_delay max \
                     -unconstrained -group_path_count 1000 -endpoint_path_count 1] {
        set output [get_full_name [get_property $end endpoint]]
        set to [expr {[$end end_transition] eq "^" ? "rise" : "fall"}]
        keep_larger [list $output $name combinational - cell_$to] [ns [$end data_arrival_time]]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# outputs
# ----------------------------------------------------------------------------
# Clock to output: the latest arrival at the port from each edge of each
# launching clock, less the edge's time, at the port's load.
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {$name in [dict values $clock_ports]} {
    continue
  }
  foreach clock [all_clocks] {
    set clock_port [dict get $clock_ports [get_name $clock]]
    foreach edge {rise fall} {
      foreach to {rise fall} {
        foreach end [find_timing_paths -${edge}_from $clock -${to}_to $port -path_delay max \
                       -unconstrained -group_path_count 1 -endpoint_path_count 1] {
          set value [expr {[ns [$end data_arrival_time]] - [edge_time $clock $edge]}]
          keep_larger [list $name $clock_port [edge_type $edge] - cell_$to] $value
        }
      }
    }
  }
}

# A port that sources a forwarded clock carries the edges of its master
# clock, which the view relates to the master's clock port. The generated
# clock starts at the port, so the master is the clock that reaches the pad
# pin driving the port's net.
proc clock_at {vertex to} {
  set path [sta::vertex_worst_arrival_path_rf $vertex $to max]
  if {$path eq "NULL" || ![regexp {\s(\S+) ([\^v]) \(clock} [$path tag] all clock_name mark]} {
    return {}
  }
  return [list $clock_name [expr {$mark eq "^" ? "rise" : "fall"}] [ns [$path arrival]]]
}

foreach clock [all_clocks] {
  set port [get_ports -quiet [dict get $clock_ports [get_name $clock]]]
  if {$port eq "" || [get_property $port direction] ne "output"} {
    continue
  }
  set name [get_full_name $port]
  set vertex [lindex [sta::Pin_vertices [sta::get_port_pin $port]] 0]
  set driver [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction==output"]
  if {[llength $driver] != 1} {
    fail "$name: no single pad pin driving the port read"
    continue
  }
  set driver_vertex [lindex [sta::Pin_vertices $driver] 0]
  foreach to {rise fall} {
    set at_port [clock_at $vertex $to]
    set at_driver [clock_at $driver_vertex $to]
    if {$at_port eq "" || $at_driver eq ""} {
      fail "$name: no $to arrival of its clock read"
      continue
    }
    lassign $at_port clock_name edge arrival
    lassign $at_driver master master_edge
    if {$master_edge ne $edge || ![dict exists $clock_ports $master]} {
      fail "$name: $to arrival from $clock_name $edge, at its pad from $master $master_edge"
      continue
    }
    set value [expr {$arrival - [edge_time [get_clocks $clock_name] $edge]}]
    keep_larger [list $name [dict get $clock_ports $master] [edge_type $edge] - cell_$to] $value
  }
}

if {[dict size $flat_arcs] == 0} {
  fail "no port arc found in the flat chip"
}

# ----------------------------------------------------------------------------
# comparison
# ----------------------------------------------------------------------------
set channel [open $report w]
set header [format "%-18s %-14s %-22s %-15s %-16s %10s %10s %9s  %s" \
  port related type sense table liberty flat difference verdict]
puts $channel "Liberty view $model_lib against the flat chip, corner $corner, tolerance $tolerance ns"
puts $channel $header

set compared 0
set largest 0.0
set largest_key ""
set keys [lsort -unique [concat [dict keys $model_arcs] [dict keys $flat_arcs]]]
foreach key $keys {
  lassign $key port related type sense table
  set liberty_text "-"
  set flat_text "-"
  set difference_text "-"
  set load 0.0
  if {([string match *_edge $type] || $type eq "combinational") && [get_ports -quiet $port] ne ""} {
    set load [port_load [get_ports $port]]
  }
  if {![dict exists $flat_arcs $key]} {
    set verdict "FAIL no flat path"
    set liberty_text [format %.4f [table_value [dict get $model_arcs $key] $load]]
    fail "$key: in the view ($liberty_text ns), with no flat path"
  } elseif {![dict exists $model_arcs $key]} {
    set verdict "FAIL missing"
    set flat_text [format %.4f [dict get $flat_arcs $key]]
    fail "$key: missing from the view"
  } else {
    set flat [dict get $flat_arcs $key]
    set liberty [table_value [dict get $model_arcs $key] $load]
    set difference [expr {$liberty - $flat}]
    incr compared
    if {abs($difference) > abs($largest)} {
      set largest $difference
      set largest_key $key
    }
    set liberty_text [format %.4f $liberty]
    set flat_text [format %.4f $flat]
    set difference_text [format %+.4f $difference]
    if {abs($difference) > $tolerance} {
      set verdict FAIL
      fail "$key: view $liberty_text ns, flat $flat_text ns"
    } else {
      set verdict ok
    }
  }
  puts $channel [format "%-18s %-14s %-22s %-15s %-16s %10s %10s %9s  %s" \
    $port $related $type $sense $table $liberty_text $flat_text $difference_text $verdict]
}

set summary [format "views %s: %d arcs compared, largest difference %+.5f ns (%s), %d failures" \
  $corner $compared $largest $largest_key [llength $failures]]
puts $channel $summary
close $channel

foreach message $failures {
  puts "FAIL views $corner: $message"
}
puts $summary
if {[llength $failures] > 0} {
  exit 1
}
