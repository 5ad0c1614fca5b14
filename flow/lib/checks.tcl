# ============================================================================
# checks.tcl : macro legality and supply checks that stop a stage
# ============================================================================

# ----------------------------------------------------------------------------
# macros
# ----------------------------------------------------------------------------
# Every block-class instance must lie inside the core and outside the
# keep-out, on the site and row grid, in R0 or MX, fixed, and clear of every
# other macro.
proc check_macros {} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set site   [[lindex [$block getRows] 0] getSite]
  set width  [$site getWidth]
  set height [$site getHeight]
  set keepout   [ord::microns_to_dbu $::env(KEEPOUT_SIZE)]
  set keepout_x [expr {[$core xMax] - $keepout}]
  set keepout_y [expr {[$core yMax] - $keepout}]
  set errors {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getOrient] ni {R0 MX}} {
      lappend errors "$name: orientation [$inst getOrient]"
    }
    if {![$inst isFixed]} {
      lappend errors "$name: not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend errors "$name: outside the core"
    }
    if {[$box xMax] > $keepout_x && [$box yMax] > $keepout_y} {
      lappend errors "$name: in the keep-out"
    }
    if {([$box xMin] - [$core xMin]) % $width != 0 || ([$box yMin] - [$core yMin]) % $height != 0} {
      lappend errors "$name: off the site grid"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend errors "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  foreach error $errors {
    utl::warn FLW 30 $error
  }
  if {[llength $errors] > 0} {
    utl::error FLW 31 "[llength $errors] illegal macro placements"
  }
  utl::info FLW 32 "[llength $macros] macros legal"
}

# ----------------------------------------------------------------------------
# supplies
# ----------------------------------------------------------------------------
# Each supply pin of every instance must be on a net of its kind, and each
# core supply net must pass the grid's connectivity check.
proc check_supplies {report_dir} {
  set block [ord::get_db_block]
  set errors {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend errors "[$inst getName]/[[$iterm getMTerm] getName]: unconnected"
      } elseif {[$net getSigType] ne $type} {
        lappend errors "[$inst getName]/[[$iterm getMTerm] getName]: on [$net getName]"
      }
    }
  }
  foreach error [lrange $errors 0 19] {
    utl::warn FLW 40 $error
  }
  foreach net {VDD VSS} {
    if {![check_power_grid -net $net -error_file $report_dir/grid_$net.rpt]} {
      lappend errors "$net: grid has unconnected nodes"
      utl::warn FLW 41 "$net: grid has unconnected nodes"
    }
  }
  if {[llength $errors] > 0} {
    utl::error FLW 42 "[llength $errors] unconnected supplies"
  }
  utl::info FLW 43 "every supply pin connected, VDD and VSS grids whole"
}
