# ============================================================================
# hit_balance.tcl : pixel hit paths balanced against their synchronizers
# ============================================================================
# Sourced by place.tcl after timing repair, on a legal placement. Each pixel
# pad drives its synchronizer's first stage and a hit pin on each of two
# converters. The synchronizer must see an edge after both converters, and
# the two converters must see it at the same time.
source flow/lib/netlist.tcl
source flow/hit_paths.tcl

# The margins leave room for the clock tree's skew between a synchronizer
# and its converters, and for routed wires that differ from the estimate.
set hit_lead_margin 0.40
set hit_lead_most   [expr {8.695 / 2.0 - 1.0}]
set hit_match_most  0.05

# ----------------------------------------------------------------------------
# pixel nets
# ----------------------------------------------------------------------------
proc is_hit_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

# Loads below the pad output, looking through the buffers that placement
# repair put on the long wire.
proc pixel_loads {net} {
  set loads   {}
  set buffers {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match scan_in_buffer_* [$inst getName]]} {
        continue
      }
      if {[is_hit_buffer $inst]} {
        lappend buffers $inst
        lappend pending [[inst_output $inst] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $loads $buffers]
}

set block    [ord::get_db_block]
set pixels   {}
set repeated {}
foreach port [$block getBTerms] {
  if {![regexp {^pixel\[(\d+)\]$} [$port getName] all pixel]} {
    continue
  }
  set pad [pad_output [$port getNet]]
  lassign [pixel_loads [$pad getNet]] loads buffers
  set sync       ""
  set converters {}
  foreach iterm $loads {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq "sg13g2_dfrbpq_2"} {
      set sync $iterm
    } elseif {[$master getName] eq $::env(TDC_MASTER)} {
      lappend converters $iterm
    } else {
      utl::error FLW 70 "pixel $pixel drives [[$iterm getInst] getName], neither synchronizer nor converter"
    }
  }
  if {$sync eq "" || [llength $converters] != 2} {
    utl::error FLW 71 "pixel $pixel reaches [llength $converters] converters and [expr {$sync ne ""}] synchronizers"
  }
  foreach inst $buffers {
    lappend repeated [$inst getName]
  }
  dict set pixels $pixel [dict create pad $pad sync $sync converters $converters]
}
if {[dict size $pixels] != 36} {
  utl::error FLW 72 "found [dict size $pixels] pixel ports"
}
set pixels [lsort -integer -stride 2 $pixels]

# Repair buffers come off first, since each branch is rebuilt below. An empty
# list would remove every buffer in the design.
if {[llength $repeated] > 0} {
  remove_buffers {*}$repeated
}
utl::info FLW 73 "[llength $repeated] repair buffers removed from the pixel nets"

# ----------------------------------------------------------------------------
# converter split
# ----------------------------------------------------------------------------
# One buffer for each pixel, placed halfway between its two hit pins, drives
# both of them over wires of equal length. Pixels of groups 0 and 5, whose
# converters lie far apart, are then matched like the others.
set hit_split_cell sg13g2_buf_4
dict for {pixel pins} $pixels {
  lassign [dict get $pins converters] first second
  lassign [hit_pin_location $first] x0 y0
  lassign [hit_pin_location $second] x1 y1
  set middle [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  insert_buffer -buffer_cell $hit_split_cell -net [[[dict get $pins pad] getNet] getName] \
    -load_pins [list [hit_sta_pin $first] [hit_sta_pin $second]] -location $middle \
    -buffer_name pixel_hit_split_${pixel}_ -net_name pixel_hit_${pixel}_
}

# ----------------------------------------------------------------------------
# synchronizer delay
# ----------------------------------------------------------------------------
# Delay cells beside the synchronizer hold its edge back behind both
# converters. Every pixel starts with one long delay cell, and each round
# adds a long or a short one where the lead is still short at either corner,
# so that the lead stays near the margin and well inside half a cycle.
set long_delay_cell  sg13g2_dlygate4sd3_1
set short_delay_cell sg13g2_dlygate4sd1_1
set long_delay_step  0.20
set sync_delay_most  6

proc sync_delay {pixel pins cell} {
  set sync  [dict get $pins sync]
  set count [incr ::sync_delays($pixel)]
  insert_buffer -buffer_cell $cell -load_pins [list [hit_sta_pin $sync]] \
    -location [hit_pin_location $sync] \
    -buffer_name pixel_sync_delay_${pixel}_${count}_ -net_name pixel_sync_${pixel}_${count}_

  # A delay cell joins the synchronizer's fence, so that it is legalized
  # beside it.
  set group [[$sync getInst] getGroup]
  if {$group ne "NULL"} {
    $group addInst [[net_driver [$sync getNet]] getInst]
  }
}

# Lead of the synchronizer over the later converter, its lead over the
# earlier one, and the difference of the two converters, in ns at a corner.
proc hit_figures {pins scene} {
  set sync [hit_rise_arrival [dict get $pins sync] $scene]
  set hits {}
  foreach iterm [dict get $pins converters] {
    lappend hits [hit_rise_arrival $iterm $scene]
  }
  set latest   [tcl::mathfunc::max {*}$hits]
  set earliest [tcl::mathfunc::min {*}$hits]
  return [list [expr {$sync - $latest}] [expr {$sync - $earliest}] [expr {$latest - $earliest}]]
}

array set sync_delays {}
dict for {pixel pins} $pixels {
  sync_delay $pixel $pins $long_delay_cell
}

set corners {slow fast}
for {set round 1} {$round < $sync_delay_most} {incr round} {
  estimate_parasitics -placement
  set short 0
  dict for {pixel pins} $pixels {
    set deficit 0.0
    foreach corner $corners {
      lassign [hit_figures $pins $corner] lead
      set deficit [expr {max($deficit, $hit_lead_margin - $lead)}]
    }
    if {$deficit > 0.0} {
      sync_delay $pixel $pins [expr {$deficit > $long_delay_step ? $long_delay_cell : $short_delay_cell}]
      incr short
    }
  }
  utl::info FLW 75 "hit balance round $round: $short synchronizers delayed further"
  if {$short == 0} {
    break
  }
}

# ----------------------------------------------------------------------------
# report
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set channel [open [stage_dir place]/hit_balance.rpt w]
puts $channel "# hit_balance.rpt : pixel hit paths after balancing, placement estimate"
puts $channel [format "%-6s %-7s %7s %9s %9s %9s" pixel corner delays lead_ns early_ns match_ns]
set failures 0
dict for {pixel pins} $pixels {
  foreach corner $corners {
    lassign [hit_figures $pins $corner] lead early match
    puts $channel [format "%-6d %-7s %7d %9.3f %9.3f %9.3f" $pixel $corner $sync_delays($pixel) $lead $early $match]
    if {$lead < $hit_lead_margin || $early > $hit_lead_most || $match > $hit_match_most} {
      incr failures
    }
  }
}
set paths [sta::find_timing_paths -from [get_ports pixel*] -path_delay max -scenes [sta::find_scene slow]]
puts $channel [format "pixel input slack at slow, set_max_delay: %.3f ns" [expr {[[lindex $paths 0] slack] * 1e9}]]
close $channel
if {$failures > 0} {
  utl::error FLW 76 "$failures pixel corners miss the hit balance margins, see hit_balance.rpt"
}
