# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan rules
# ============================================================================
source flow/lib/reports.tcl
source flow/pad_table.tcl

# ----------------------------------------------------------------------------
# inputs
# ----------------------------------------------------------------------------
# Settings are read from the flow's file and the files it includes, then
# from each override file, whose values win.
proc read_settings {paths} {
  set settings {}
  foreach path $paths {
    set channel [open $path r]
    set text [string map {"\\\n" " "} [read $channel]]
    close $channel
    foreach line [split $text "\n"] {
      if {[regexp {^\s*include\s+(\S+)\s*$} $line all included]} {
        set settings [dict merge $settings [read_settings [list $included]]]
      } elseif {[regexp {^\s*([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$} $line all name value]} {
        dict set settings $name [regsub -all {\s+} $value " "]
      }
    }
  }
  return $settings
}

set settings [read_settings $::env(CHECK_SETTINGS)]
foreach name {KEEPOUT_SIZE SRAM_MASTER TDC_MASTER} {
  set ::env($name) [dict get $settings $name]
}
read_db $::env(CHECK_ODB)

set block    [ord::get_db_block]
set core     [$block getCoreArea]
set failures 0

proc verdict {check problems} {
  if {[llength $problems] == 0} {
    puts "PASS $check"
    return
  }
  foreach problem [lrange $problems 0 9] {
    puts "  $check: $problem"
  }
  puts "FAIL $check ([llength $problems] problems)"
  incr ::failures
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# ----------------------------------------------------------------------------
# utilization
# ----------------------------------------------------------------------------
set figures     [core_figures]
set utilization [dict get $figures utilization_pct]
set low         [dict get $settings MIN_UTILIZATION_PCT]
set high        [dict get $settings MAX_UTILIZATION_PCT]
set problems    {}
if {$utilization < $low || $utilization > $high} {
  lappend problems [format "%.1f%% of the core less the keep-out, outside %s to %s%%" $utilization $low $high]
}
puts [format "utilization %.1f%% (cells %d, cell area %.0f um2)" $utilization \
  [dict get $figures cells] [dict get $figures cell_area_um2]]
verdict utilization $problems

# ----------------------------------------------------------------------------
# keep-out
# ----------------------------------------------------------------------------
set keepout [ord::microns_to_dbu $::env(KEEPOUT_SIZE)]
set kx0 [expr {[$core xMax] - $keepout}]
set ky0 [expr {[$core yMax] - $keepout}]
set kx1 [$core xMax]
set ky1 [$core yMax]
set problems {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "NONE" && [overlaps [$inst getBBox] $kx0 $ky0 $kx1 $ky1]} {
    lappend problems "cell [$inst getName]"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box $kx0 $ky0 $kx1 $ky1]} {
        lappend problems "supply shape of [$net getName]"
      }
    }
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $kx0 $ky0 $kx1 $ky1]} {
    lappend problems "row [$row getName]"
  }
}
verdict keepout $problems

# ----------------------------------------------------------------------------
# pad sides
# ----------------------------------------------------------------------------
# Each pad must lie on its edge, outside the core, in the table's order.
set problems {}
foreach edge $edges {
  set last -1
  foreach {site name} $pad_table($edge) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend problems "$name missing"
      continue
    }
    set box [$inst getBBox]
    switch $edge {
      IO_WEST  {set side [expr {[$box xMax] <= [$core xMin]}]; set position [$box yMin]}
      IO_EAST  {set side [expr {[$box xMin] >= [$core xMax]}]; set position [$box yMin]}
      IO_SOUTH {set side [expr {[$box yMax] <= [$core yMin]}]; set position [$box xMin]}
      IO_NORTH {set side [expr {[$box yMin] >= [$core yMax]}]; set position [$box xMin]}
    }
    if {!$side} {
      lappend problems "$name not on edge $edge"
    } elseif {$position <= $last} {
      lappend problems "$name out of order at site $site of $edge"
    }
    set last $position
  }
}
verdict pads $problems

# ----------------------------------------------------------------------------
# macro orientation
# ----------------------------------------------------------------------------
set problems {}
set macros   0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    incr macros
    if {[$inst getOrient] ni {R0 MX}} {
      lappend problems "[$inst getName] in [$inst getOrient]"
    }
  }
}
if {$macros != 18} {
  lappend problems "$macros macros, 18 expected"
}
verdict orientation $problems

# ----------------------------------------------------------------------------
# routing layers
# ----------------------------------------------------------------------------
# Signals use Metal1 to TopMetal1 and the grid reaches TopMetal2, in the
# settings and in the database.
set tech     [ord::get_db_tech]
set problems {}
if {[dict get $settings MIN_ROUTING_LAYER] ni {Metal1 Metal2}} {
  lappend problems "MIN_ROUTING_LAYER is [dict get $settings MIN_ROUTING_LAYER]"
}
if {[dict get $settings MAX_ROUTING_LAYER] ne "TopMetal1"} {
  lappend problems "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER]"
}
if {[dict get $settings PDN_TOP_LAYER] ne "TopMetal2"} {
  lappend problems "PDN_TOP_LAYER is [dict get $settings PDN_TOP_LAYER]"
}
set top_signal [[$tech findLayer TopMetal1] getRoutingLevel]
set grid_top   0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING"} {
        set grid_top [expr {max($grid_top, [$layer getRoutingLevel])}]
      }
    }
  }
}

if {$grid_top != [[$tech findLayer TopMetal2] getRoutingLevel]} {
  lappend problems "grid tops out at routing level $grid_top"
}
verdict layers $problems

# ----------------------------------------------------------------------------
# routed wires
# ----------------------------------------------------------------------------
# Every signal wire and via of a routed database must lie on Metal1 to
# TopMetal1 and outside the keep-out. A placed database has no wires, and
# CHECK_ROUTED=1 makes that a failure.
set top_signal [[$tech findLayer TopMetal1] getRoutingLevel]
set problems   {}
set routed     0
set segments   0
set decoder    [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  set previous ""
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_signal} {
      lappend problems "[$net getName] on [$layer getName]"
    }
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                         $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set previous ""
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      if {$previous eq ""} {
        set previous [list $x $y]
      }
      lassign $previous px py
      incr segments
      if {min($x, $px) < $kx1 && max($x, $px) > $kx0 && min($y, $py) < $ky1 && max($y, $py) > $ky0} {
        lappend problems "[$net getName] wire in the keep-out at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
      }
      set previous [list $x $y]
    } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      if {$previous ne ""} {
        lassign $previous x y
        if {$x > $kx0 && $x < $kx1 && $y > $ky0 && $y < $ky1} {
          lappend problems "[$net getName] via in the keep-out at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
        }
      }
    }
  }
}
puts "routed signal nets $routed, $segments wire points"
if {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED) && $routed == 0} {
  lappend problems "no routed signal net"
}
verdict wires $problems

# ----------------------------------------------------------------------------
# synchronizers
# ----------------------------------------------------------------------------
# The synchronizer wrapper holds two registers, the kit flop u_first and q,
# and its instances are named u_*sync, so its flops are found by name. None
# may be a scan flop, every first stage must still be sg13g2_dfrbpq_2 (the
# cell the bench's late-resolving model replaces), and the check fails when
# it finds no synchronizer at all.
set problems     {}
set synchronizer 0
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {(^|\.)u_\w*sync\.(u_first|first|q)(\$|\[|$)} $name all lead stage]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_*df* $master]} {
    continue
  }
  incr synchronizer
  if {[string match sg13g2_sdf* $master]} {
    lappend problems "$name is $master"
  }
  if {$stage eq "u_first" && $master ne "sg13g2_dfrbpq_2"} {
    lappend problems "$name is $master, not the first-stage cell sg13g2_dfrbpq_2"
  }
}
if {$synchronizer == 0} {
  lappend problems "no synchronizer flop found"
}
puts "synchronizer flops $synchronizer"
verdict synchronizers $problems

# ----------------------------------------------------------------------------
# verdict
# ----------------------------------------------------------------------------
if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: every check passed"
