# ============================================================================
# netlist.tcl : drivers and outputs in the database
# ============================================================================

# The output pin that drives a net, or "" for a port or undriven net.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# An instance's connected output pin.
proc inst_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  utl::error FLW 75 "[$inst getName] drives nothing"
}

# The core-side signal output of the pad cell on a port's net.
proc pad_output {port_net} {
  foreach pad_iterm [$port_net getITerms] {
    foreach iterm [[$pad_iterm getInst] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        return $iterm
      }
    }
  }
  utl::error FLW 72 "no pad drives [$port_net getName] into the core"
}
