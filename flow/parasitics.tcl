# ============================================================================
# parasitics.tcl : extraction of a routed database
# ============================================================================

# The platform's extraction rules hold one nominal model. Sign-off extracts
# with it once and scales the capacitance by corner, in the SPEF's C_UNIT
# (1.12 PF at slow, 0.88 PF at fast), so each corner reads the nominal SPEF
# through a copy with its own C_UNIT.

# write_spef puts the time of the run on the *DATE line, so two builds of
# one database would differ there alone. The line takes the fixed date that
# the tool's estimate writer (estimate_parasitics -spef_file) puts there.
proc extract_routed_parasitics {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef.written

  set input  [open $spef.written r]
  set output [open $spef w]
  fconfigure $input -translation binary
  fconfigure $output -translation binary
  set found 0
  for {set line_number 0} {$line_number < 40 && [gets $input line] >= 0} {incr line_number} {
    if {[regexp {^\*DATE\s} $line]} {
      set line {*DATE "11:11:11 Fri 11 11, 1111"}
      set found 1
    }
    puts $output $line
    if {$found} {
      break
    }
  }
  fcopy $input $output
  close $input
  close $output
  file delete $spef.written
  if {!$found} {
    utl::error FLW 8 "$spef: no *DATE line in its header"
  }
}

proc read_corner_spef {corner spef} {
  set scale [corner_cap_scale $corner]
  set input [open $spef r]
  set scaled [file rootname $spef].$corner.spef
  set output [open $scaled w]
  set found 0
  for {set line_number 0} {$line_number < 40 && [gets $input line] >= 0} {incr line_number} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line all value unit]} {
      set line [format "*C_UNIT %.6g %s" [expr {$value * $scale}] $unit]
      set found 1
    }
    puts $output $line
    if {$found} {
      break
    }
  }
  fcopy $input $output
  close $input
  close $output
  if {!$found} {
    file delete $scaled
    utl::error FLW 7 "$spef: no *C_UNIT line in its header"
  }
  read_spef -corner $corner $scaled
  file delete $scaled
}
