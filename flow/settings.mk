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

TYP_LIB_FILES       ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                       $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_typ_1p20V_25C.lib \
                       views/erding_tdc/erding_tdc_typ.lib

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
# Die, core and pad pitch, derived at RTL freeze (make outline)
include flow/outline.mk
IO_SEALRING_OFFSET  ?= 70
IO_BONDPAD_SIZE     ?= 70
IO_LENGTH           ?= 180
IO_CORE_GAP         ?= 60
IO_SITES            ?= 22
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
SRAM_CHANNEL        ?= 80
SRAM_MIN_SPACING    ?= 40
SRAM_HALO           ?= 2.5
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

# Flops to fence into one block for a compact free-running tree, none. The
# pixels' synchronizer and edge-detect flops fenced between the converter
# column and the array saved 0.06 mW, took 219 more hold buffers, and their
# reset came through a chain of weak buffers that missed recovery by
# 0.31 ns at slow after the ECO rounds. Beside their pads they sit in
# groups of three already.
ALWAYS_ON_CLUSTER             ?=
ALWAYS_ON_CLUSTER_UTILIZATION ?= 0.45
GPL_TIMING_DRIVEN   ?= 0
GPL_ROUTABILITY     ?= 1
SETUP_SLACK_MARGIN  ?= 0.3
HOLD_SLACK_MARGIN   ?= 0.03
MAX_UTILIZATION_PCT ?= 60
MIN_UTILIZATION_PCT ?= 30

# ----------------------------------------------------------------------------
# clock tree
# ----------------------------------------------------------------------------
# Liberty's fanout limit of 8 holds on clock nets too, so leaf clusters take
# at most 8 sinks and the trunk is buffered every CTS_BUF_DISTANCE um. With
# buf_16 allowed, every one of the 1,459 clock buffers was a buf_16, and the
# free-running trunk took most of the idle power; buf_8 at most, 120 um
# apart, kept the clock slew under 150 ps at typical after the tree.
CTS_CLUSTER_SIZE        ?= 8
CTS_CLUSTER_DIAMETER    ?= 60
CTS_BUF_DISTANCE        ?= 120
CTS_BUF_LIST            ?= sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
CTS_ROOT_BUF            ?= sg13g2_buf_8
CLOCK_GATE_CELLS        ?= sg13g2_slgcp_1 sg13g2_lgcp_1

# The trunk of core_clk is built by the flow: a root buffer above the pad,
# levels of buffers of about CLOCK_TRUNK_FANOUT loads each down to the root
# gates on the spine between the SRAM columns and the top nodes of the
# free-running tree. The tree builder works below the gates. Trunk and
# gate drives are buf_16, a cell off CTS_BUF_LIST, since the tree builder
# skips a net driven by one of its own buffers (CTS-0105).
CLOCK_TRUNK_CLOCK       ?= core_clk
CLOCK_ROOT_GATES        ?= *u_group_gate.u_gate *u_converter_gate.u_gate *u_acquisition_gate.u_gate \
                           *u_register_gate.u_gate *u_frame_gate.u_gate *u_drain_gate.u_gate *u_mbist_gate.u_gate \
                           *u_ambient_gate.u_gate
ROOT_GATES_AT_LOADS     ?= *u_converter_gate.u_gate
CLOCK_TRUNK_BUFFER      ?= sg13g2_buf_16
CLOCK_TRUNK_FANOUT      ?= 4
# Gates below a root gate fed from its drive, ahead of its tree (cts.tcl).
CLOCK_LIFTED_GATES      ?= *u_pixel_capture.u_select_gate.u_gate

# The free-running tree: leaves of buf_4 over at most ALWAYS_ON_LEAF_DIAMETER
# (width plus height) and branches of buf_8 over at most
# ALWAYS_ON_BRANCH_DIAMETER. The tree builder's 60 um gave the scattered
# control registers leaves of two pins on average. At 800 um the capture
# strip, about 1,400 um tall, was split in halves level by level: six
# branch levels, two to six buffers deep, and the deepest pixel
# synchronizers were the latest clock pins of core_clk on the chip of
# commit 5307a6a (3.59 ns at slow). 1,200 um gives every leaf one or two
# branch levels above it.
ALWAYS_ON_LEAF_BUFFER     ?= sg13g2_buf_4
ALWAYS_ON_BRANCH_BUFFER   ?= sg13g2_buf_8
ALWAYS_ON_LEAF_DIAMETER   ?= 200
ALWAYS_ON_BRANCH_DIAMETER ?= 1200
ALWAYS_ON_ROOT_STAGES     ?= 3
# Root gates whose drive feeds leaves built by the flow from their pin
# locations (cts.tcl, shared branches).
SHARED_BRANCH_GATES       ?= *u_frame_gate.u_gate *u_acquisition_gate.u_gate
SHARED_BRANCH_BUFFER      ?= sg13g2_buf_4
SHARED_BRANCH_DIAMETER    ?= 200
CLOCK_ROOT_INSET        ?= 20
CLOCK_PASS_CELLS        ?= sg13g2_buf_* sg13g2_inv_* sg13g2_mux2_*
CLOCK_MUX_CELLS         ?= sg13g2_mux2_*

# Pixel hit paths on the built tree (flow/hit_tree_balance.tcl): the six
# converters' clocks within HIT_TREE_CLOCK_MATCH of the latest at slow, and
# each synchronizer HIT_TREE_LEAD_MARGIN behind its later converter, each
# counted from its own clock. hit_skew.tcl allows no lead under zero and a
# converter difference of 0.136 ns at typical. From this stage's estimate
# to the routed chip the least lead at fast fell by 0.15 to 0.18 ns on the
# chip of commit 624aab6 and by 0.25 to 0.41 ns on that of commit 5307a6a,
# most of it in the free-running tree's root net, a 2 mm net whose routed
# delay at fast differed by 0.21 ns between the two chips. cts.tcl now
# builds no such net; the margin still covers the larger loss.
HIT_TREE_CLOCK_MATCH    ?= 0.04
HIT_TREE_LEAD_MARGIN    ?= 0.45
HIT_TREE_CLOCK_BUFFER   ?= sg13g2_buf_1

# Registers on port paths of these clocks are brought within half the
# target of the clock's mean arrival by buffers on their clock pins: those
# behind the outputs, those that the PORT_SKEW_INPUTS reach and the
# PORT_SKEW_REGISTERS.
PORT_SKEW_CLOCKS        ?= core_clk link_clk
PORT_SKEW_INPUTS        ?= cmd_data*
PORT_SKEW_REGISTERS     ?= *u_core_sync.u_first
PORT_SKEW_TARGET        ?= 0.5
PORT_CLOCK_BUFFER       ?= sg13g2_buf_2
PORT_CLOCK_BUFFERS_MAX  ?= 6

# The SRAMs' clock pins may lead their flops by this much at the slow
# corner, for their 0.85 ns input hold and their 6.42 ns read. Moving the
# pins up the trunk loaded it and delayed more registers than it helped, so
# the advance is off and hold repair pads the SRAM inputs instead.
SRAM_CLOCK_ADVANCE      ?= 0
SRAM_CLOCK_BUFFER       ?= sg13g2_buf_4

# Outputs timed against a forwarded clock leave through faster pads than
# the clock, so each gets this chain of delay cells ahead of its pad.
FORWARDED_DATA_DELAY_CELLS ?= sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1

# Ports held by case analysis in some mode whose nets still need a buffer
# tree: the scan enable reaches every scan flop and clock gate.
REPAIR_CASE_PORTS       ?= scan_enable test_mode

# Hold repair of the tree and global route stages. Routing took up to
# 0.11 ns of hold from paths repaired with a margin of 0.03 ns.
CTS_HOLD_MARGIN         ?= 0.1
HOLD_MAX_BUFFER_PERCENT ?= 20

# ----------------------------------------------------------------------------
# routing
# ----------------------------------------------------------------------------
MIN_ROUTING_LAYER   ?= Metal2
MAX_ROUTING_LAYER   ?= TopMetal1
MIN_CLOCK_LAYER     ?= Metal3
GRT_ADJUST_METAL2   ?= 0.65
GRT_ADJUST_METAL3   ?= 0.5
GRT_ADJUST_UPPER    ?= 0.15

# Sign-off extracts with the nominal rules once and scales the capacitance
# by corner: its SPEF files carry C_UNIT 1.12 PF at slow and 0.88 PF at
# fast. The flow's estimates and its reading of each extraction take the
# same scale, which closed a gap of 0.43 ns between the flow's setup slack
# and sign-off's on one long net of the first frozen chip.
RC_CAP_SCALE_SLOW   ?= 1.12
RC_CAP_SCALE_TYP    ?= 1.0
RC_CAP_SCALE_FAST   ?= 0.88

# Diodes: the converters' abstract has no antenna areas, so their pins get
# guards before global routing, and the router's leftovers get repair.
ANTENNA_DIODE           ?= sg13g2_antennanp
ANTENNA_GUARD_MACROS    ?= $(TDC_MASTER)
ANTENNA_ITERATIONS      ?= 5
ANTENNA_MARGIN          ?= 10
ANTENNA_ROUTE_ITERATIONS ?= 3

# Plain fillers only: the kit's decap cells break Metal1 spacing.
FILL_CELLS              ?= sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
DETAILED_ROUTE_END_ITERATION ?= 64

# ----------------------------------------------------------------------------
# repair on the routed chip
# ----------------------------------------------------------------------------
# Margins of the repair rounds on extracted parasitics. Slew is repaired to
# 60% of its limit: a gate left at 1.96 ns of slew into a flop (limit 2.5)
# gave a 0.68 ns setup time and missed setup by 0.40 ns at sign-off, where
# the flow's own analysis had read +0.05 ns. Sign-off read loads up to a
# tenth above the flow's on long nets, so capacitance keeps a third in hand.
# Hold keeps a few tens of picoseconds.
ECO_SLEW_MARGIN         ?= 40
ECO_CAP_MARGIN          ?= 35
ECO_HOLD_MARGIN         ?= 0.05

# The clock round, at the typical corner, gives the driver of each clock pin
# over ECO_CLOCK_SLEW (sign-off's limit is 0.15 ns) the next larger buffer,
# or splits its net behind the largest, and measures again after routing.
ECO_CLOCK_SLEW          ?= 0.11
ECO_CLOCK_BUFFERS       ?= sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
ECO_CLOCK_SPLIT_BUFFER  ?= sg13g2_buf_8

# The clock round also brings the six converter clocks within
# ECO_CONVERTER_CLOCK_MATCH of the latest at typical, with
# HIT_TREE_CLOCK_BUFFER cells on the early clock pins. One cell adds about
# 0.06 ns there, so a closer match would overshoot and delay the others.
ECO_CONVERTER_CLOCK_MATCH ?= 0.06

# The SRAM view limits its inputs to 0.5952 ns of slew at slow. repair_design
# leaves a pin over that where the slew comes from its driver's input, so
# the functional rounds buffer every SRAM input over ECO_SRAM_SLEW.
ECO_SRAM_MASTERS        ?= RM_IHPSG13_*
ECO_SRAM_SLEW           ?= 0.45
ECO_SRAM_BUFFER         ?= sg13g2_buf_2

# The electrical round mends every net over a slew or capacitance limit on
# the extraction: a buffer or inverter driver gets the next larger size, and
# any other driver an ECO_ELECTRICAL_BUFFER beside it.
ECO_ELECTRICAL_BUFFER   ?= sg13g2_buf_4

# Rounds: clock (typical), func twice, scan at both corners and at fast
# alone, then func once more on the extraction that the scan rounds left,
# the electrical round, and scan at fast last. Each round that routes nets
# ends with a clock round on its own database.

# ----------------------------------------------------------------------------
# final views
# ----------------------------------------------------------------------------
RCX_RULES               ?= $(PLATFORM_DIR)/rcx_patterns.rules
KLAYOUT_TECH            ?= $(PLATFORM_DIR)/sg13g2.lyt
KLAYOUT_MAP             ?= $(PLATFORM_DIR)/sg13g2.map
GDS_FILES               ?= $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
                           $(PLATFORM_DIR)/gds/sg13g2_io.gds \
                           $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
                           $(KIT_REF)/sg13g2_sram/gds/$(SRAM_MASTER).gds
KLAYOUT_KIT             ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
SEALRING_SCRIPT         ?= $(KLAYOUT_KIT)/tech/scripts/sealring.py

# Black boxes without layout, and cells kept free of fill.
GDS_EMPTY_CELLS         ?= $(TDC_MASTER)
FILL_FREE_CELLS         ?= $(SRAM_MASTER) $(TDC_MASTER) sg13g2_IOPad* bondpad_*
UPPER_FILL_CELLS        ?= $(SRAM_MASTER)
GDS_FILL                ?= 1

