# ============================================================================
# timing_model.tcl : Liberty view of the routed chip at one corner
# ============================================================================
source flow/lib/setup.tcl
source flow/parasitics.tcl

# Only the one corner is read: with two loaded, the fast view took the slow
# corner's clock to output.
set corner $::env(MODEL_CORNER)
define_corners $corner
foreach lib $::env(MODEL_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $build_dir/eco/final.odb
set_parasitics

set ::clock_tree_built 1
read_mode_sdc $::env(FLOW_SDC)
read_corner_spef $corner $build_dir/final/$design.spef

# ----------------------------------------------------------------------------
# forwarded clocks
# ----------------------------------------------------------------------------
# A generated clock defined on an output port stops its master clock at the
# port, so write_timing_model relates the port to itself. Without it the
# master's edges reach the port, and the view relates the port to the
# master's clock port, as an integrator times it.
foreach clock [all_clocks] {
  set sources [$clock sources]
  if {![$clock is_generated] || [llength $sources] != 1} {
    continue
  }
  set port [get_ports -quiet [get_full_name $sources]]
  if {$port ne "" && [get_property $port direction] eq "output"} {
    puts "timing model: generated clock [get_name $clock] on output [get_full_name $port] left out"
    delete_generated_clock $clock
  }
}

# ----------------------------------------------------------------------------
# output transitions with a path
# ----------------------------------------------------------------------------
# write_timing_model writes a rise and a fall table for every clock edge that
# reaches an output, also for a transition that no path from that edge has
# (on the forwarded clock, the fall after the rising edge and the rise after
# the falling one), with a meaningless value. Each such table is listed here
# and dropped from the written view below.
set unreached [dict create]
foreach clock [all_clocks] {
  set sources [$clock sources]
  if {[llength $sources] != 1 || [get_ports -quiet [get_full_name $sources]] eq ""} {
    continue
  }
  set related [get_full_name $sources]
  foreach output [all_outputs] {
    set name [get_full_name $output]
    foreach edge {rise fall} {
      set type [expr {$edge eq "rise" ? "rising_edge" : "falling_edge"}]
      set reached {}
      foreach to {rise fall} {
        if {[llength [find_timing_paths -${edge}_from $clock -${to}_to $output \
                        -unconstrained -path_delay max]] > 0} {
          lappend reached $to
        }
      }
      if {[llength $reached] == 1} {
        set missing [expr {$reached eq "rise" ? "fall" : "rise"}]
        dict set unreached [list $name $related $type] $missing
      }
    }
  }
}

# ----------------------------------------------------------------------------
# view
# ----------------------------------------------------------------------------
# The writer puts one pin or bus member a group, its related pin and timing
# type ahead of its tables, and each table over several lines.
proc drop_unreached_tables {written path unreached} {
  set input [open $written r]
  set output [open $path w]
  set pin ""
  set related ""
  set type ""
  set depth 0
  set dropped 0
  while {[gets $input line] >= 0} {
    if {$depth > 0} {
      incr depth [expr {[regexp -all "\{" $line] - [regexp -all "\}" $line]}]
      continue
    }
    set text [string trim $line]
    if {[regexp {^pin\("([^"]+)"\)} $text all name]} {
      set pin $name
    } elseif {[regexp {^timing\(\)} $text]} {
      set related ""
      set type ""
    } elseif {[regexp {^related_pin : "([^"]+)"} $text all name]} {
      set related $name
    } elseif {[regexp {^timing_type : (\S+);} $text all name]} {
      set type $name
    } elseif {[regexp {^(?:cell_(rise|fall)|(rise|fall)_transition)\(.*\{$} $text all cell slew]
              && [dict exists $unreached [list $pin $related $type]]
              && [dict get $unreached [list $pin $related $type]] eq "$cell$slew"} {
      set depth 1
      incr dropped
      continue
    }
    puts $output $line
  }
  close $input
  close $output
  return $dropped
}

# The writer orders a pin's timing groups by clock object, which changed
# from run to run (link_rst_n's core_clk and link_clk groups swapped places
# between two builds of one commit), so each pin's groups are written
# sorted by related pin and timing type.
proc sort_timing_groups {written path} {
  set input  [open $written r]
  set output [open $path w]
  set groups {}
  set group  {}
  set depth  0
  while {[gets $input line] >= 0} {
    if {$depth > 0} {
      lappend group $line
      incr depth [expr {[regexp -all "\{" $line] - [regexp -all "\}" $line]}]
      if {$depth == 0} {
        set key {}
        foreach text $group {
          if {[regexp {^\s*(related_pin|timing_type) : (.*)$} $text all name value]} {
            lappend key $value
          }
        }
        lappend groups [list $key [join $group "\n"]]
      }
      continue
    }
    if {[regexp {^\s*timing\(\)\s*\{\s*$} $line]} {
      set group [list $line]
      set depth 1
      continue
    }
    foreach entry [lsort -index 0 $groups] {
      puts $output [lindex $entry 1]
    }
    set groups {}
    puts $output $line
  }
  close $input
  close $output
}

set written $::env(MODEL_LIB).written
write_timing_model -library_name ${design}_$corner -cell_name $design $written
sort_timing_groups $written $written.sorted
file delete $written
set dropped [drop_unreached_tables $written.sorted $::env(MODEL_LIB) $unreached]
file delete $written.sorted
puts "timing model: [dict size $unreached] output transitions with no path, $dropped tables dropped"
if {$dropped != 2 * [dict size $unreached]} {
  utl::error FLW 21 "timing model: $dropped tables dropped for [dict size $unreached] output transitions"
}
