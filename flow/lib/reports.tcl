# ============================================================================
# reports.tcl : placed figures, timing by mode and corner
# ============================================================================

proc report_line {channel label value} {
  puts $channel [format "%-40s %s" $label $value]
}

# ----------------------------------------------------------------------------
# area
# ----------------------------------------------------------------------------
# Utilization counts cells and macros over the core less the keep-out.
# Filler cells are left out, so a routed database reads as a placed one.
proc core_figures {} {
  set block   [ord::get_db_block]
  set core    [$block getCoreArea]
  set keepout [ord::microns_to_dbu $::env(KEEPOUT_SIZE)]
  set free    [expr {double([$core dx]) * [$core dy] - double($keepout) * $keepout}]
  set cell_area  0.0
  set macro_area 0.0
  set cells      0
  set flops      0
  set scan_flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    set area   [expr {double([$master getWidth]) * [$master getHeight]}]
    if {$type eq "BLOCK"} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match CORE* $type] && $type ne "CORE_SPACER" && [$inst getPlacementStatus] ne "NONE"} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
      if {[string match sg13g2_dfr* [$master getName]]} {
        incr flops
      } elseif {[string match sg13g2_sdf* [$master getName]]} {
        incr flops
        incr scan_flops
      }
    }
  }
  set um2 [expr {1.0 / [$block getDbUnitsPerMicron] / [$block getDbUnitsPerMicron]}]
  return [dict create \
    utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $free}] \
    cell_area_um2   [expr {$cell_area * $um2}] \
    macro_area_um2  [expr {$macro_area * $um2}] \
    free_area_um2   [expr {$free * $um2}] \
    cells $cells flops $flops scan_flops $scan_flops]
}

# ----------------------------------------------------------------------------
# timing
# ----------------------------------------------------------------------------
proc slack_figures {} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  return [dict create \
    setup_wns_slow_ns [expr {min(0.0, [sta::worst_slack_scene $slow max]) * 1e9}] \
    setup_tns_slow_ns [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e9}] \
    setup_ws_slow_ns  [expr {[sta::worst_slack_scene $slow max] * 1e9}] \
    hold_ws_slow_ns   [expr {[sta::worst_slack_scene $slow min] * 1e9}] \
    hold_ws_fast_ns   [expr {[sta::worst_slack_scene $fast min] * 1e9}] \
    hold_tns_fast_ns  [expr {[sta::total_negative_slack_scene_cmd $fast min] * 1e9}]]
}

proc report_design_figures {path} {
  set channel [open $path w]
  puts $channel "# [file tail $path] : placed design figures"
  dict for {name value} [core_figures] {
    report_line $channel $name [format %.2f $value]
  }
  report_line $channel max_slew_violations        [sta::max_slew_violation_count]
  report_line $channel max_capacitance_violations [sta::max_capacitance_violation_count]
  report_line $channel max_fanout_violations      [sta::max_fanout_violation_count]
  close $channel
}

proc report_mode_timing {mode path} {
  set channel [open $path w]
  puts $channel "# [file tail $path] : timing of mode $mode"
  dict for {name value} [slack_figures] {
    report_line $channel $name [format %.3f $value]
  }
  close $channel
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} >> $path
  report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew capacitance fanout} >> $path
}

# ----------------------------------------------------------------------------
# outline for the picture
# ----------------------------------------------------------------------------
# One rectangle a line in microns: kind, x0, y0, x1, y1.
proc write_outline {path} {
  set block   [ord::get_db_block]
  set channel [open $path w]
  set scale   [expr {1.0 / [$block getDbUnitsPerMicron]}]
  set rect {{kind box} {
    upvar channel channel scale scale
    puts $channel [format "%s %.2f %.2f %.2f %.2f" $kind \
      [expr {[$box xMin] * $scale}] [expr {[$box yMin] * $scale}] \
      [expr {[$box xMax] * $scale}] [expr {[$box yMax] * $scale}]]
  }}
  apply $rect die  [$block getDieArea]
  apply $rect core [$block getCoreArea]
  foreach blockage [$block getBlockages] {
    apply $rect [expr {[$blockage isSoft] ? "soft" : "hard"}] [$blockage getBBox]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {$name eq $::env(SRAM_MASTER)} {
      set kind [expr {[$inst getOrient] eq "MX" ? "sram_mx" : "sram"}]
    } elseif {$name eq $::env(TDC_MASTER)} {
      set kind tdc
    } elseif {[string match PAD* [$master getType]] || [string match bondpad* $name]} {
      set kind pad
    } else {
      set kind cell
    }
    apply $rect $kind [$inst getBBox]
  }
  close $channel
}
