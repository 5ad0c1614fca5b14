# ============================================================================
# global_route.tcl : antenna guards, global route, repair
# ============================================================================
source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source scripts/clock_skew.tcl

load_stage cts
set ::clock_tree_built 1
read_mode_sdc $::env(FLOW_SDC)

set block      [ord::get_db_block]
set report_dir [stage_dir route]
set figures    $report_dir/global_route_figures.rpt
file delete -force $figures $report_dir/global_route_clock_skew.rpt $report_dir/global_route_timing.rpt

# ----------------------------------------------------------------------------
# antenna guards at black-box pins
# ----------------------------------------------------------------------------
# The converters' abstract carries no antenna areas, so check_antennas
# cannot see a long net into or out of one. Each of their inputs gets a
# diode beside the pin, and each gate that they drive a diode beside its
# input.
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
set diodes 0

proc place_diode {net x y} {
  set name [format "antenna_guard_%d" [incr ::diodes]]
  set diode [odb::dbInst_create $::block $::diode_master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  foreach iterm [$diode getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      $iterm connect $net
    }
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(ANTENNA_GUARD_MACROS)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      place_diode $net [$box xMin] [$box yMin]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $inst} {
          set box [$load getBBox]
          place_diode $net [$box xMin] [$box yMin]
        }
      }
    }
  }
}
utl::info FLW 70 "$diodes antenna diodes beside converter pins"

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
global_connect

# ----------------------------------------------------------------------------
# global route
# ----------------------------------------------------------------------------
# Overflow stops the stage: detailed routing starts only from a clean
# global route.
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $report_dir/global_route_congestion.rpt

estimate_parasitics -global_routing
set channel [open $figures a]
puts $channel "# global route, before repair"
dict for {name value} [slack_figures] {
  report_line $channel $name [format %.3f $value]
}
close $channel

# ----------------------------------------------------------------------------
# repair on global route parasitics
# ----------------------------------------------------------------------------
# The forwarded clock's ports are left out as in the tree stage.
set forwarded_ports [forwarded_clock_ports]
set_false_path -to [get_ports $forwarded_ports]

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) \
  -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT) -verbose
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
global_route -end_incremental -congestion_report_file $report_dir/global_route_congestion_repair.rpt

# ----------------------------------------------------------------------------
# antennas
# ----------------------------------------------------------------------------
repair_antennas $::env(ANTENNA_DIODE) -iterations $::env(ANTENNA_ITERATIONS) \
  -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
global_connect
check_supplies $report_dir

# ----------------------------------------------------------------------------
# figures
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
set channel [open $figures a]
puts $channel "# global route, after repair, forwarded clock ports left out"
dict for {name value} [slack_figures] {
  report_line $channel $name [format %.3f $value]
}
report_line $channel max_slew_violations        [sta::max_slew_violation_count]
report_line $channel max_capacitance_violations [sta::max_capacitance_violation_count]
report_line $channel max_fanout_violations      [sta::max_fanout_violation_count]
report_line $channel antenna_diodes             $diodes
close $channel
report_clock_skew_figures $report_dir/global_route_clock_skew.rpt "global route"
report_checks -path_delay max -scenes slow -group_path_count 5 >> $report_dir/global_route_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 >> $report_dir/global_route_timing.rpt

save_stage route global_route
