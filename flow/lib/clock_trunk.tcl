# ============================================================================
# clock_trunk.tcl : root gates, trunk buffers and tree roots
# ============================================================================
source flow/lib/netlist.tcl

# ----------------------------------------------------------------------------
# clock network walk
# ----------------------------------------------------------------------------
proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin ne "" && ([get_property $pin is_clock] || [is_buffer_inst $inst])} {
        return $iterm
      }
    }
  }
  return ""
}

proc input_net {inst} {
  set iterm [input_iterm $inst]
  return [expr {$iterm eq "" ? "" : [$iterm getNet]}]
}

proc lib_cell_of {inst} {
  return [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
}

proc is_buffer_inst {inst} {
  set cell [lib_cell_of $inst]
  return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

proc is_gate_inst {inst} {
  return [expr {[[$inst getMaster] getName] in $::env(CLOCK_GATE_CELLS)}]
}

proc sta_pin {iterm} {
  return [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Register and macro clock pins below an instance of the clock network.
proc clock_network_sinks {inst} {
  set sinks {}
  set pending [list $inst]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set load_inst [$load getInst]
        set pin [sta_pin $load]
        if {$pin eq ""} {
          continue
        }
        if {[is_buffer_inst $load_inst] || ([is_gate_inst $load_inst] && [get_property $pin is_clock])} {
          lappend pending $load_inst
        } elseif {[get_property $pin is_register_clock] || [get_property $pin is_clock]} {
          lappend sinks $pin
        }
      }
    }
  }
  return $sinks
}


# ----------------------------------------------------------------------------
# positions
# ----------------------------------------------------------------------------
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_inst {pin} {
  return [sta::sta_to_db_inst [get_cells -of_objects $pin]]
}

proc centroid {points} {
  set count [llength $points]
  if {$count == 0} {
    utl::error FLW 70 "centroid of no points"
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Splits points into at most k groups by location, as lists of indices. The
# first centre is the point nearest the start, each further one the point
# farthest from the centres already chosen, so the result never varies.
proc cluster_points {points k start} {
  set count [llength $points]
  set k [expr {min($k, $count)}]
  set nearest 0
  for {set i 1} {$i < $count} {incr i} {
    if {[distance [lindex $points $i] $start] < [distance [lindex $points $nearest] $start]} {
      set nearest $i
    }
  }
  set centres [list [lindex $points $nearest]]
  while {[llength $centres] < $k} {
    set farthest 0
    set farthest_distance -1
    for {set i 0} {$i < $count} {incr i} {
      set gap [tcl::mathfunc::min {*}[lmap centre $centres {distance [lindex $points $i] $centre}]]
      if {$gap > $farthest_distance} {
        set farthest $i
        set farthest_distance $gap
      }
    }
    lappend centres [lindex $points $farthest]
  }
  for {set pass 0} {$pass < 20} {incr pass} {
    set groups [lrepeat [llength $centres] {}]
    for {set i 0} {$i < $count} {incr i} {
      set best 0
      for {set c 1} {$c < [llength $centres]} {incr c} {
        if {[distance [lindex $points $i] [lindex $centres $c]] < [distance [lindex $points $i] [lindex $centres $best]]} {
          set best $c
        }
      }
      lset groups $best [concat [lindex $groups $best] $i]
    }
    set groups [lmap group $groups {expr {[llength $group] > 0 ? $group : [continue]}}]
    set moved [lmap group $groups {centroid [lmap i $group {lindex $points $i}]}]
    if {$moved eq $centres} {
      break
    }
    set centres $moved
  }
  return $groups
}

# Splits points (given by index) into groups of at most size points that
# span at most diameter um (width plus height), halving each set along its
# longer side. A cut leaves whole groups of size on one side where it can,
# so that the groups stay full and compact.
proc split_by_location {points indices size diameter} {
  set count [llength $indices]
  set xs [lmap i $indices {lindex $points $i 0}]
  set ys [lmap i $indices {lindex $points $i 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= 1 || ($count <= $size && $width + $height <= $diameter)} {
    return [list $indices]
  }
  set axis   [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -command [list compare_on_axis $points $axis] $indices]
  set cut    [expr {int(ceil($count / 2.0 / $size)) * $size}]
  if {$cut >= $count} {
    set cut [expr {$count / 2}]
  }
  return [concat [split_by_location $points [lrange $sorted 0 [expr {$cut - 1}]] $size $diameter] \
                 [split_by_location $points [lrange $sorted $cut end] $size $diameter]]
}

proc compare_on_axis {points axis a b} {
  set difference [expr {[lindex $points $a $axis] - [lindex $points $b $axis]}]
  return [expr {$difference < 0 ? -1 : ($difference > 0 ? 1 : $a - $b)}]
}

# ----------------------------------------------------------------------------
# clock network
# ----------------------------------------------------------------------------
# The net that a clock's input pad drives into the core.
proc clock_pad_net {clock} {
  set port_net [[ord::get_db_block] findNet $clock]
  if {$port_net eq "NULL"} {
    utl::error FLW 71 "no net $clock at the port"
  }
  return [[pad_output $port_net] getNet]
}

proc matches_any {name patterns} {
  set name [string map {\\ ""} $name]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc input_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# Clock nets below the given roots, walked through gates, buffers,
# inverters and the test clock mux. The walk reads only the database, since
# pin properties of cells that insert_buffer has just added are not safe.
proc clock_net_passes {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] in $::env(CLOCK_GATE_CELLS)} {
    return [expr {[[$iterm getMTerm] getName] eq "CLK"}]
  }
  return [matches_any [$master getName] $::env(CLOCK_PASS_CELLS)]
}

proc clock_nets_below {roots} {
  set pending $roots
  set seen    [dict create]
  set nets    {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    lappend nets $net
    foreach iterm [input_loads $net] {
      if {![clock_net_passes $iterm]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc place_at {inst point} {
  lassign $point x y
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

# insert_buffer appends a number to the names that it is given, so the
# buffer and its net take the plain names afterwards.
proc buffer_loads {net iterms cell name point} {
  set pins [lmap iterm $iterms {sta_pin $iterm}]
  insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $cell -location $point \
    -buffer_name $name -net_name ${name}_net
  set buffer [[net_driver [[lindex $iterms 0] getNet]] getInst]
  $buffer rename $name
  [[inst_output $buffer] getNet] rename ${name}_net
  return $buffer
}

# The input of a buffer just added, read from the database alone.
proc buffer_input {buffer} {
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  utl::error FLW 78 "[$buffer getName] has no input"
}

# A buffer added for loads inside a fence joins the fence, so that
# legalizing keeps it beside them.
proc join_fence_of_loads {buffer} {
  foreach iterm [input_loads [[inst_output $buffer] getNet]] {
    set group [[$iterm getInst] getGroup]
    if {$group ne "NULL"} {
      $group addInst $buffer
      return
    }
  }
}
