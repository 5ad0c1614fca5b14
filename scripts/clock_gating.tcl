# ============================================================================
# clock_gating.tcl : share of flops behind clock gates, per clock
# ============================================================================
set netlist     $::env(GATING_NETLIST)
set sdc         $::env(GATING_SDC)
set gate_cells  $::env(CLOCK_GATE_CELLS)
set minimum_pct $::env(GATING_MIN_PCT)

# ----------------------------------------------------------------------------
# design
# ----------------------------------------------------------------------------
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) $::env(IO_LEF) $::env(BONDPAD_LEF) \
               $::env(SRAM_LEF) $::env(TDC_LEF)] {
  read_lef $lef
}
foreach liberty $::env(SLOW_LIB_FILES) {
  read_liberty $liberty
}
read_verilog $netlist
link_design $::env(DESIGN)
read_sdc $sdc

# ----------------------------------------------------------------------------
# clock path of one pin
# ----------------------------------------------------------------------------
# Walks from a clock pin toward its source through buffers, inverters, delay
# cells, pads, clock gates and multiplexers whose select is held by case
# analysis. Returns the source (a port, or the cell and pin where the walk
# stopped) and whether a clock gate was passed. Results are kept per net.
array set net_source {}

proc driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return [list none ""]
  }
  set port [get_ports -quiet -of_objects $net]
  if {$port ne ""} {
    return [list port [get_name [lindex $port 0]]]
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return [list pin $driver]
  }
  return [list none [get_name $net]]
}

proc input_pin {instance name} {
  return [get_pins -quiet [get_full_name $instance]/$name]
}

proc trace_clock {pin} {
  global net_source gate_cells
  set net [get_nets -quiet -of_objects $pin]
  set key [expr {$net eq "" ? "" : [get_full_name $net]}]
  if {$key ne "" && [info exists net_source($key)]} {
    return $net_source($key)
  }

  lassign [driver_of $pin] kind driver
  if {$kind eq "port"} {
    set result [list $driver 0]
  } elseif {$kind eq "none"} {
    set result [list "undriven $driver" 0]
  } else {
    set instance [get_cells -of_objects $driver]
    set cell     [get_property $instance ref_name]
    set next     ""
    set gated    0
    if {$cell in $gate_cells} {
      set gated 1
      set next  [input_pin $instance CLK]
    } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate|dlyb)} $cell]} {
      set next [input_pin $instance A]
    } elseif {[string match sg13g2_IOPadIn* $cell]} {
      set next [input_pin $instance pad]
    } elseif {[string match sg13g2_mux2_* $cell]} {
      switch [sta::pin_sim_logic_value [input_pin $instance S]] {
        0 {set next [input_pin $instance A0]}
        1 {set next [input_pin $instance A1]}
      }
    }
    if {$next eq ""} {
      set result [list "$cell [get_full_name $driver]" 0]
    } else {
      lassign [trace_clock $next] source upstream
      set result [list $source [expr {$gated || $upstream}]]
    }
  }

  if {$key ne ""} {
    set net_source($key) $result
  }
  return $result
}

# ----------------------------------------------------------------------------
# registers
# ----------------------------------------------------------------------------
# Flops and latches are the standard cells among the registers; the SRAM and
# converter macros are listed apart.
array set flops  {}
array set gated  {}
set ungated      {}
set latches      0
set latch_gated  0
set macro_pins   0
set macro_gated  0
set latch_cells  [get_cells -quiet [all_registers -level_sensitive -cells]]

foreach pin [all_registers -clock_pins] {
  set instance [get_cells -of_objects $pin]
  set cell     [get_property $instance ref_name]
  lassign [trace_clock $pin] source behind
  if {![string match sg13g2_* $cell]} {
    incr macro_pins
    incr macro_gated $behind
    continue
  }
  if {[lsearch -exact $latch_cells $instance] >= 0} {
    incr latches
    incr latch_gated $behind
    continue
  }
  if {![info exists flops($source)]} {
    set flops($source) 0
    set gated($source) 0
  }
  incr flops($source)
  incr gated($source) $behind
  if {!$behind} {
    set unit [join [lrange [split [get_full_name $instance] .] 0 1] .]
    dict incr ungated [regsub -all {\[[0-9]+\]} $unit {[*]}]
  }
}

# ----------------------------------------------------------------------------
# share over all clocks
# ----------------------------------------------------------------------------
# The specification's share counts every flop of every clock, so the check
# judges the flops of all clock ports together.
set problems {}
set ports    {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} continue
  foreach source [get_property $clock sources] {
    if {[get_ports -quiet [get_name $source]] ne ""} {
      dict set ports [get_name $source] [get_name $clock]
    }
  }
}

set total       0
set total_gated 0
foreach source [lsort [array names flops]] {
  incr total       $flops($source)
  incr total_gated $gated($source)
  if {![dict exists $ports $source]} {
    lappend problems "$flops($source) flops clocked from $source, not from a clock port"
  }
}
if {$total == 0} {
  lappend problems "no flop found"
  set total_pct 0.0
} else {
  set total_pct [expr {100.0 * $total_gated / $total}]
}
if {$total_pct < $minimum_pct} {
  lappend problems [format "%.1f%% of flops behind clock gates, below %s%%" $total_pct $minimum_pct]
}

# ----------------------------------------------------------------------------
# report
# ----------------------------------------------------------------------------
puts [format "%-24s %8s %8s %8s" clock flops gated percent]
foreach source [lsort [array names flops]] {
  set name [expr {[dict exists $ports $source] ? [dict get $ports $source] : $source}]
  puts [format "%-24s %8d %8d %8.1f" $name $flops($source) $gated($source) \
    [expr {100.0 * $gated($source) / $flops($source)}]]
}
puts [format "%-24s %8d %8d %8.1f" "all clocks" $total $total_gated $total_pct]
puts [format "share over all clocks (%s): %d of %d flops behind clock gates, %.1f%%, at least %s%%" \
  [join [lsort [dict values $ports]] ", "] $total_gated $total $total_pct $minimum_pct]

puts "ungated flops by unit:"
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $ungated] {
  puts [format "  %-40s %6d" $unit $count]
}
puts "latches $latches, $latch_gated behind clock gates"
puts "macro clock pins $macro_pins, $macro_gated behind clock gates"
set gates 0
foreach cell $gate_cells {
  incr gates [llength [get_cells -quiet -filter "ref_name == $cell"]]
}
puts "clock gate cells $gates"

foreach problem $problems {
  puts "  clock_gating: $problem"
}
if {[llength $problems] > 0} {
  puts "FAIL clock_gating ($netlist)"
  exit 1
}
puts "PASS clock_gating ($netlist)"
