# ============================================================================
# cts_views.tcl : netlist and estimated parasitics of the clock tree stage
# ============================================================================
source flow/lib/setup.tcl

set views_dir $::env(CTS_VIEWS_DIR)
file mkdir $views_dir

# One corner is enough for the estimate. The wire model is the platform's
# nominal one, with no corner scale, so that readers scale the SPEF's C_UNIT
# by corner as they do for the routed extraction.
read_physical_libraries
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CTS_VIEWS_ODB)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# ----------------------------------------------------------------------------
# views
# ----------------------------------------------------------------------------
estimate_parasitics -placement -spef_file $views_dir/$design.spef
write_verilog $views_dir/$design.v
utl::info FLW 90 "clock tree stage views written to $views_dir"
