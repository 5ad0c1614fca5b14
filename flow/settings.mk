# ============================================================================
# settings.mk : flow settings of the chip, by stage
# ============================================================================

# ----------------------------------------------------------------------------
# design and kit
# ----------------------------------------------------------------------------
DESIGN              ?= erding_lrc
BUILD_DIR           ?= build/$(DESIGN)
PLATFORM_DIR        ?= $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_REF             ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
THREADS             ?= 8

TECH_LEF            ?= $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF              ?= $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
IO_LEF              ?= $(PLATFORM_DIR)/lef/sg13g2_io.lef
BONDPAD_LEF         ?= $(PLATFORM_DIR)/lef/bondpad_70x70.lef
SRAM_LEF            ?= $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef
TDC_LEF             ?= views/erding_tdc/erding_tdc.lef

SLOW_LIB_FILES      ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                       $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                       $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib \
                       views/erding_tdc/erding_tdc_slow.lib
FAST_LIB_FILES      ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                       $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                       $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_fast_1p32V_m55C.lib \
                       views/erding_tdc/erding_tdc_fast.lib

SRAM_MASTER         ?= RM_IHPSG13_2P_512x16_c2_bm_bist
TDC_MASTER          ?= erding_tdc

# Pads must never be used as buffers, and clock gates come only from the
# wrapper.
DONT_USE_CELLS      ?= sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2

# ----------------------------------------------------------------------------
# synthesis
# ----------------------------------------------------------------------------
SYNTH_SCRIPT        ?= flow/synth.tcl
SYNTH_NETLIST       ?= $(BUILD_DIR)/synth/$(DESIGN).v

# ----------------------------------------------------------------------------
# constraints
# ----------------------------------------------------------------------------
FUNC_SDC            ?= constraints/func.sdc
SCAN_SDC            ?= constraints/scan.sdc
MBIST_SDC           ?= constraints/mbist.sdc
FLOW_SDC            ?= $(FUNC_SDC)
REPORT_MODES        ?= func mbist

# ----------------------------------------------------------------------------
# floorplan
# ----------------------------------------------------------------------------
DIE_SIZE            ?= 2600
CORE_SIZE           ?= 1840
IO_SEALRING_OFFSET  ?= 70
IO_BONDPAD_SIZE     ?= 70
IO_LENGTH           ?= 180
IO_CORE_GAP         ?= 60
IO_SITES            ?= 22
IO_PAD_PITCH        ?= 89
IO_FILLER_CELLS     ?= sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
KEEPOUT_SIZE        ?= 300

# Tracks on the cells' grid in place of the platform's (Metal1 to Metal5).
TRACK_PITCH_X       ?= 0.48
TRACK_PITCH_Y       ?= 0.42
ROW_HEIGHT          ?= 3.78

# ----------------------------------------------------------------------------
# macros
# ----------------------------------------------------------------------------
MACRO_TCL           ?= flow/macros.tcl
CAPTURE_WIDTH       ?= 350
SRAM_COLUMN_X       ?= 400 862.08
SRAM_CHANNEL        ?= 90
SRAM_MIN_SPACING    ?= 40
SRAM_HALO           ?= 2
TDC_COLUMN_X        ?= 10.08
TDC_HALO            ?= 5

# ----------------------------------------------------------------------------
# scan
# ----------------------------------------------------------------------------
# Flops left plain: both stages of every synchronizer (instances u_*sync of
# the wrapper), the tck domain and the laser block of the frame controller.
SCAN_EXCLUDE        ?= *u_*sync.first* *u_*sync.q* *u_jtag_tap.* \
                       *u_frame_controller.laser_blocked* *u_frame_controller.core_released* \
                       *u_frame_controller.seen_core_reset* *u_frame_controller.seen_link_reset*

# ----------------------------------------------------------------------------
# power grid
# ----------------------------------------------------------------------------
PDN_TCL             ?= flow/pdn.tcl
PDN_TOP_LAYER       ?= TopMetal2

# ----------------------------------------------------------------------------
# placement
# ----------------------------------------------------------------------------
PLACE_DENSITY       ?= 0.55
GPL_TIMING_DRIVEN   ?= 0
GPL_ROUTABILITY     ?= 1
SETUP_SLACK_MARGIN  ?= 0.05
HOLD_SLACK_MARGIN   ?= 0.03
MAX_UTILIZATION_PCT ?= 60
MIN_UTILIZATION_PCT ?= 30

# ----------------------------------------------------------------------------
# routing
# ----------------------------------------------------------------------------
MIN_ROUTING_LAYER   ?= Metal2
MAX_ROUTING_LAYER   ?= TopMetal1
MIN_CLOCK_LAYER     ?= Metal3
GRT_ADJUST_METAL2   ?= 0.65
GRT_ADJUST_METAL3   ?= 0.5
GRT_ADJUST_UPPER    ?= 0.15
