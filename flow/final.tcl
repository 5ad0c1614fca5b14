# ============================================================================
# final.tcl : netlist, DEF, abstract and parasitics of the routed chip
# ============================================================================
source flow/lib/setup.tcl
source flow/parasitics.tcl

load_stage eco final
set ::clock_tree_built 1
read_mode_sdc $::env(FLOW_SDC)

set final_dir [stage_dir final]
set block     [ord::get_db_block]

# ----------------------------------------------------------------------------
# views from the database
# ----------------------------------------------------------------------------
write_def     $final_dir/$design.def
write_verilog $final_dir/$design.v
write_verilog -include_pwr_gnd $final_dir/${design}_power.v
write_abstract_lef -bloat_occupied_layers $final_dir/$design.lef

# The keep-out corner in microns, for the fill of the GDS.
set core    [$block getCoreArea]
set keepout $::env(KEEPOUT_SIZE)
set channel [open $final_dir/keepout.txt w]
puts $channel [format "%.3f %.3f %.3f %.3f" \
  [expr {[ord::dbu_to_microns [$core xMax]] - $keepout}] \
  [expr {[ord::dbu_to_microns [$core yMax]] - $keepout}] \
  [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]
close $channel

# ----------------------------------------------------------------------------
# parasitics
# ----------------------------------------------------------------------------
# Extraction comes last, since it drops the router's patches in memory.
extract_routed_parasitics $final_dir/$design.spef
