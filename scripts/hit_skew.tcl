# ============================================================================
# hit_skew.tcl : pixel hit paths against their synchronizers
# ============================================================================
# Run by make hit-skew, once for each corner, on a placed or routed database.
set_thread_count $::env(THREADS)

set corner   $::env(SKEW_CORNER)
set database $::env(SKEW_ODB)
set report   $::env(SKEW_REPORT)
set period   8.695

# ----------------------------------------------------------------------------
# limits
# ----------------------------------------------------------------------------
# Each converter must see a pixel edge no later than the synchronizer does,
# and less than half a cycle earlier, or the age check drops the event. The
# two converters of one pixel must match within one fine-code step at the
# typical corner.
set lead_limit_ns  [expr {$period / 2.0}]
set match_limit_ns 0.136

# ----------------------------------------------------------------------------
# design, one corner
# ----------------------------------------------------------------------------
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) $::env(IO_LEF) $::env(BONDPAD_LEF) $::env(SRAM_LEF) $::env(TDC_LEF)] {
  read_lef $lef
}
define_corners $corner
switch $corner {
  slow    { set libraries $::env(SLOW_LIB_FILES) }
  fast    { set libraries $::env(FAST_LIB_FILES) }
  typical { set libraries $::env(TYP_LIB_FILES) }
}
foreach lib $libraries {
  read_liberty $lib
}
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl

# A routed database carries its wires, a placed one only positions.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# Extraction alone does not annotate the timer, so the parasitics go through
# a SPEF file.
if {$routed} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file rootname $report].spef
  write_spef $spef
  read_spef $spef
  set ::clock_tree_built 1
} else {
  estimate_parasitics -placement
}
read_sdc $::env(FUNC_SDC)

# Pixel ports take a reference clock of their own only to give arrivals.
create_clock -name hit_reference -period $period
set_input_delay 0.0 -clock hit_reference [get_ports pixel*]

# Arrivals are read as pin properties, which need the timing graph built.
sta::find_timing_paths -path_delay max

# ----------------------------------------------------------------------------
# arrivals
# ----------------------------------------------------------------------------
# On a routed database a data arrival counts against the clock arrival at
# the same cell, so the clock tree's skew between synchronizer and converter
# is included. Before the tree the clocks are ideal and arrive at 0.
# Cells are found by the index in their generate block, read from the plain
# name, since brackets in a name are pattern characters to the timer.
proc index_cells {ref_name expression} {
  set cells {}
  foreach cell [get_cells -hierarchical -filter "ref_name == $ref_name"] {
    if {[regexp $expression [get_full_name $cell] all index]} {
      dict set cells $index $cell
    }
  }
  return $cells
}

proc cell_pin {cell pin} {
  foreach candidate [get_pins -of_objects $cell] {
    if {[get_property $candidate lib_pin_name] eq $pin} {
      return $candidate
    }
  }
  error "no pin $pin on [get_full_name $cell]"
}

set converters [index_cells erding_tdc {g_tdc\\?\[(\d+)\\?\]\.u_tdc$}]
set first_stages [index_cells sg13g2_dfrbpq_2 {u_pixel_capture\.g_pixel\\?\[(\d+)\\?\]\.u_sync\.u_first$}]
if {[dict size $converters] != 6 || [dict size $first_stages] != 36} {
  error "found [dict size $converters] converters and [dict size $first_stages] pixel synchronizers"
}

proc clock_arrival {pin} {
  if {!$::routed} {
    return 0.0
  }
  return [arrival $pin]
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    error "no arrival at [get_full_name $pin]"
  }
  return $value
}

set tdc_clock {}
foreach converter {0 1 2 3 4 5} {
  dict set tdc_clock $converter [clock_arrival [cell_pin [dict get $converters $converter] clk]]
}

set channel  [open $report w]
set failures 0
puts $channel [format "# hit-path skew, corner %s, %s" $corner [expr {$routed ? "extracted" : "placement estimate"}]]
puts $channel [format "%-6s %9s %9s %9s %9s %9s %s" pixel sync_ns own_ns other_ns lead_ns match_ns verdict]

for {set pixel 0} {$pixel < 36} {incr pixel} {
  set group [expr {$pixel / 6}]
  set index [expr {$pixel % 6}]
  set other [expr {($group + 5) % 6}]

  set sync_d    [cell_pin [dict get $first_stages $pixel] D]
  set sync_clk  [cell_pin [dict get $first_stages $pixel] CLK]
  set own_hit   [cell_pin [dict get $converters $group] "hit\[$index\]"]
  set other_hit [cell_pin [dict get $converters $other] "hit\[[expr {$index + 6}]\]"]

  set sync_time  [expr {[arrival $sync_d] - [clock_arrival $sync_clk]}]
  set own_time   [expr {[arrival $own_hit] - [dict get $tdc_clock $group]}]
  set other_time [expr {[arrival $other_hit] - [dict get $tdc_clock $other]}]

  set latest   [expr {max($own_time, $other_time)}]
  set earliest [expr {min($own_time, $other_time)}]
  set lead     [expr {$sync_time - $latest}]
  set match    [expr {$latest - $earliest}]

  set problems {}
  if {$latest > $sync_time} {
    lappend problems "converter later than synchronizer"
  }
  if {$sync_time - $earliest >= $lead_limit_ns} {
    lappend problems "converter more than half a cycle early"
  }
  if {$corner eq "typical" && $match > $match_limit_ns} {
    lappend problems "converters differ by more than 136 ps"
  }
  set verdict [expr {[llength $problems] == 0 ? "ok" : [join $problems ", "]}]
  if {[llength $problems] > 0} {
    incr failures
  }
  puts $channel [format "%-6d %9.3f %9.3f %9.3f %9.3f %9.3f %s" $pixel $sync_time $own_time $other_time $lead $match $verdict]
}

puts $channel "failures $failures"
close $channel
puts "hit-path skew at $corner: $failures of 36 pixels fail, see $report"
if {$failures > 0} {
  exit 1
}
