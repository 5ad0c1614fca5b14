# ============================================================================
# prepare.tcl : netlist and pad models for gate-level simulation
# ============================================================================
# Run by tclsh: prepare.tcl NETLIST PAD_MODELS OUT_DIR
lassign $argv netlist pad_models out_dir

# ----------------------------------------------------------------------------
# physical cells
# ----------------------------------------------------------------------------
# Fill, pad filler, corner, bond pad, supply pad and antenna diode cells
# carry no function and only slow the simulator down.
set physical {
  sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_Filler* sg13g2_Corner
  sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss bondpad_*
}

set input  [open $netlist r]
set output [open $out_dir/netlist.v w]
set kept    0
set dropped 0
while {[gets $input line] >= 0} {
  set master [lindex [regexp -inline {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S} $line] 1]
  set drop 0
  foreach pattern $physical {
    if {$master ne "" && [string match $pattern $master] && [string match *\; [string trimright $line]]} {
      set drop 1
      break
    }
  }
  if {$drop} {
    incr dropped
    continue
  }
  puts $output $line
  incr kept
}
close $input
close $output
puts "netlist: $kept lines kept, $dropped physical cells dropped"

# ----------------------------------------------------------------------------
# pad models
# ----------------------------------------------------------------------------
# The kit declares every pad pin inout. Verilator refuses an inout tied to
# a chip input, so the pin of an input pad becomes an input and that of an
# output pad an output, with the kit's function kept.
set input  [open $pad_models r]
set text   [read $input]
close $input
set result   ""
set position 0
set changed  0
while {[regexp -start $position -indices {module\s+(\w+)} $text match name]} {
  set name   [string range $text {*}$name]
  set first  [lindex $match 0]
  set last   [expr {[string first endmodule $text $first] + [string length endmodule] - 1}]
  set module [string range $text $first $last]
  if {[string match sg13g2_IOPadIn $name]} {
    set changed [expr {$changed + [regsub {inout\s+pad;} $module {input pad;} module]}]
  } elseif {[string match sg13g2_IOPadOut* $name]} {
    set changed [expr {$changed + [regsub {inout\s+pad;} $module {output pad;} module]}]
  }
  append result [string range $text $position [expr {$first - 1}]] $module
  set position [expr {$last + 1}]
}
append result [string range $text $position end]
if {$changed < 4} {
  puts stderr "Error: only $changed pad pins redeclared in $pad_models"
  exit 1
}
set output [open $out_dir/pads.v w]
puts -nonewline $output $result
close $output
puts "pads: $changed pad pins redeclared"
