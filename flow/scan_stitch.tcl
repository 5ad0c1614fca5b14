# ============================================================================
# scan_stitch.tcl : scan flops stitched into sixteen chains
# ============================================================================
# Sourced by place.tcl on the globally placed database, ahead of repair and
# detailed placement, which buffer and legalize the cells added here. Their
# supply pins join the grid at that stage's global_connect.
source flow/lib/netlist.tcl
set block [ord::get_db_block]
set db    [ord::get_db]

set scan_chain_count     16
set scan_lockup_master   [$db findMaster sg13g2_dllrq_1]
set scan_tie_master      [$db findMaster sg13g2_tiehi]
set scan_buffer_master   [$db findMaster sg13g2_buf_1]
set scan_mux_master      [$db findMaster sg13g2_mux2_1]
set scan_column_least_um 10.0
set scan_column_most_um  200.0
set scan_edge_margin_um  3.0

# ----------------------------------------------------------------------------
# pads
# ----------------------------------------------------------------------------
# The core-side pin of the pad on a port: p2c of an input pad, c2p of an
# output pad.
proc scan_pad_pin {port_name} {
  set port [[ord::get_db_block] findBTerm $port_name]
  if {$port eq "NULL"} {
    return ""
  }
  foreach pad_iterm [[$port getNet] getITerms] {
    set pad [$pad_iterm getInst]
    if {![string match PAD* [[$pad getMaster] getType]]} {
      continue
    }
    foreach iterm [$pad getITerms] {
      if {$iterm ne $pad_iterm && [[$iterm getMTerm] getSigType] eq "SIGNAL" &&
          [[$iterm getMTerm] getIoType] in {INPUT OUTPUT} && [$iterm getNet] ne "NULL"} {
        return $iterm
      }
    }
  }
  return ""
}

set scan_enable_pin [scan_pad_pin scan_enable]
if {$scan_enable_pin eq ""} {
  utl::error FLW 68 "no pad found on the scan_enable port"
}
set scan_enable_net [$scan_enable_pin getNet]

set scan_in_pins  {}
set scan_out_pins {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set in_pin  [scan_pad_pin "pixel\[$chain\]"]
  set out_pin [scan_pad_pin "readout_data\[$chain\]"]
  if {$in_pin eq "" || $out_pin eq ""} {
    utl::error FLW 68 "chain $chain has no pad on pixel\[$chain\] or readout_data\[$chain\]"
  }
  lappend scan_in_pins  $in_pin
  lappend scan_out_pins $out_pin
}

# ----------------------------------------------------------------------------
# scan flops and their clock sources
# ----------------------------------------------------------------------------
# A clock source is followed up through buffers and clock gates, which the
# tree balances, and stops at any other cell: the core_clk pad, or the link
# domain's test clock mux. Flops of one source share a tree, and a chain
# that passes between sources needs a lockup latch.
proc scan_clock_source {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      utl::error FLW 68 "clock inverted at [$inst getName]; the chains take rising-edge flops only"
    } elseif {[string match PAD* [[$inst getMaster] getType]]} {
      return [[[$inst findITerm pad] getNet] getName]
    } else {
      return [$inst getName]
    }
  }
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Synchronizer stages are excluded by SCAN_EXCLUDE, and none may end up on a
# chain, since a chain ending on a first stage fails the crossing check.
set scan_flops {}
set domain_flops [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {(^|\.)u_\w*sync\.(u_first|first|q)(\$|\[|$)} [string map {\\ ""} $name]]} {
    utl::error FLW 69 "synchronizer flop $name is a scan flop"
  }
  if {[[$inst findITerm SCE] getNet] ne $scan_enable_net || [[$inst findITerm SCD] getNet] ne $scan_enable_net} {
    utl::error FLW 69 "scan flop $name is not tied to the scan_enable net as scan.tcl leaves it"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set domain    [scan_clock_source $clock_net]
  lassign [scan_center $inst] x y
  set scan_flop($name) [list $inst $x $y $domain $clock_net]
  lappend scan_flops $name
  dict lappend domain_flops $domain $name
}
set flop_total [llength $scan_flops]
if {$flop_total < $scan_chain_count} {
  utl::error FLW 67 "$flop_total scan flops for $scan_chain_count chains"
}

# ----------------------------------------------------------------------------
# chain contents
# ----------------------------------------------------------------------------
# Chain i runs from pixel[i] on the west and south edges to readout_data[i]
# on the east edge, so the flops are cut by height into sixteen bands of
# equal count, chain 0 at the south, and each band is swept west to east in
# columns taken alternately up and down (a serpentine), whose width weighs
# the runs along each column against the steps between neighbours. Smaller clock domains are placed
# first, each whole into the chains whose bands hold its middle, and the
# main domain fills the rest by height, so only those chains change domain.
set chain_length {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend chain_length [expr {$flop_total / $scan_chain_count + ($chain < $flop_total % $scan_chain_count)}]
}

proc scan_chain_of_rank {rank} {
  set first 0
  for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    incr first [lindex $::chain_length $chain]
    if {$rank < $first} {
      return $chain
    }
  }
  return [expr {$::scan_chain_count - 1}]
}

proc scan_by_height {names} {
  set keyed {}
  foreach name $names {
    lassign $::scan_flop($name) inst x y
    lappend keyed [list $name $y $x]
  }
  set sorted {}
  foreach item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend sorted [lindex $item 0]
  }
  return $sorted
}

set all_by_height [scan_by_height $scan_flops]
set rank_of [dict create]
set rank 0
foreach name $all_by_height {
  dict set rank_of $name $rank
  incr rank
}

set domains_by_size {}
dict for {domain names} $domain_flops {
  lappend domains_by_size [list $domain [llength $names]]
}
set domains_by_size [lsort -integer -decreasing -index 1 $domains_by_size]
set main_domain [lindex $domains_by_size 0 0]

set free_slots $chain_length
set chain_groups [dict create]
foreach entry [lrange $domains_by_size 1 end] {
  set domain [lindex $entry 0]
  set names  [scan_by_height [dict get $domain_flops $domain]]
  set middle [lindex $names [expr {[llength $names] / 2}]]
  set chain  [scan_chain_of_rank [dict get $rank_of $middle]]
  while {[llength $names] > 0} {
    set step 0
    while {[lindex $free_slots $chain] == 0} {
      incr step
      set chain [expr {($chain + ($step % 2 ? $step : -$step) + $scan_chain_count) % $scan_chain_count}]
    }
    set room [lindex $free_slots $chain]
    set take [expr {min($room, [llength $names])}]
    dict lappend chain_groups $chain [list $domain [lrange $names 0 $take-1]]
    set names [lrange $names $take end]
    lset free_slots $chain [expr {$room - $take}]
  }
}

set names [scan_by_height [dict get $domain_flops $main_domain]]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set take [lindex $free_slots $chain]
  set group [list [list $main_domain [lrange $names 0 $take-1]]]
  if {[dict exists $chain_groups $chain]} {
    set group [concat $group [dict get $chain_groups $chain]]
  }
  dict set chain_groups $chain $group
  set names [lrange $names $take end]
}

proc scan_serpentine {names} {
  set xs {}
  set ys {}
  foreach name $names {
    lassign $::scan_flop($name) inst x y
    lappend xs $x
    lappend ys $y
  }
  set x0     [tcl::mathfunc::min {*}$xs]
  set width  [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x0)}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set column [expr {sqrt(3.0 * $width * $height / [llength $names])}]
  set column [expr {min(max($column, [ord::microns_to_dbu $::scan_column_least_um]),
                        [ord::microns_to_dbu $::scan_column_most_um])}]
  set columns [dict create]
  foreach name $names x $xs y $ys {
    dict lappend columns [expr {int(($x - $x0) / $column)}] [list $name $y]
  }
  set ordered {}
  set upward  1
  foreach index [lsort -integer [dict keys $columns]] {
    set members [lsort -integer -index 1 [dict get $columns $index]]
    if {!$upward} {
      set members [lreverse $members]
    }
    foreach member $members {
      lappend ordered [lindex $member 0]
    }
    set upward [expr {!$upward}]
  }
  return $ordered
}

# ----------------------------------------------------------------------------
# placement of added cells
# ----------------------------------------------------------------------------
# A new cell goes at a point pulled into the core and out of macros and hard
# blockages (the keep-out), so that legalizing moves it only a few sites.
set core_box  [$block getCoreArea]
set obstacles {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc scan_free_point {x y} {
  set margin [ord::microns_to_dbu $::scan_edge_margin_um]
  for {set pass 0} {$pass < 4} {incr pass} {
    set x [expr {min(max($x, [$::core_box xMin] + $margin), [$::core_box xMax] - $margin)}]
    set y [expr {min(max($y, [$::core_box yMin] + $margin), [$::core_box yMax] - $margin)}]
    set moved 0
    foreach box $::obstacles {
      lassign $box x0 y0 x1 y1
      if {$x <= $x0 - $margin || $x >= $x1 + $margin || $y <= $y0 - $margin || $y >= $y1 + $margin} {
        continue
      }
      set exits [list [list [expr {$x - $x0 + $margin}] [expr {$x0 - $margin}] $y] \
                      [list [expr {$x1 + $margin - $x}] [expr {$x1 + $margin}] $y] \
                      [list [expr {$y - $y0 + $margin}] $x [expr {$y0 - $margin}]] \
                      [list [expr {$y1 + $margin - $y}] $x [expr {$y1 + $margin}]]]
      lassign [lindex [lsort -integer -index 0 $exits] 0] distance x y
      set moved 1
    }
    if {!$moved} {
      break
    }
  }
  return [list $x $y]
}

proc scan_add_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  lassign [scan_free_point $x $y] x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  incr ::scan_added
  return $inst
}

proc scan_pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [scan_center [$iterm getInst]]
  }
  return [list $x $y]
}

proc scan_new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc scan_reconnect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc scan_distance {first second} {
  lassign $first x0 y0
  lassign $second x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# ----------------------------------------------------------------------------
# stitching
# ----------------------------------------------------------------------------
# The scan input takes a small buffer beside the pixel pad, so the hit net,
# which hit_balance.tcl matches against the converters, sees one small load
# more. The scan output passes a mux ahead of the readout pad that the
# scan_enable net selects, so with scan_enable low the netlist is the
# functional one.
set scan_added    0
set lockup_total  0
set wire_total    0
set chain_records {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set order {}
  foreach group [dict get $chain_groups $chain] {
    lassign $group domain names
    if {[llength $names] > 0} {
      set order [concat $order [scan_serpentine $names]]
    }
  }

  set in_pin [lindex $scan_in_pins $chain]
  lassign [scan_pin_point $in_pin] x y
  set buffer [scan_add_cell $scan_buffer_master scan_in_buffer_$chain $x $y]
  [$buffer findITerm A] connect [$in_pin getNet]
  set data_net [scan_new_net scan_in_$chain]
  [$buffer findITerm X] connect $data_net
  set previous_point [scan_center $buffer]

  # A lockup latch is transparent while its GATE_N is low, so clocked from
  # the launching flop's own clock net it passes the shifted bit half a
  # cycle after that flop's edge, ahead of a later tree's edge.
  set previous ""
  set members  {}
  set lockups  0
  set wire     0
  foreach name $order {
    lassign $scan_flop($name) inst x y domain clock_net
    if {$previous ne "" && $domain ne [lindex $scan_flop($previous) 3]} {
      incr lockups
      lassign $previous_point px py
      set latch_name scan_lockup_${chain}_$lockups
      set latch [scan_add_cell $scan_lockup_master $latch_name $px $py]
      set tie   [scan_add_cell $scan_tie_master ${latch_name}_tie $px $py]
      set tie_net [scan_new_net ${latch_name}_reset]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $data_net
      [$latch findITerm GATE_N] connect [lindex $scan_flop($previous) 4]
      set data_net [scan_new_net ${latch_name}_q]
      [$latch findITerm Q] connect $data_net
      lappend members [list latch $latch_name [lindex $scan_flop($previous) 3]]
    }
    scan_reconnect [$inst findITerm SCD] $data_net
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [scan_new_net scan_data_${chain}_[llength $members]]
    }
    set data_net [$output getNet]
    lappend members [list flop [$inst getName] $domain]
    incr wire [scan_distance $previous_point [list $x $y]]
    set previous_point [list $x $y]
    set previous $name
  }

  set out_pin [lindex $scan_out_pins $chain]
  lassign [scan_pin_point $out_pin] x y
  set mux [scan_add_cell $scan_mux_master scan_out_mux_$chain $x $y]
  set functional_net [$out_pin getNet]
  $out_pin disconnect
  [$mux findITerm A0] connect $functional_net
  [$mux findITerm A1] connect $data_net
  [$mux findITerm S] connect $scan_enable_net
  set out_net [scan_new_net scan_out_$chain]
  [$mux findITerm X] connect $out_net
  $out_pin connect $out_net
  incr wire [scan_distance $previous_point [scan_center $mux]]

  incr lockup_total $lockups
  incr wire_total $wire
  lappend chain_records [list $chain [llength $order] $lockups [ord::dbu_to_microns $wire] $members]
}

# ----------------------------------------------------------------------------
# structure check
# ----------------------------------------------------------------------------
# Each chain is traced again from its scan input through the scan data
# pins, and must reach its own output mux after exactly its length, so that
# every scan flop lies on one chain.
set visited [dict create]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set net    [$block findNet scan_in_$chain]
  set length 0
  set ended  0
  while {!$ended} {
    set next {}
    foreach iterm [$net getITerms] {
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {($pin eq "SCD" && [string match sg13g2_sdf* $master]) ||
          ($pin eq "D" && [string match scan_lockup_* [$inst getName]]) ||
          ($pin eq "A1" && [string match scan_out_mux_* [$inst getName]])} {
        lappend next $iterm
      }
    }
    if {[llength $next] != 1} {
      utl::error FLW 67 "chain $chain splits or stops after $length flops at net [$net getName]"
    }
    set inst [[lindex $next 0] getInst]
    set name [$inst getName]
    if {[string match scan_out_mux_* $name]} {
      if {$name ne "scan_out_mux_$chain"} {
        utl::error FLW 67 "chain $chain ends at $name"
      }
      set ended 1
      continue
    }
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      if {[dict exists $visited $name]} {
        utl::error FLW 67 "scan flop $name lies on two chains"
      }
      dict set visited $name $chain
      incr length
    }
    set net [[$inst findITerm Q] getNet]
  }
  if {$length != [lindex $chain_length $chain]} {
    utl::error FLW 67 "chain $chain holds $length flops, planned [lindex $chain_length $chain]"
  }
}
foreach name $scan_flops {
  if {![dict exists $visited $name]} {
    utl::error FLW 67 "scan flop $name is on no chain"
  }
}
if {[tcl::mathfunc::max {*}$chain_length] - [tcl::mathfunc::min {*}$chain_length] > 1} {
  utl::error FLW 67 "chain lengths $chain_length differ by more than one"
}

# ----------------------------------------------------------------------------
# chain report
# ----------------------------------------------------------------------------
if {[info exists ::env(SCAN_CHAIN_REPORT)]} {
  set report_path $::env(SCAN_CHAIN_REPORT)
} else {
  set report_path [stage_dir place]/scan_chains.txt
}
file mkdir [file dirname $report_path]
set channel [open $report_path w]
puts $channel "# scan_chains.txt : scan chains written by flow/scan_stitch.tcl"
puts $channel "# chain  length  scan_in  scan_out  lockups  wire_um, then the chain from scan input to output"
foreach record $chain_records {
  lassign $record chain length lockups wire members
  puts $channel [format "chain %d length %d scan_in pixel\[%d\] scan_out readout_data\[%d\] lockups %d wire_um %.0f" \
    $chain $length $chain $chain $lockups $wire]
  set position 0
  foreach member $members {
    lassign $member kind name domain
    if {$kind eq "flop"} {
      incr position
      puts $channel [format "  %4d flop  %-70s %s" $position [string map {\\ ""} $name] $domain]
    } else {
      puts $channel [format "       latch %-70s %s" $name $domain]
    }
  }
}
close $channel

utl::info FLW 66 [format "scan: %d flops in %d chains of %d to %d, %d lockup latches, %d cells added, %.1f mm of chain, %s" \
  $flop_total $scan_chain_count [tcl::mathfunc::min {*}$chain_length] [tcl::mathfunc::max {*}$chain_length] \
  $lockup_total $scan_added [expr {[ord::dbu_to_microns $wire_total] / 1000.0}] $report_path]
