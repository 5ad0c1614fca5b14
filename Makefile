# ============================================================================
# Makefile : chip flow from synthesis to placement
# ============================================================================
SHELL := /bin/bash

include flow/settings.mk
-include mk/*.mk

export

OPENROAD  := openroad -no_init -exit
YOSYS     := yosys
STAGE_KEY := python3 scripts/stage_key.py
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FLOW_LIB  := $(wildcard flow/lib/*.tcl)

SYNTH_DIR     := $(BUILD_DIR)/synth
FLOORPLAN_DIR := $(BUILD_DIR)/floorplan
PLACE_DIR     := $(BUILD_DIR)/place

FLOORPLAN_ODB    := $(FLOORPLAN_DIR)/floorplan.odb
GLOBAL_PLACE_ODB := $(PLACE_DIR)/global_place.odb
PLACE_ODB        := $(PLACE_DIR)/place.odb

.PHONY: all synth floorplan global_place place reports ci ci-flow check-floorplan \
        test-checks picture clean-flow FORCE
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
SYNTH_VARS     := SYNTH_SCRIPT DONT_USE_CELLS
FLOORPLAN_VARS := DIE_SIZE CORE_SIZE IO_SEALRING_OFFSET IO_BONDPAD_SIZE IO_LENGTH IO_CORE_GAP \
                  IO_SITES IO_PAD_PITCH IO_FILLER_CELLS KEEPOUT_SIZE TRACK_PITCH_X TRACK_PITCH_Y \
                  ROW_HEIGHT MACRO_TCL CAPTURE_WIDTH SRAM_COLUMN_X SRAM_CHANNEL SRAM_MIN_SPACING SRAM_HALO \
                  TDC_COLUMN_X TDC_HALO SCAN_EXCLUDE PDN_TCL PDN_TOP_LAYER FLOW_SDC \
                  TECH_LEF SC_LEF IO_LEF BONDPAD_LEF SRAM_LEF TDC_LEF SLOW_LIB_FILES FAST_LIB_FILES \
                  DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER
GLOBAL_VARS    := PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY GRT_ADJUST_METAL2 \
                  GRT_ADJUST_METAL3 GRT_ADJUST_UPPER FLOW_SDC
PLACE_VARS     := SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN FLOW_SDC

SDC_FILES := $(wildcard constraints/*.sdc constraints/*.tcl) $(FLOW_SDC)

$(SYNTH_DIR)/synth.key: FORCE
	@$(STAGE_KEY) $@ --files $(SYNTH_SCRIPT) flow/abc.script design.json $(RTL_FILES) \
	  $(wildcard views/erding_tdc/*.lib) \
	  --vars $(foreach v,$(SYNTH_VARS),"$(v)=$($(v))")

$(FLOORPLAN_DIR)/floorplan.key: FORCE
	@$(STAGE_KEY) $@ --files $(SYNTH_NETLIST) flow/floorplan.tcl flow/pads.tcl flow/pad_table.tcl $(MACRO_TCL) \
	  flow/scan.tcl $(PDN_TCL) $(FLOW_LIB) $(SDC_FILES) $(TDC_LEF) $(PLATFORM_DIR)/tapcell.tcl \
	  --vars $(foreach v,$(FLOORPLAN_VARS),"$(v)=$($(v))")

$(PLACE_DIR)/global_place.key: FORCE
	@$(STAGE_KEY) $@ --files $(FLOORPLAN_DIR)/floorplan.key flow/global_place.tcl $(FLOW_LIB) $(SDC_FILES) \
	  --vars $(foreach v,$(GLOBAL_VARS),"$(v)=$($(v))")

$(PLACE_DIR)/place.key: FORCE
	@$(STAGE_KEY) $@ --files $(PLACE_DIR)/global_place.key flow/place.tcl $(FLOW_LIB) $(SDC_FILES) \
	  --vars $(foreach v,$(PLACE_VARS),"$(v)=$($(v))")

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

picture: build/$(DESIGN)_placed.png
build/$(DESIGN)_placed.png: $(PLACE_ODB) scripts/picture.py
	$(call run_stage,$(PLACE_DIR),klayout -zz -r scripts/picture.py -rd outline=$(PLACE_DIR)/place_outline.txt \
	  -rd out=$@,picture)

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

clean-flow:
	rm -rf $(FLOORPLAN_DIR) $(PLACE_DIR)

FORCE:
