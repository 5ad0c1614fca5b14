# ============================================================================
# clock_skew.tcl : clock pin arrivals, skew and insertion delay
# ============================================================================

# report_clock_skew reads far more than the spread of the registers' own
# arrivals on this kit, so the spread is measured here from the arrival at
# every register and macro clock pin. With the slow and fast corners loaded,
# the late arrival is the slow corner's and the early arrival the fast
# corner's, each with its derate.

# ----------------------------------------------------------------------------
# clock sinks
# ----------------------------------------------------------------------------
# A sink is a register clock pin, or a clock pin of a macro (SRAM or
# converter). Each is listed once per clock that reaches it.
proc clock_sinks {} {
  set sinks [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set macro  [expr {[$master getType] eq "BLOCK"}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} {
        continue
      }
      if {!([get_property $pin is_register_clock] || ($macro && [get_property $pin is_clock]))} {
        continue
      }
      foreach clock [get_property $pin clocks] {
        dict lappend sinks [get_name $clock] [list $pin $macro]
      }
    }
  }
  return $sinks
}

# The latency is the earlier of the rise and fall arrivals, so that a pin
# behind an inverted clock counts its own edge and not the half period.
proc pin_latency {pin min_max} {
  set arrivals {}
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_${min_max}_$edge]
    if {$arrival ne "" && abs($arrival) < 1e6} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    return ""
  }
  return [tcl::mathfunc::min {*}$arrivals]
}

proc mean {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ----------------------------------------------------------------------------
# figures by clock
# ----------------------------------------------------------------------------
# Returns a dict by clock of sink counts and latencies in ns: late (slow)
# and early (fast) minimum, mean and maximum over the registers, the spread
# of each, and the same over the macro clock pins.
proc clock_skew_figures {} {
  report_checks -path_delay max -group_path_count 1 > /dev/null
  set figures [dict create]
  dict for {clock sinks} [clock_sinks] {
    set late  {}
    set early {}
    set macro_late  {}
    set macro_early {}
    foreach sink $sinks {
      lassign $sink pin macro
      set max [pin_latency $pin max]
      set min [pin_latency $pin min]
      if {$max eq "" || $min eq ""} {
        continue
      }
      if {$macro} {
        lappend macro_late  $max
        lappend macro_early $min
      } else {
        lappend late  $max
        lappend early $min
      }
    }
    if {[llength $late] == 0} {
      continue
    }
    set entry [dict create \
      registers      [llength $late] \
      late_min_ns    [tcl::mathfunc::min {*}$late] \
      late_mean_ns   [mean $late] \
      late_median_ns [lindex [lsort -real $late] [expr {[llength $late] / 2}]] \
      late_max_ns    [tcl::mathfunc::max {*}$late] \
      late_skew_ns   [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] \
      early_min_ns   [tcl::mathfunc::min {*}$early] \
      early_mean_ns  [mean $early] \
      early_max_ns   [tcl::mathfunc::max {*}$early] \
      early_skew_ns  [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}] \
      macro_pins     [llength $macro_late]]
    if {[llength $macro_late] > 0} {
      dict set entry macro_late_min_ns  [tcl::mathfunc::min {*}$macro_late]
      dict set entry macro_late_max_ns  [tcl::mathfunc::max {*}$macro_late]
      dict set entry macro_early_min_ns [tcl::mathfunc::min {*}$macro_early]
      dict set entry macro_early_max_ns [tcl::mathfunc::max {*}$macro_early]
    }
    dict set figures $clock $entry
  }
  return $figures
}

# ----------------------------------------------------------------------------
# SRAM clock against its flops
# ----------------------------------------------------------------------------
# The flops that a macro talks to are those that drive its inputs or load
# its outputs. The advance is their mean clock arrival less the macro's own,
# at the slow corner.
proc macro_neighbour_flops {inst} {
  set flops {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND} || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "" || [get_property $pin is_clock]} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      foreach clock_iterm [$other_inst getITerms] {
        if {![$clock_iterm isInputSignal]} {
          continue
        }
        set clock_pin [get_pins -quiet [$other_inst getName]/[[$clock_iterm getMTerm] getName]]
        if {$clock_pin ne "" && [get_property $clock_pin is_register_clock]} {
          dict set flops [get_full_name $clock_pin] $clock_pin
        }
      }
    }
  }
  return [dict values $flops]
}

proc macro_clock_advance {inst} {
  set macro_arrivals {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "" && [get_property $pin is_clock]} {
      lappend macro_arrivals [pin_latency $pin max]
    }
  }
  set flop_arrivals [lmap pin [macro_neighbour_flops $inst] {pin_latency $pin max}]
  if {[llength $macro_arrivals] == 0 || [llength $flop_arrivals] == 0} {
    return ""
  }
  return [expr {[mean $flop_arrivals] - [tcl::mathfunc::max {*}$macro_arrivals]}]
}

# ----------------------------------------------------------------------------
# report
# ----------------------------------------------------------------------------
proc report_clock_skew_figures {path {title ""}} {
  set channel [open $path a]
  if {$title ne ""} {
    puts $channel "# $title"
  }
  dict for {clock entry} [clock_skew_figures] {
    puts $channel "clock $clock"
    dict for {name value} $entry {
      if {[string match *_ns $name]} {
        set value [format %.3f $value]
      }
      puts $channel [format "  %-28s %s" $name $value]
    }
  }
  set advances {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
      continue
    }
    set advance [macro_clock_advance $inst]
    if {$advance ne ""} {
      lappend advances $advance
      puts $channel [format "  sram_advance_ns %-52s %.3f" [string map {\\ ""} [$inst getName]] $advance]
    }
  }
  if {[llength $advances] > 0} {
    puts $channel [format "  %-28s %.3f" sram_advance_min_ns [tcl::mathfunc::min {*}$advances]]
  }
  close $channel
}

# ----------------------------------------------------------------------------
# forwarded clocks
# ----------------------------------------------------------------------------
# Output ports timed against a clock generated on another output port.
proc forwarded_clock_ports {} {
  set generated [lmap clock [all_clocks] {
    expr {[get_property $clock is_generated] ? [get_name $clock] : [continue]}
  }]
  set ports {}
  foreach path [find_timing_paths -to [all_outputs] -path_delay min -group_path_count 1000 -endpoint_path_count 1] {
    set clock [get_property $path endpoint_clock]
    if {$clock ne "" && [get_name $clock] in $generated} {
      set name [get_full_name [get_property $path endpoint]]
      if {$name ni $ports} {
        lappend ports $name
      }
    }
  }
  return $ports
}

