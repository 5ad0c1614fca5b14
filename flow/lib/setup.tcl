# ============================================================================
# setup.tcl : libraries, corners, parasitics and stage databases
# ============================================================================

set_thread_count $::env(THREADS)

set build_dir $::env(BUILD_DIR)
set design    $::env(DESIGN)

# ----------------------------------------------------------------------------
# libraries
# ----------------------------------------------------------------------------
proc read_physical_libraries {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  read_lef $::env(IO_LEF)
  read_lef $::env(BONDPAD_LEF)
  read_lef $::env(SRAM_LEF)
  read_lef $::env(TDC_LEF)
}

# Every macro and pad view is read at both corners, so that repair sees the
# same arcs at slow and fast.
proc read_timing_libraries {} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
}

# ----------------------------------------------------------------------------
# parasitics estimate
# ----------------------------------------------------------------------------
# Sign-off extracts with the nominal rules once and scales the capacitance
# by corner (RC_CAP_SCALE_SLOW, _TYP, _FAST), so each loaded corner takes
# the platform's layer and wire capacitance at its own scale.
proc corner_cap_scale {corner} {
  set name RC_CAP_SCALE_[string toupper $corner]
  if {![info exists ::env($name)]} {
    utl::error FLW 5 "$name is not set"
  }
  return $::env($name)
}

proc scale_corner_rc {} {
  set channel [open $::env(PLATFORM_DIR)/setRC.tcl r]
  set lines [split [read $channel] "\n"]
  close $channel
  set pattern {^\s*(set_layer_rc\s+-layer\s+\S+|set_wire_rc\s+-(?:signal|clock))\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$}
  set scaled 0
  foreach corner [sta::scenes] {
    set scale [corner_cap_scale $corner]
    foreach line $lines {
      if {[regexp $pattern $line all head resistance capacitance]} {
        {*}$head -resistance $resistance -capacitance [expr {$capacitance * $scale}] -corner $corner
        incr scaled
      }
    }
  }
  if {$scaled == 0} {
    utl::error FLW 6 "no layer or wire capacitance read from setRC.tcl"
  }
}

proc set_parasitics {} {
  set_dont_use $::env(DONT_USE_CELLS)
  source $::env(PLATFORM_DIR)/setRC.tcl
  scale_corner_rc
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
  set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
  set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)
}

# ----------------------------------------------------------------------------
# stage databases
# ----------------------------------------------------------------------------
proc stage_dir {stage} {
  set dir $::build_dir/$stage
  file mkdir $dir
  return $dir
}

proc load_stage {stage {name ""}} {
  if {$name eq ""} {
    set name $stage
  }
  read_timing_libraries
  read_db $::build_dir/$stage/$name.odb
  set_parasitics
}

proc save_stage {stage {name ""}} {
  if {$name eq ""} {
    set name $stage
  }
  write_db [stage_dir $stage]/$name.odb
}

# ----------------------------------------------------------------------------
# constraints
# ----------------------------------------------------------------------------
# A name in the SDC that matches nothing is only a warning in OpenSTA, so
# the messages are captured and counted, and the stage stops on any.
proc read_mode_sdc {path} {
  utl::teeStringBegin
  read_sdc $path
  set messages [utl::teeStringEnd]
  set unmatched {}
  foreach line [split $messages "\n"] {
    if {[regexp {WARNING STA-[0-9]+.*(not found|matches nothing|no objects|is not a valid)} $line]} {
      lappend unmatched $line
    }
  }
  if {[llength $unmatched] > 0} {
    utl::error FLW 1 "$path: [llength $unmatched] constraints match nothing"
  }
}

# An endpoint that check_setup lists but that a set_max_delay bounds (the
# asynchronous pixel inputs) has a timed path with a slack, and counts as
# constrained, as it does at sign-off. So does the port that sources the
# forwarded clock. Every other listed item stops the stage.
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set messages [utl::teeStringEnd]
  set problems 0
  set bounded 0
  set section ""
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }
  foreach line [split $messages "\n"] {
    if {[regexp {^Warning: There (is|are) ([0-9]+) (.*)$} $line all verb count what]} {
      set section $what
      if {![string match "unconstrained endpoint*" $what]} {
        incr problems $count
      }
      continue
    }
    if {[string match "unconstrained endpoint*" $section] && [regexp {^\s+(\S+)$} $line all name]} {
      if {$name in $clock_sources} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_ports -quiet $name]
      }
      set paths [find_timing_paths -to $pin -path_delay max]
      if {[llength $paths] > 0 && [[lindex $paths 0] slack] < 1e29} {
        incr bounded
      } else {
        utl::warn FLW 3 "unconstrained endpoint $name"
        incr problems
      }
    }
  }
  utl::info FLW 4 "$bounded endpoints bounded only by a set_max_delay"
  if {$problems > 0} {
    utl::error FLW 2 "check_setup found $problems unconstrained or unclocked items"
  }
}
