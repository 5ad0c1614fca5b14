# ============================================================================
# Makefile : chip flow from synthesis to GDS and hand-off views
# ============================================================================
SHELL := /bin/bash

include flow/settings.mk

export

OPENROAD  := openroad -no_init -exit
YOSYS     := yosys
STAGE_KEY := python3 scripts/stage_key.py
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FLOW_LIB  := $(wildcard flow/lib/*.tcl)

SYNTH_DIR     := $(BUILD_DIR)/synth
FLOORPLAN_DIR := $(BUILD_DIR)/floorplan
PLACE_DIR     := $(BUILD_DIR)/place
CTS_DIR       := $(BUILD_DIR)/cts
ROUTE_DIR     := $(BUILD_DIR)/route
ECO_DIR       := $(BUILD_DIR)/eco
FINAL_DIR     := $(BUILD_DIR)/final

FLOORPLAN_ODB    := $(FLOORPLAN_DIR)/floorplan.odb
GLOBAL_PLACE_ODB := $(PLACE_DIR)/global_place.odb
PLACE_ODB        := $(PLACE_DIR)/place.odb
CTS_ODB          := $(CTS_DIR)/cts.odb
GLOBAL_ROUTE_ODB := $(ROUTE_DIR)/global_route.odb
ROUTED_ODB       := $(ROUTE_DIR)/final.odb
ROUTE_ODB        := $(ECO_DIR)/final.odb
FINAL_GDS        := $(FINAL_DIR)/$(DESIGN).gds

.PHONY: all synth floorplan global_place place cts global_route route eco final views reports \
        reports-cts reports-route reports-eco ci ci-flow check-floorplan test-checks deck-cases picture \
        picture-route run-tcl outline clean-flow FORCE
.DEFAULT_GOAL := place

# ----------------------------------------------------------------------------
# stage runner
# ----------------------------------------------------------------------------
# Each stage writes its log and its run time beside its database.
define run_stage
	@mkdir -p $(1)
	@start=$$(date +%s); \
	$(2) > $(1)/$(3).log 2>&1; status=$$?; \
	echo "$(3) $$(( $$(date +%s) - start )) s exit $$status" | tee $(1)/$(3).time; \
	if [ $$status -ne 0 ]; then tail -20 $(1)/$(3).log; exit $$status; fi
endef

# ----------------------------------------------------------------------------
# stage keys
# ----------------------------------------------------------------------------
# A key holds the hash of a stage's input files and settings and is rewritten
# only when that hash changes, so a stage reruns on content, not on dates.
# Each key names the upstream key as a prerequisite, so that the chain is
# hashed from synthesis down before any stage runs; otherwise a key read its
# upstream key before that was brought up to date, and the next make ran
# the stage again.
SYNTH_VARS     := SYNTH_SCRIPT DONT_USE_CELLS
FLOORPLAN_VARS := DIE_SIZE CORE_SIZE IO_SEALRING_OFFSET IO_BONDPAD_SIZE IO_LENGTH IO_CORE_GAP \
                  IO_SITES IO_PAD_PITCH IO_FILLER_CELLS KEEPOUT_SIZE TRACK_PITCH_X TRACK_PITCH_Y \
                  ROW_HEIGHT MACRO_TCL CAPTURE_WIDTH SRAM_COLUMN_X SRAM_CHANNEL SRAM_MIN_SPACING SRAM_HALO \
                  TDC_COLUMN_X TDC_HALO SCAN_EXCLUDE PDN_TCL PDN_TOP_LAYER FLOW_SDC \
                  TECH_LEF SC_LEF IO_LEF BONDPAD_LEF SRAM_LEF TDC_LEF SLOW_LIB_FILES FAST_LIB_FILES \
                  DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER \
                  RC_CAP_SCALE_SLOW RC_CAP_SCALE_TYP RC_CAP_SCALE_FAST
GLOBAL_VARS    := PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY GRT_ADJUST_METAL2 \
                  GRT_ADJUST_METAL3 GRT_ADJUST_UPPER FLOW_SDC
PLACE_VARS     := SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN ALWAYS_ON_CLUSTER ALWAYS_ON_CLUSTER_UTILIZATION FLOW_SDC
CTS_VARS       := CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE CTS_BUF_LIST CTS_ROOT_BUF \
                  CLOCK_GATE_CELLS CLOCK_TRUNK_CLOCK CLOCK_ROOT_GATES ROOT_GATES_AT_LOADS CLOCK_TRUNK_BUFFER CLOCK_TRUNK_FANOUT CLOCK_LIFTED_GATES \
                  ALWAYS_ON_LEAF_BUFFER ALWAYS_ON_BRANCH_BUFFER ALWAYS_ON_LEAF_DIAMETER ALWAYS_ON_BRANCH_DIAMETER ALWAYS_ON_ROOT_STAGES \
                  SHARED_BRANCH_GATES SHARED_BRANCH_BUFFER SHARED_BRANCH_DIAMETER \
                  CLOCK_ROOT_INSET CLOCK_PASS_CELLS CLOCK_MUX_CELLS PORT_SKEW_CLOCKS PORT_SKEW_INPUTS PORT_SKEW_REGISTERS PORT_SKEW_TARGET \
                  PORT_CLOCK_BUFFER PORT_CLOCK_BUFFERS_MAX FORWARDED_DATA_DELAY_CELLS \
                  SRAM_CLOCK_ADVANCE SRAM_CLOCK_BUFFER REPAIR_CASE_PORTS HOLD_MAX_BUFFER_PERCENT \
                  SETUP_SLACK_MARGIN CTS_HOLD_MARGIN FLOW_SDC \
                  HIT_TREE_CLOCK_MATCH HIT_TREE_LEAD_MARGIN HIT_TREE_CLOCK_BUFFER TDC_MASTER
GROUTE_VARS    := ANTENNA_DIODE ANTENNA_GUARD_MACROS ANTENNA_ITERATIONS ANTENNA_MARGIN \
                  MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER GRT_ADJUST_METAL2 GRT_ADJUST_METAL3 \
                  GRT_ADJUST_UPPER SETUP_SLACK_MARGIN CTS_HOLD_MARGIN HOLD_MAX_BUFFER_PERCENT FLOW_SDC
ROUTE_VARS     := FILL_CELLS DETAILED_ROUTE_END_ITERATION ANTENNA_DIODE ANTENNA_MARGIN \
                  ANTENNA_ROUTE_ITERATIONS MIN_ROUTING_LAYER MAX_ROUTING_LAYER RCX_RULES FLOW_SDC
ECO_VARS       := ECO_SLEW_MARGIN ECO_CAP_MARGIN ECO_HOLD_MARGIN SETUP_SLACK_MARGIN HOLD_MAX_BUFFER_PERCENT \
                  ECO_CLOCK_SLEW ECO_CLOCK_BUFFERS ECO_CLOCK_SPLIT_BUFFER ECO_SRAM_MASTERS ECO_SRAM_SLEW \
                  ECO_SRAM_BUFFER ECO_ELECTRICAL_BUFFER ECO_CONVERTER_CLOCK_MATCH HIT_TREE_CLOCK_BUFFER TDC_MASTER CLOCK_GATE_CELLS TYP_LIB_FILES \
                  FILL_CELLS DETAILED_ROUTE_END_ITERATION ANTENNA_DIODE ANTENNA_MARGIN ANTENNA_ROUTE_ITERATIONS \
                  RCX_RULES FUNC_SDC SCAN_SDC
FINAL_VARS     := RCX_RULES KLAYOUT_TECH KLAYOUT_MAP GDS_FILES GDS_EMPTY_CELLS FILL_FREE_CELLS UPPER_FILL_CELLS GDS_FILL \
                  DIE_SIZE FLOW_SDC SLOW_LIB_FILES FAST_LIB_FILES

SDC_FILES := $(wildcard constraints/*.sdc constraints/*.tcl) $(FLOW_SDC)

$(SYNTH_DIR)/synth.key: FORCE
	@$(STAGE_KEY) $@ --files $(SYNTH_SCRIPT) flow/abc.script design.json $(RTL_FILES) \
	  $(wildcard views/erding_tdc/*.lib) \
	  --vars $(foreach v,$(SYNTH_VARS),"$(v)=$($(v))")

$(FLOORPLAN_DIR)/floorplan.key: $(SYNTH_DIR)/synth.key FORCE
	@$(STAGE_KEY) $@ --files $(SYNTH_DIR)/synth.key flow/floorplan.tcl flow/pads.tcl flow/pad_table.tcl $(MACRO_TCL) \
	  flow/scan.tcl $(PDN_TCL) $(FLOW_LIB) $(SDC_FILES) $(TDC_LEF) $(PLATFORM_DIR)/tapcell.tcl \
	  --vars $(foreach v,$(FLOORPLAN_VARS),"$(v)=$($(v))")

$(PLACE_DIR)/global_place.key: $(FLOORPLAN_DIR)/floorplan.key FORCE
	@$(STAGE_KEY) $@ --files $(FLOORPLAN_DIR)/floorplan.key flow/global_place.tcl $(FLOW_LIB) $(SDC_FILES) \
	  --vars $(foreach v,$(GLOBAL_VARS),"$(v)=$($(v))")

$(PLACE_DIR)/place.key: $(PLACE_DIR)/global_place.key FORCE
	@$(STAGE_KEY) $@ --files $(PLACE_DIR)/global_place.key flow/place.tcl flow/synchronizer_fence.tcl flow/scan_stitch.tcl flow/hit_balance.tcl flow/hit_paths.tcl $(FLOW_LIB) \
	  $(SDC_FILES) --vars $(foreach v,$(PLACE_VARS),"$(v)=$($(v))")

$(CTS_DIR)/cts.key: $(PLACE_DIR)/place.key FORCE
	@$(STAGE_KEY) $@ --files $(PLACE_DIR)/place.key flow/cts.tcl flow/hit_tree_balance.tcl flow/hit_paths.tcl flow/scan_hold.tcl scripts/clock_skew.tcl \
	  $(FLOW_LIB) $(SDC_FILES) \
	  --vars $(foreach v,$(CTS_VARS),"$(v)=$($(v))")

$(ROUTE_DIR)/global_route.key: $(CTS_DIR)/cts.key FORCE
	@$(STAGE_KEY) $@ --files $(CTS_DIR)/cts.key flow/global_route.tcl scripts/clock_skew.tcl $(FLOW_LIB) \
	  $(SDC_FILES) --vars $(foreach v,$(GROUTE_VARS),"$(v)=$($(v))")

$(ROUTE_DIR)/route.key: $(ROUTE_DIR)/global_route.key FORCE
	@$(STAGE_KEY) $@ --files $(ROUTE_DIR)/global_route.key flow/route.tcl flow/parasitics.tcl \
	  $(FLOW_LIB) $(SDC_FILES) --vars $(foreach v,$(ROUTE_VARS),"$(v)=$($(v))")

$(ECO_DIR)/eco.key: $(ROUTE_DIR)/route.key FORCE
	@$(STAGE_KEY) $@ --files $(ROUTE_DIR)/route.key flow/eco.tcl flow/hit_paths.tcl flow/parasitics.tcl scripts/clock_skew.tcl \
	  $(FLOW_LIB) $(SDC_FILES) --vars $(foreach v,$(ECO_VARS),"$(v)=$($(v))")

$(FINAL_DIR)/final.key: $(ECO_DIR)/eco.key FORCE
	@$(STAGE_KEY) $@ --files $(ECO_DIR)/eco.key flow/final.tcl flow/timing_model.tcl flow/parasitics.tcl \
	  scripts/stream_gds.py $(FLOW_LIB) $(SDC_FILES) --vars $(foreach v,$(FINAL_VARS),"$(v)=$($(v))")

# ----------------------------------------------------------------------------
# stages
# ----------------------------------------------------------------------------
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.key
	$(call run_stage,$(SYNTH_DIR),SYNTH_OUT=$(SYNTH_DIR) TMPDIR=/tmp $(YOSYS) -q -c $(SYNTH_SCRIPT),synth)

floorplan: $(FLOORPLAN_ODB)
$(FLOORPLAN_ODB): $(FLOORPLAN_DIR)/floorplan.key $(SYNTH_NETLIST)
	$(call run_stage,$(FLOORPLAN_DIR),$(OPENROAD) flow/floorplan.tcl,floorplan)

global_place: $(GLOBAL_PLACE_ODB)
$(GLOBAL_PLACE_ODB): $(PLACE_DIR)/global_place.key $(FLOORPLAN_ODB)
	$(call run_stage,$(PLACE_DIR),$(OPENROAD) flow/global_place.tcl,global_place)

place: $(PLACE_ODB)
$(PLACE_ODB): $(PLACE_DIR)/place.key $(GLOBAL_PLACE_ODB)
	$(call run_stage,$(PLACE_DIR),$(OPENROAD) flow/place.tcl,place)

cts: $(CTS_ODB)
$(CTS_ODB): $(CTS_DIR)/cts.key $(PLACE_ODB)
	$(call run_stage,$(CTS_DIR),$(OPENROAD) flow/cts.tcl,cts)
	$(call run_stage,$(CTS_DIR),$(OPENROAD) flow/scan_hold.tcl,scan_hold)

# Global routing stops on overflow, so detailed routing starts only from a
# clean global route.
global_route: $(GLOBAL_ROUTE_ODB)
$(GLOBAL_ROUTE_ODB): $(ROUTE_DIR)/global_route.key $(CTS_ODB)
	$(call run_stage,$(ROUTE_DIR),$(OPENROAD) flow/global_route.tcl,global_route)

route: $(ROUTED_ODB)
$(ROUTED_ODB): $(ROUTE_DIR)/route.key $(GLOBAL_ROUTE_ODB)
	$(call run_stage,$(ROUTE_DIR),$(OPENROAD) flow/route.tcl,route)

# Repair rounds on the extracted routed chip, one mode a session: electrical
# limits, setup and hold in func, twice, since routing the first round's
# changes moves slack by a few tenths, then hold in scan, then hold in scan
# at the fast corner alone, where the scan outputs meet the forwarded clock,
# functional repair once more, the electrical round on the extraction, and
# scan at fast last.
eco: $(ROUTE_ODB)
$(ROUTE_ODB): $(ECO_DIR)/eco.key $(ROUTED_ODB)
	$(call run_stage,$(ECO_DIR),ECO_MODE=clock ECO_CORNER=typ ECO_SDC=$(FUNC_SDC) ECO_FROM=route/final \
	  ECO_FROM_SPEF=$(ROUTE_DIR)/route.spef ECO_TO=eco/clock $(OPENROAD) flow/eco.tcl,eco_clock)
	$(call run_stage,$(ECO_DIR),ECO_MODE=func ECO_SDC=$(FUNC_SDC) ECO_FROM=eco/clock \
	  ECO_FROM_SPEF=$(ECO_DIR)/clock.spef ECO_TO=eco/func $(OPENROAD) flow/eco.tcl,eco_func)
	$(call run_stage,$(ECO_DIR),ECO_MODE=func ECO_ROUND=func_second ECO_SDC=$(FUNC_SDC) ECO_FROM=eco/func \
	  ECO_FROM_SPEF=$(ECO_DIR)/func.spef ECO_TO=eco/func_second $(OPENROAD) flow/eco.tcl,eco_func_second)
	$(call run_stage,$(ECO_DIR),ECO_MODE=scan ECO_SDC=$(SCAN_SDC) ECO_FROM=eco/func_second \
	  ECO_FROM_SPEF=$(ECO_DIR)/func_second.spef ECO_TO=eco/scan $(OPENROAD) flow/eco.tcl,eco_scan)
	$(call run_stage,$(ECO_DIR),ECO_MODE=scan ECO_CORNER=fast ECO_SDC=$(SCAN_SDC) ECO_FROM=eco/scan \
	  ECO_FROM_SPEF=$(ECO_DIR)/scan.spef ECO_TO=eco/scan_fast $(OPENROAD) flow/eco.tcl,eco_scan_fast)
	$(call run_stage,$(ECO_DIR),ECO_MODE=func ECO_ROUND=func_last ECO_SDC=$(FUNC_SDC) ECO_FROM=eco/scan_fast \
	  ECO_FROM_SPEF=$(ECO_DIR)/scan_fast.spef ECO_TO=eco/func_last $(OPENROAD) flow/eco.tcl,eco_func_last)
	$(call run_stage,$(ECO_DIR),ECO_MODE=electrical ECO_SDC=$(FUNC_SDC) ECO_FROM=eco/func_last \
	  ECO_FROM_SPEF=$(ECO_DIR)/func_last.spef ECO_TO=eco/electrical $(OPENROAD) flow/eco.tcl,eco_electrical)
	$(call run_stage,$(ECO_DIR),ECO_MODE=scan ECO_CORNER=fast ECO_ROUND=scan_fast_last ECO_SDC=$(SCAN_SDC) \
	  ECO_FROM=eco/electrical ECO_FROM_SPEF=$(ECO_DIR)/electrical.spef ECO_TO=eco/final \
	  $(OPENROAD) flow/eco.tcl,eco_scan_fast_last)

# ----------------------------------------------------------------------------
# final views
# ----------------------------------------------------------------------------
FINAL_DEF   := $(FINAL_DIR)/$(DESIGN).def
FINAL_LIBS  := $(FINAL_DIR)/$(DESIGN)_slow.lib $(FINAL_DIR)/$(DESIGN)_typ.lib $(FINAL_DIR)/$(DESIGN)_fast.lib
FINAL_SDC   := $(addprefix $(FINAL_DIR)/sdc/,$(notdir $(wildcard constraints/*.sdc constraints/*.tcl)))
SEALRING    := $(FINAL_DIR)/sealring.gds

final: $(FINAL_GDS) views
views: $(FINAL_DEF) $(FINAL_LIBS) $(FINAL_SDC)

# Netlist, DEF, abstract LEF and SPEF come from one session.
$(FINAL_DEF): $(FINAL_DIR)/final.key $(ROUTE_ODB)
	$(call run_stage,$(FINAL_DIR),$(OPENROAD) flow/final.tcl,final)

# One corner a session, since a second loaded corner leaks its delays into
# the other's view.
MODEL_LIB_FILES_slow := $(SLOW_LIB_FILES)
MODEL_LIB_FILES_typ  := $(TYP_LIB_FILES)
MODEL_LIB_FILES_fast := $(FAST_LIB_FILES)
$(FINAL_DIR)/$(DESIGN)_%.lib: $(FINAL_DEF) flow/timing_model.tcl
	$(call run_stage,$(FINAL_DIR),MODEL_CORNER=$* MODEL_LIB_FILES="$(MODEL_LIB_FILES_$*)" MODEL_LIB=$@ \
	  $(OPENROAD) flow/timing_model.tcl,timing_model_$*)

$(FINAL_DIR)/sdc/%: constraints/% $(FINAL_DIR)/final.key
	@mkdir -p $(dir $@)
	cp $< $@

$(SEALRING): $(FINAL_DIR)/final.key
	$(call run_stage,$(FINAL_DIR),PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_KIT) klayout -n sg13g2 -zz \
	  -r $(SEALRING_SCRIPT) -rd width=$(DIE_SIZE) -rd height=$(DIE_SIZE) -rd output=$@,sealring)

$(FINAL_GDS): $(FINAL_DEF) $(SEALRING) scripts/stream_gds.py
	$(call run_stage,$(FINAL_DIR),klayout -zz -r scripts/stream_gds.py \
	  -rd def_file=$(FINAL_DEF) -rd tech_file=$(KLAYOUT_TECH) -rd map_file=$(KLAYOUT_MAP) \
	  -rd lef_files="$(TECH_LEF) $(SC_LEF) $(IO_LEF) $(BONDPAD_LEF) $(SRAM_LEF) $(TDC_LEF)" \
	  -rd gds_files="$(GDS_FILES)" -rd seal_file=$(SEALRING) -rd out_file=$@ -rd top=$(DESIGN) \
	  -rd keepout="$$(cat $(FINAL_DIR)/keepout.txt)" -rd empty_cells="$(GDS_EMPTY_CELLS)" \
	  -rd macro_cells="$(FILL_FREE_CELLS)" -rd upper_fill_cells="$(UPPER_FILL_CELLS)" \
	  -rd fill=$(GDS_FILL),stream_gds)

# ----------------------------------------------------------------------------
# reports
# ----------------------------------------------------------------------------
# Each mode's SDC is read in a session of its own.
REPORT_CONGESTION ?= 1
MODE_SDC_func  := $(FUNC_SDC)
MODE_SDC_scan  := $(SCAN_SDC)
MODE_SDC_mbist := $(MBIST_SDC)

reports: $(foreach m,$(REPORT_MODES),$(PLACE_DIR)/place_timing_$(m).rpt)
$(PLACE_DIR)/place_timing_%.rpt: $(PLACE_ODB) flow/report.tcl flow/lib/reports.tcl $(SDC_FILES)
	$(call run_stage,$(PLACE_DIR),REPORT_STAGE=place REPORT_MODE=$* REPORT_SDC=$(MODE_SDC_$*) \
	  $(OPENROAD) flow/report.tcl,report_$*)

# Each mode is timed with both corners, then at each corner alone for the
# forwarded clock. The stem is MODE or MODE_CORNER.
REPORT_RUNS = $(foreach m,$(REPORT_MODES),$(m) $(m)_slow $(m)_fast)
report_env  = REPORT_MODE=$(word 1,$(subst _, ,$(1))) REPORT_CORNER=$(word 2,$(subst _, ,$(1))) \
              REPORT_SDC=$(MODE_SDC_$(word 1,$(subst _, ,$(1)))) REPORT_CONGESTION=0

reports-cts: $(foreach r,$(REPORT_RUNS),$(CTS_DIR)/cts_timing_$(r).rpt)
$(CTS_DIR)/cts_timing_%.rpt: $(CTS_ODB) flow/report.tcl flow/lib/reports.tcl scripts/clock_skew.tcl $(SDC_FILES)
	$(call run_stage,$(CTS_DIR),REPORT_STAGE=cts $(call report_env,$*) $(OPENROAD) flow/report.tcl,report_$*)

reports-route: $(foreach r,$(REPORT_RUNS),$(ROUTE_DIR)/route_timing_$(r).rpt)
$(ROUTE_DIR)/route_timing_%.rpt: $(ROUTED_ODB) flow/report.tcl flow/lib/reports.tcl scripts/clock_skew.tcl $(SDC_FILES)
	$(call run_stage,$(ROUTE_DIR),REPORT_STAGE=route REPORT_DB=final $(call report_env,$*) \
	  $(OPENROAD) flow/report.tcl,report_$*)

reports-eco: $(foreach r,$(REPORT_RUNS),$(ECO_DIR)/eco_timing_$(r).rpt)
$(ECO_DIR)/eco_timing_%.rpt: $(ROUTE_ODB) flow/report.tcl flow/lib/reports.tcl scripts/clock_skew.tcl $(SDC_FILES)
	$(call run_stage,$(ECO_DIR),REPORT_STAGE=eco REPORT_DB=final $(call report_env,$*) \
	  $(OPENROAD) flow/report.tcl,report_$*)

picture: build/$(DESIGN)_placed.png
build/$(DESIGN)_placed.png: $(PLACE_ODB) scripts/picture.py
	$(call run_stage,$(PLACE_DIR),klayout -zz -r scripts/picture.py -rd outline=$(PLACE_DIR)/place_outline.txt \
	  -rd out=$@,picture)

picture-route: build/$(DESIGN)_routed.png
build/$(DESIGN)_routed.png: $(FINAL_GDS) scripts/picture_routed.py
	$(call run_stage,$(FINAL_DIR),klayout -zz -r scripts/picture_routed.py -rd gds=$(FINAL_GDS) \
	  -rd out=$@ -rd size=800,picture_routed)

# ----------------------------------------------------------------------------
# checks
# ----------------------------------------------------------------------------
# CI runs the flow through global placement, whose stages stop on an
# unconstrained endpoint, an SDC name that matches nothing, an illegal macro
# or an unconnected supply.
ci:
	@bash scripts/ci.sh

ci-flow: $(GLOBAL_PLACE_ODB)
	@echo "ci-flow passed: synthesis, floorplan and global placement checks"

CHECK_ODB      ?= $(PLACE_ODB)
CHECK_SETTINGS ?= flow/settings.mk

check-floorplan: $(CHECK_ODB)
	CHECK_ODB=$(CHECK_ODB) CHECK_SETTINGS="$(CHECK_SETTINGS)" $(OPENROAD) scripts/check_floorplan.tcl

# Every case must make its check fail, and only through that check.
test-checks: $(PLACE_ODB)
	@bash tests/run_check_cases.sh

# Sign-off's own DRC decks on cases of known marker count.
deck-cases:
	@bash tests/run_deck_cases.sh

# Hit paths of every pixel against its synchronizer, at each corner, on the
# latest placed or routed database.
SKEW_ODB ?= $(PLACE_ODB)
define hit_skew_run
	status=0; test -f $(1) || { echo "hit-skew: $(1) is missing"; exit 1; }; \
	for corner in slow typical fast; do \
	  SKEW_CORNER=$$corner SKEW_ODB=$(1) SKEW_REPORT=$(BUILD_DIR)/hit_skew_$$corner.rpt \
	    $(OPENROAD) scripts/hit_skew.tcl > $(BUILD_DIR)/hit_skew_$$corner.log 2>&1 || status=1; \
	  tail -1 $(BUILD_DIR)/hit_skew_$$corner.log; \
	done; exit $$status
endef

hit-skew: $(SKEW_ODB)
	@$(call hit_skew_run,$(SKEW_ODB))

# The outline is fixed at RTL freeze from the synthesized netlist and
# committed as flow/outline.mk.
OUTLINE_UTILIZATION := 0.52
outline: $(SYNTH_NETLIST) scripts/derive_outline.py
	python3 scripts/derive_outline.py --stat $(SYNTH_DIR)/stat_all.rpt --top $(DESIGN) \
	  --lef $(SC_LEF) $(IO_LEF) $(SRAM_LEF) $(TDC_LEF) --utilization $(OUTLINE_UTILIZATION) \
	  --keepout $(KEEPOUT_SIZE) --ring $(IO_SEALRING_OFFSET) $(IO_BONDPAD_SIZE) $(IO_LENGTH) $(IO_CORE_GAP) \
	  --pads $(IO_SITES) --pad-width 80 --min-gap 1 --output flow/outline.mk

# Any OpenROAD script with the flow's settings, for inspection.
run-tcl:
	$(OPENROAD) $(SCRIPT)

clean-flow:
	rm -rf $(FLOORPLAN_DIR) $(PLACE_DIR) $(CTS_DIR) $(ROUTE_DIR) $(ECO_DIR) $(FINAL_DIR)

FORCE:

# ----------------------------------------------------------------------------
# project checks and models, after the flow's variables
# ----------------------------------------------------------------------------
-include mk/*.mk
