# ============================================================================
# timing_model.tcl : Liberty view of the routed chip at one corner
# ============================================================================
source flow/lib/setup.tcl
source flow/parasitics.tcl

# Only the one corner is read: with two loaded, the fast view took the slow
# corner's clock to output.
set corner $::env(MODEL_CORNER)
define_corners $corner
foreach lib $::env(MODEL_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $build_dir/eco/final.odb
set_parasitics

set ::clock_tree_built 1
read_mode_sdc $::env(FLOW_SDC)
read_corner_spef $corner $build_dir/final/$design.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(MODEL_LIB)
