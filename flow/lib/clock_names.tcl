# ============================================================================
# clock_names.tcl : names of the designed clock structure
# ============================================================================

# Cells that flow/cts.tcl places by name: the root drive, the trunk, its
# taps and the drives of the root gates.
proc is_clock_trunk_cell {name} {
  return [regexp {^clock_(root|trunk_|tap_|gate_drive_)} $name]
}

# Buffers of the free-running tree that flow/cts.tcl builds from the
# locations of its clock pins.
proc is_free_running_tree_cell {name} {
  return [regexp {^clock_always_on_} $name]
}
