# ============================================================================
# hit_tree_balance.tcl : pixel hit paths balanced again on the built tree
# ============================================================================
# Sourced by cts.tcl once the clock tree stands, ahead of timing repair.
# hit_balance.tcl matched the hit paths at placement with ideal clocks. The
# tree then clocks the six converters behind their own gates, placed at the
# converters, and the pixel synchronizers on the free-running tree with its
# root stages, so on the chip of commit edf3dfd the converters of groups 0
# and 1 were clocked 0.17 ns after the other four at typical, and every
# synchronizer's clock came later than its converters'. hit_skew.tcl counts
# each hit arrival from its own cell's clock, and 29 of 36 pixels failed.
#
# Two steps, both judged at each loaded corner with the tree's estimate:
#   1. converter clocks: a converter clocked earlier than the latest one by
#      more than HIT_TREE_CLOCK_MATCH gets a buffer on its clock pin, one a
#      pass, so that the two converters of a pixel see its edge alike;
#   2. synchronizer lead: a pixel whose synchronizer leads its later
#      converter by less than HIT_TREE_LEAD_MARGIN, counted from each cell's
#      own clock, gets another delay cell ahead of the synchronizer.
source flow/lib/netlist.tcl
source flow/hit_paths.tcl

set hit_tree_corners      {slow fast}
set hit_tree_clock_match  $::env(HIT_TREE_CLOCK_MATCH)
set hit_tree_lead_margin  $::env(HIT_TREE_LEAD_MARGIN)
set hit_tree_clock_buffer $::env(HIT_TREE_CLOCK_BUFFER)
set hit_tree_long_delay   sg13g2_dlygate4sd3_1
set hit_tree_short_delay  sg13g2_dlygate4sd1_1
set hit_tree_long_step    0.20
set hit_tree_passes       6

# ----------------------------------------------------------------------------
# cells, found by the index in their generate block
# ----------------------------------------------------------------------------
set hit_converters {}
set hit_first_stages {}
foreach inst [[ord::get_db_block] getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq $::env(TDC_MASTER) && [regexp {g_tdc\\?\[(\d+)\\?\]\.u_tdc$} $name all index]} {
    dict set hit_converters $index $inst
  } elseif {[regexp {u_pixel_capture\.g_pixel\\?\[(\d+)\\?\]\.u_sync\.u_first$} $name all index]} {
    dict set hit_first_stages $index $inst
  }
}
if {[dict size $hit_converters] != 6 || [dict size $hit_first_stages] != 36} {
  utl::error FLW 110 "found [dict size $hit_converters] converters and [dict size $hit_first_stages] pixel synchronizers"
}

proc hit_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 111 "[$inst getName] has no pin $pin"
  }
  return $iterm
}

proc converter_clock_times {corner} {
  set times {}
  dict for {index inst} $::hit_converters {
    dict set times $index [hit_rise_arrival [hit_iterm $inst clk] $corner]
  }
  return $times
}

# A pixel's figures at one corner, as hit_skew.tcl reads them: the
# synchronizer's lead over the later converter and the two converters'
# difference, each arrival counted from its own cell's clock.
proc pixel_hit_figures {pixel corner clock_times} {
  set group [expr {$pixel / 6}]
  set index [expr {$pixel % 6}]
  set other [expr {($group + 5) % 6}]
  set sync  [dict get $::hit_first_stages $pixel]
  set sync_time [expr {[hit_rise_arrival [hit_iterm $sync D] $corner] - [hit_rise_arrival [hit_iterm $sync CLK] $corner]}]
  set own_time [expr {[hit_rise_arrival [hit_iterm [dict get $::hit_converters $group] "hit\[$index\]"] $corner] -
                      [dict get $clock_times $group]}]
  set other_time [expr {[hit_rise_arrival [hit_iterm [dict get $::hit_converters $other] "hit\[[expr {$index + 6}]\]"] $corner] -
                        [dict get $clock_times $other]}]
  set latest [expr {max($own_time, $other_time)}]
  return [list [expr {$sync_time - $latest}] [expr {abs($own_time - $other_time)}]]
}

# ----------------------------------------------------------------------------
# 1. converter clocks
# ----------------------------------------------------------------------------
set converter_buffers 0
for {set pass 0} {$pass < $hit_tree_passes} {incr pass} {
  estimate_parasitics -placement
  set early {}
  foreach corner $hit_tree_corners {
    set times  [converter_clock_times $corner]
    set latest [tcl::mathfunc::max {*}[dict values $times]]
    dict for {index time} $times {
      # The first corner, slow, decides; the fast corner's differences are
      # about half as large and follow it.
      if {$corner eq [lindex $hit_tree_corners 0] && $latest - $time > $hit_tree_clock_match} {
        lappend early $index
      }
    }
  }
  if {[llength $early] == 0} {
    break
  }
  foreach index $early {
    set clock_iterm [hit_iterm [dict get $hit_converters $index] clk]
    set name converter_clock_delay_${index}_[incr converter_buffers]
    insert_buffer -buffer_cell $hit_tree_clock_buffer -net [[$clock_iterm getNet] getName] \
      -load_pins [list [hit_sta_pin $clock_iterm]] -location [hit_pin_location $clock_iterm] \
      -buffer_name $name -net_name ${name}_net
  }
}
utl::info FLW 113 "$converter_buffers buffers on converter clock pins"

# ----------------------------------------------------------------------------
# 2. synchronizer lead
# ----------------------------------------------------------------------------
set lead_delays 0
for {set pass 0} {$pass < $hit_tree_passes} {incr pass} {
  estimate_parasitics -placement
  set clock_times {}
  foreach corner $hit_tree_corners {
    dict set clock_times $corner [converter_clock_times $corner]
  }
  set short 0
  for {set pixel 0} {$pixel < 36} {incr pixel} {
    set deficit 0.0
    foreach corner $hit_tree_corners {
      lassign [pixel_hit_figures $pixel $corner [dict get $clock_times $corner]] lead
      set deficit [expr {max($deficit, $hit_tree_lead_margin - $lead)}]
    }
    if {$deficit <= 0.0} {
      continue
    }
    set sync [hit_iterm [dict get $hit_first_stages $pixel] D]
    set cell [expr {$deficit > $hit_tree_long_step ? $hit_tree_long_delay : $hit_tree_short_delay}]
    set name pixel_sync_tree_delay_${pixel}_[incr lead_delays]
    insert_buffer -buffer_cell $cell -load_pins [list [hit_sta_pin $sync]] -location [hit_pin_location $sync] \
      -buffer_name $name -net_name ${name}_net
    incr short
  }
  utl::info FLW 114 "hit lead pass [expr {$pass + 1}]: $short synchronizers delayed further"
  if {$short == 0} {
    break
  }
}

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# report
# ----------------------------------------------------------------------------
# The figures are the tree's estimate; hit_skew.tcl judges the routed chip.
set channel [open [stage_dir cts]/hit_tree_balance.rpt w]
puts $channel "# hit_tree_balance.rpt : pixel hit paths on the built tree, placement estimate"
puts $channel "# $converter_buffers converter clock buffers, $lead_delays synchronizer delay cells"
foreach corner $hit_tree_corners {
  set times [converter_clock_times $corner]
  puts $channel [format "converter clocks %-5s %s" $corner \
    [join [lmap {index time} $times {format "%d:%.3f" $index $time}] " "]]
}
puts $channel [format "%-6s %-6s %9s %9s" pixel corner lead_ns match_ns]
set short 0
foreach corner $hit_tree_corners {
  set times [converter_clock_times $corner]
  for {set pixel 0} {$pixel < 36} {incr pixel} {
    lassign [pixel_hit_figures $pixel $corner $times] lead match
    puts $channel [format "%-6d %-6s %9.3f %9.3f" $pixel $corner $lead $match]
    if {$lead < $hit_tree_lead_margin / 2.0} {
      incr short
    }
  }
}
puts $channel "pixel corners under half the lead margin: $short"
close $channel
if {$short > 0} {
  utl::warn FLW 115 "$short pixel corners lead their converters by less than half of HIT_TREE_LEAD_MARGIN, see hit_tree_balance.rpt"
}
