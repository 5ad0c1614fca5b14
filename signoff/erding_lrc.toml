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
