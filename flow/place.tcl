# ============================================================================
# place.tcl : repair after global placement, legalizing, reports
# ============================================================================
source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl

load_stage place global_place
read_mode_sdc $::env(FLOW_SDC)

# ----------------------------------------------------------------------------
# synchronizer fence
# ----------------------------------------------------------------------------
if {[llength $::env(ALWAYS_ON_CLUSTER)] > 0} {
  source flow/synchronizer_fence.tcl
}

# ----------------------------------------------------------------------------
# scan chains
# ----------------------------------------------------------------------------
source flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# electrical and setup repair
# ----------------------------------------------------------------------------
# Synthesis leaves one tie cell for every constant, so each load gets its own.
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

estimate_parasitics -placement

repair_design -slew_margin 10 -cap_margin 10

# Both corners are loaded, so repair sees slow and fast arcs with the
# derates and uncertainty of the mode's SDC.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose

# ----------------------------------------------------------------------------
# legalizing
# ----------------------------------------------------------------------------
set_placement_padding -global -left 1 -right 1
detailed_placement

# Pixel hit paths are rebuilt on the legal placement, and their new cells
# legalized in turn.
source flow/hit_balance.tcl
detailed_placement
set_placement_padding -global -left 0 -right 0
# No optimize_mirroring here or after the tree: it visits nets of equal
# length in the order of their addresses, and two builds of one commit
# mirrored 12,721 and 12,722 cells from the same placement.
check_placement -verbose

global_connect
check_supplies [stage_dir place]
check_macros

save_stage place

# ----------------------------------------------------------------------------
# reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_design_figures [stage_dir place]/place_design.rpt
write_outline [stage_dir place]/place_outline.txt
