# ============================================================================
# parasitics.tcl : extraction of a routed database
# ============================================================================

# The platform's extraction rules hold one nominal model, so the same SPEF
# serves the slow and the fast corner. Sign-off extracts afresh with its own
# corner rules.
proc extract_routed_parasitics {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
