# ============================================================================
# erding_lrc.toml : sign-off configuration of the chip
# ============================================================================
include = "signoff/erding_lrc.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/erding_lrc/synth/erding_lrc.v"
odb   = "build/erding_lrc/eco/final.odb"
gds   = "build/erding_lrc/final/erding_lrc.gds"

# ----------------------------------------------------------------------------
# modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "scan"
sdc  = ["constraints/scan.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

# ----------------------------------------------------------------------------
# converter black box
# ----------------------------------------------------------------------------
[[macro]]
name  = "erding_tdc"
lef   = "views/erding_tdc/erding_tdc.lef"
lib   = { slow = "views/erding_tdc/erding_tdc_slow.lib", typical = "views/erding_tdc/erding_tdc_typ.lib", fast = "views/erding_tdc/erding_tdc_fast.lib" }
model = ["views/erding_tdc/erding_tdc_model.sv"]

# The committed views equal what their generator writes (make views).
[[rebuilt]]
committed = "views/erding_tdc/*.lef"
built     = "build/erding_lrc/erding_tdc/*.lef"

[[rebuilt]]
committed = "views/erding_tdc/*.lib"
built     = "build/erding_lrc/erding_tdc/*.lib"

# ----------------------------------------------------------------------------
# own DRC deck
# ----------------------------------------------------------------------------
# TopMetal2 space beside lines wider than 5 um (TM2.bR); its header says
# why the kit's deck does not serve, and make deck-cases tries it.
[decks]
own = ["signoff/decks/topmetal2.drc"]

# ----------------------------------------------------------------------------
# SRAM model with faults that the MBIST run injects
# ----------------------------------------------------------------------------
[[macro]]
name  = "RM_IHPSG13_2P_512x16_c2_bm_bist"
model = ["tb/sram_macro_model.sv"]

# ----------------------------------------------------------------------------
# simulation models of own cells
# ----------------------------------------------------------------------------
[sim]
models = ["tb/sync_stage_model.sv"]

# ----------------------------------------------------------------------------
# directed cases at idle, frame boundaries, resets, MBIST and test mode
# ----------------------------------------------------------------------------
# Its ambient, gate_idle and laser_block runs reach into the hierarchy, which
# the mutant build flattens, so make ambient-saturation, gate-idle and
# laser-block run them instead.
[[extra_bench]]
top       = "erding_lrc_extra_tb"
files     = ["model/lrc_model_pkg.sv", "tb/erding_lrc_extra_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=first_cycle", "+test=idle", "+test=meet", "+test=resets", "+test=mbist", "+test=test_mode", "+test=shots", "+test=frame_timer", "+test=frame_flags",
             "+test=strobe_reenable", "+test=header_cut", "+test=laser_release"]

# ----------------------------------------------------------------------------
# corners, with the pad ring's Liberty
# ----------------------------------------------------------------------------
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# timing
# ----------------------------------------------------------------------------
[[timing.macro_pin]]
name   = ["g_readout_data*.u_pad/pad", "u_pad_readout_valid/pad", "u_pad_tdo/pad", "u_pad_readout_clk/pad", "u_pad_laser_strobe/pad"]
reason = "the output pads' Liberty limits of 2.1 pF (16 mA) and 2.6 pF (30 mA) lie below the 5 pF and 10 pF board loads, while their delay tables reach 15 pF and 30 pF"

# ----------------------------------------------------------------------------
# clock domain crossings
# ----------------------------------------------------------------------------
# Test modes first: in scan the pin resets drive the flops directly and the
# link domain runs on core_clk.
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "link_rst_n", "trst_n"]
modes  = ["scan"]
reason = "in test mode the pin resets bypass their synchronizers and act as scan controls timed against core_clk"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "link_rst_n", "trst_n"]
modes  = ["func", "mbist"]
reason = "each reset is asserted asynchronously and released through a sync_cell of its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["pixel"]
reason = "pixel pulses from the sensor die are asynchronous, and each passes a two-flop sync_cell before edge detect"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_async_fifo.write_gray", "u_core.u_async_fifo.read_gray"]
reason = "readout FIFO pointers cross in Gray code, one sync_cell a bit"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_async_fifo.g_entry*.entry"]
reason = "a FIFO word is written before the write pointer that shows it, and is read only once that pointer has crossed"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_command_link.request", "u_core.u_command_link.acknowledge"]
reason = "command slots cross by toggle handshakes, each toggle through a sync_cell"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_command_link.g_slot*.slot_value"]
reason = "a command slot is held from its request toggle until the core acknowledges it, and is taken only after the synchronized request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_clock_reset.u_core_sync.q", "u_core.u_clock_reset.u_link_sync.q"]
reason = "each domain sees the other domain's reset release through a sync_cell of its own clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_jtag_tap.start_request", "u_core.u_mbist_controller.done", "u_core.u_mbist_controller.active"]
reason = "MBIST start request, done and active flags cross between tck and core_clk through sync_cell"

[[crossing]]
scheme = "qualified"
from   = ["u_core.g_bank*.u_mbist_compare.fail"]
reason = "the fail bits are static while done is high, and the TAP captures them only when the synchronized done is high"

# ----------------------------------------------------------------------------
# scan added by the flow
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_enable = 0 }
ports  = []
stage  = "layout"
reason = "the flow swaps plain flops for scan flops after synthesis, with their scan enable on the scan_enable pad; with scan_enable low each scan flop takes its functional input"

# ----------------------------------------------------------------------------
# lockup latches of the scan chains
# ----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "the scan chain that passes from the core_clk tree to the link domain behind the test clock mux holds its data for half a cycle in a lockup latch, transparent while the launching clock is low"

# ----------------------------------------------------------------------------
# bad inputs of the project's checks
# ----------------------------------------------------------------------------
# Each case of tests/cases is planted in sign-off's copy of the project, in
# the database, netlist, settings or script that its check reads by default.
# A settings case is appended to flow/settings.mk, where it overrides the
# flow's value. "-o FILE" keeps make from rebuilding the flow behind a
# database, since the copy's stage keys and dates need not be current.

# floorplan rules on the placed database
[[fault]]
name    = "keepout_cell"
build   = "make -s run-tcl SCRIPT=tests/apply_case.tcl CASE_SCRIPT=tests/cases/keepout_cell.tcl CASE_INPUT_ODB=build/erding_lrc/place/place.odb CASE_OUTPUT_ODB=build/erding_lrc/place/place.odb"
command = "make -s check-floorplan -o build/erding_lrc/place/place.odb"
says    = "FAIL keepout"
needs   = ["build/erding_lrc/place/place.odb"]

[[fault]]
name    = "pad_side"
build   = "make -s run-tcl SCRIPT=tests/apply_case.tcl CASE_SCRIPT=tests/cases/pad_side.tcl CASE_INPUT_ODB=build/erding_lrc/place/place.odb CASE_OUTPUT_ODB=build/erding_lrc/place/place.odb"
command = "make -s check-floorplan -o build/erding_lrc/place/place.odb"
says    = "FAIL pads"
needs   = ["build/erding_lrc/place/place.odb"]

[[fault]]
name    = "macro_orientation"
build   = "make -s run-tcl SCRIPT=tests/apply_case.tcl CASE_SCRIPT=tests/cases/macro_orientation.tcl CASE_INPUT_ODB=build/erding_lrc/place/place.odb CASE_OUTPUT_ODB=build/erding_lrc/place/place.odb"
command = "make -s check-floorplan -o build/erding_lrc/place/place.odb"
says    = "FAIL orientation"
needs   = ["build/erding_lrc/place/place.odb"]

[[fault]]
name    = "sync_scan_placed"
build   = "make -s run-tcl SCRIPT=tests/apply_case.tcl CASE_SCRIPT=tests/cases/sync_scan.tcl CASE_INPUT_ODB=build/erding_lrc/place/place.odb CASE_OUTPUT_ODB=build/erding_lrc/place/place.odb"
command = "make -s check-floorplan -o build/erding_lrc/place/place.odb"
says    = "FAIL synchronizers"
needs   = ["build/erding_lrc/place/place.odb"]

[[fault]]
name    = "settings_layers"
build   = "cat tests/cases/settings_layers.mk >> flow/settings.mk"
command = "make -s check-floorplan -o build/erding_lrc/place/place.odb"
says    = "FAIL layers"
needs   = ["build/erding_lrc/place/place.odb"]

[[fault]]
name    = "settings_utilization_placed"
build   = "cat tests/cases/settings_utilization.mk >> flow/settings.mk"
command = "make -s check-floorplan -o build/erding_lrc/place/place.odb"
says    = "FAIL utilization"
needs   = ["build/erding_lrc/place/place.odb"]

# hit-path skew on the placed database, typical corner
[[fault]]
name    = "converter_far"
build   = "make -s run-tcl SCRIPT=tests/apply_case.tcl CASE_SCRIPT=tests/cases/converter_far.tcl CASE_INPUT_ODB=build/erding_lrc/place/place.odb CASE_OUTPUT_ODB=build/erding_lrc/place/place.odb"
command = "make -s run-tcl SCRIPT=scripts/hit_skew.tcl SKEW_CORNER=typical SKEW_ODB=build/erding_lrc/place/place.odb SKEW_REPORT=build/erding_lrc/hit_skew_typical.rpt || { cat build/erding_lrc/hit_skew_typical.rpt; exit 1; }"
says    = "converters differ by more than 136 ps"
needs   = ["build/erding_lrc/place/place.odb"]

# floorplan stage's own stops, in a build folder of its own
[[fault]]
name    = "unconstrained"
build   = "echo 'FLOW_SDC = tests/cases/unconstrained.sdc' >> flow/settings.mk"
command = "make -s run-tcl SCRIPT=flow/floorplan.tcl BUILD_DIR=build/faults SYNTH_NETLIST=build/erding_lrc/synth/erding_lrc.v"
says    = "FLW-0002"
needs   = ["build/erding_lrc/synth/erding_lrc.v"]

[[fault]]
name    = "unmatched"
build   = "echo 'FLOW_SDC = tests/cases/unmatched.sdc' >> flow/settings.mk && echo 'CASE_BASE_SDC = constraints/func.sdc' >> flow/settings.mk"
command = "make -s run-tcl SCRIPT=flow/floorplan.tcl BUILD_DIR=build/faults SYNTH_NETLIST=build/erding_lrc/synth/erding_lrc.v"
says    = "FLW-0001"
needs   = ["build/erding_lrc/synth/erding_lrc.v"]

[[fault]]
name    = "settings_macro_overlap"
build   = "cat tests/cases/settings_macro_overlap.mk >> flow/settings.mk"
command = "make -s run-tcl SCRIPT=flow/floorplan.tcl BUILD_DIR=build/faults SYNTH_NETLIST=build/erding_lrc/synth/erding_lrc.v"
says    = "Found overlap with other macros"
needs   = ["build/erding_lrc/synth/erding_lrc.v"]

[[fault]]
name    = "settings_macro_outside"
build   = "cat tests/cases/settings_macro_outside.mk >> flow/settings.mk"
command = "make -s run-tcl SCRIPT=flow/floorplan.tcl BUILD_DIR=build/faults SYNTH_NETLIST=build/erding_lrc/synth/erding_lrc.v"
says    = "outside of the core"
needs   = ["build/erding_lrc/synth/erding_lrc.v"]

[[fault]]
name    = "macro_rotated"
build   = "echo 'MACRO_TCL = tests/cases/macro_rotated.tcl' >> flow/settings.mk"
command = "make -s run-tcl SCRIPT=flow/floorplan.tcl BUILD_DIR=build/faults SYNTH_NETLIST=build/erding_lrc/synth/erding_lrc.v"
says    = "FLW-0031"
needs   = ["build/erding_lrc/synth/erding_lrc.v"]

[[fault]]
name    = "pdn_open_array"
build   = "echo 'PDN_TCL = tests/cases/pdn_open_array.tcl' >> flow/settings.mk"
command = "make -s run-tcl SCRIPT=flow/floorplan.tcl BUILD_DIR=build/faults SYNTH_NETLIST=build/erding_lrc/synth/erding_lrc.v"
says    = "FLW-0042"
needs   = ["build/erding_lrc/synth/erding_lrc.v"]

# scan stitching on the global placement
[[fault]]
name    = "scan_pad_missing"
build   = "make -s run-tcl SCRIPT=tests/apply_case.tcl CASE_SCRIPT=tests/cases/scan_pad_missing.tcl CASE_INPUT_ODB=build/erding_lrc/place/global_place.odb CASE_OUTPUT_ODB=build/erding_lrc/place/global_place.odb"
command = "make -s run-tcl SCRIPT=tests/scan_stitch_case.tcl CASE_SCRIPT= CASE_STITCH=flow/scan_stitch.tcl CASE_INPUT_ODB=build/erding_lrc/place/global_place.odb SCAN_CHAIN_REPORT=build/faults/scan_chains.txt"
says    = "FLW-0068"
needs   = ["build/erding_lrc/place/global_place.odb"]

[[fault]]
name    = "sync_scan_stitch"
build   = "make -s run-tcl SCRIPT=tests/apply_case.tcl CASE_SCRIPT=tests/cases/sync_scan.tcl CASE_INPUT_ODB=build/erding_lrc/place/global_place.odb CASE_OUTPUT_ODB=build/erding_lrc/place/global_place.odb"
command = "make -s run-tcl SCRIPT=tests/scan_stitch_case.tcl CASE_SCRIPT= CASE_STITCH=flow/scan_stitch.tcl CASE_INPUT_ODB=build/erding_lrc/place/global_place.odb SCAN_CHAIN_REPORT=build/faults/scan_chains.txt"
says    = "FLW-0069"
needs   = ["build/erding_lrc/place/global_place.odb"]

[[fault]]
name    = "scan_stitch_skip"
build   = "sed -i -f tests/cases/scan_stitch_skip.sed flow/scan_stitch.tcl"
command = "make -s run-tcl SCRIPT=tests/scan_stitch_case.tcl CASE_SCRIPT= CASE_STITCH=flow/scan_stitch.tcl CASE_INPUT_ODB=build/erding_lrc/place/global_place.odb SCAN_CHAIN_REPORT=build/faults/scan_chains.txt"
says    = "FLW-0067"
needs   = ["build/erding_lrc/place/global_place.odb"]

# scan shift through the final netlist
[[fault]]
name    = "scan_chain_broken"
build   = "python3 tests/cases/scan_chain_broken.py build/erding_lrc/final/erding_lrc.v build/erding_lrc/place/scan_chains.txt build/erding_lrc/final/erding_lrc.v"
command = "make -s scan-shift"
says    = "chain  5 FAIL"
needs   = ["build/erding_lrc/final/erding_lrc.v"]

# four-state simulation and clock gating of the synthesized netlist
[[fault]]
name    = "four_state_laser_block"
build   = "sed -i -f tests/cases/four_state_laser_block.sed build/erding_lrc/synth/erding_lrc.v"
command = "make -s four-state"
says    = "UNKNOWN laser_strobe"
needs   = ["build/erding_lrc/synth/erding_lrc.v"]

[[fault]]
name    = "clock_gating_bypass"
build   = "sed -i -f tests/cases/clock_gating_bypass.sed build/erding_lrc/synth/erding_lrc.v"
command = "make -s clock-gating"
says    = "of flops behind clock gates, below"
needs   = ["build/erding_lrc/synth/erding_lrc.v"]

# floorplan rules and clock tree on the routed database
[[fault]]
name    = "route_keepout_wire"
build   = "make -s run-tcl SCRIPT=tests/apply_case.tcl CASE_SCRIPT=tests/cases/route_keepout_wire.tcl CASE_INPUT_ODB=build/erding_lrc/eco/final.odb CASE_OUTPUT_ODB=build/erding_lrc/eco/final.odb"
command = "make -s check-floorplan-route"
says    = "FAIL wires"
needs   = ["build/erding_lrc/eco/final.odb"]

[[fault]]
name    = "settings_utilization_routed"
build   = "cat tests/cases/settings_utilization.mk >> flow/settings.mk"
command = "make -s check-floorplan-route"
says    = "FAIL utilization"
needs   = ["build/erding_lrc/eco/final.odb"]

[[fault]]
name    = "sram_clock_late"
build   = "make -s run-tcl SCRIPT=tests/apply_case.tcl CASE_SCRIPT=tests/cases/sram_clock_late.tcl CASE_INPUT_ODB=build/erding_lrc/eco/final.odb CASE_OUTPUT_ODB=build/erding_lrc/eco/final.odb"
command = "make -s clock-tree CLOCK_MODES=func"
says    = "after its flops"
needs   = ["build/erding_lrc/eco/final.odb", "build/erding_lrc/eco/final.spef"]

# MBIST on the final netlist
[[fault]]
name    = "mbist_write_tied"
build   = "sed -i -f tests/cases/mbist_write_tied.sed build/erding_lrc/final/erding_lrc.v"
command = "make -s gate-mbist"
says    = "MBIST fail bits 0x008000, expected 0x000000"
needs   = ["build/erding_lrc/final/erding_lrc.v"]

# Load power is open in signoff/pending, so the check fails on a clean copy
# too; its fault runs only with --release, where nothing may be open.
[[fault]]
name    = "power_full_activity"
build   = "echo 'POWER_CASE = tests/cases/power_full_activity.tcl' >> flow/settings.mk && rm -f build/gate_sim/power_*.txt"
command = "make -s power-loads"
says    = "idle standard-cell power 100.0% of full load, over its limit of 15%"
needs   = ["build/erding_lrc/final/erding_lrc.v", "build/erding_lrc/final/erding_lrc.spef"]
release = true

# the own DRC deck with the space of TM2.bR narrowed to 4.0 um
[[fault]]
name    = "topmetal2_space_narrowed"
build   = "sed -i 's/^space_um     = 5.0$/space_um     = 4.0/' signoff/decks/topmetal2.drc"
command = "make -s deck-cases"
says    = "ring_4p99um        WRONG: 0 markers (exit 0), expected 1"
