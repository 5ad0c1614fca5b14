# ============================================================================
# pdn.tcl : core, SRAM and converter supply grid
# ============================================================================

# ----------------------------------------------------------------------------
# global connections
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# core grid
# ----------------------------------------------------------------------------
# The ring takes its supply from the pad ring's rails, which only the VDD and
# VSS pads of the north, south and east edges feed. Its VDD and VSS lines are
# 10 um wide and run the core's length side by side, so they lie 5.0 um apart:
# the least TopMetal2 space beside a line wider than 5.0 um over a parallel
# run of more than 50 um (SG13G2 layout rules, section 5.25, TM2.bR). The
# TopMetal1 sides take the same space.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths {10.0} -spacings {5.0} \
  -core_offsets {4.5} -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 3.2  -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 4.0  -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# macro grids
# ----------------------------------------------------------------------------
# The SRAMs' VDD!, VDDARRAY! and VSS! and the converters' VDD and VSS run
# upright on Metal4, so Metal5 stripes cross them and reach the TopMetal1
# stripes above.
define_pdn_grid -name sram_grid -macro -cells $::env(SRAM_MASTER) -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

define_pdn_grid -name tdc_grid -macro -cells $::env(TDC_MASTER) -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid tdc_grid -layer Metal5 -width 2.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid tdc_grid -layers {Metal4 Metal5}
add_pdn_connect -grid tdc_grid -layers {Metal5 TopMetal1}

pdngen
