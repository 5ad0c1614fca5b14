# ============================================================================
# ambient.mk : ambient counter saturation, a directed RTL run
# ============================================================================

# The run preloads the ambient counters through the design's hierarchy,
# which the sign-off mutant build flattens, so it is built here with
# LRC_AMBIENT_PRELOAD rather than under [[extra_bench]].
AMBIENT_DIR     ?= $(BUILD_DIR)/ambient
AMBIENT_BENCH   := $(AMBIENT_DIR)/obj/bench
AMBIENT_PERIOD  := 8.695
AMBIENT_THREADS := 4
AMBIENT_SOURCES := model/lrc_model_pkg.sv tb/sram_macro_model.sv tb/sync_stage_model.sv \
                   views/erding_tdc/erding_tdc_model.sv tb/erding_lrc_extra_tb.sv
AMBIENT_CELLS   := $(firstword $(TYP_LIB_FILES))
AMBIENT_PADS    := $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v

.PHONY: ambient-saturation

# ----------------------------------------------------------------------------
# build
# ----------------------------------------------------------------------------
# Kit cells are modelled from Liberty and the pads from the kit's models,
# as in the gate-level runs. prepare.tcl gets no netlist here.
$(AMBIENT_DIR)/cells.v: $(AMBIENT_CELLS) scripts/gate_sim/liberty_models.py
	@mkdir -p $(@D)
	python3 scripts/gate_sim/liberty_models.py $(AMBIENT_CELLS) $@ --skip sg13g2_dfrbpq_2

$(AMBIENT_DIR)/pads.v: $(AMBIENT_PADS) scripts/gate_sim/prepare.tcl
	@mkdir -p $(@D)
	tclsh scripts/gate_sim/prepare.tcl /dev/null $(AMBIENT_PADS) $(AMBIENT_DIR)

$(AMBIENT_BENCH): $(AMBIENT_DIR)/cells.v $(AMBIENT_DIR)/pads.v $(RTL_FILES) $(AMBIENT_SOURCES)
	@rm -rf $(AMBIENT_DIR)/obj
	@echo "verilator: building the extra bench with the preload, log $(AMBIENT_DIR)/build.log"
	verilator --binary -j $(AMBIENT_THREADS) --timing --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -DLRC_AMBIENT_PRELOAD \
	  --top-module erding_lrc_extra_tb -o bench --Mdir $(AMBIENT_DIR)/obj -Irtl \
	  $(firstword $(RTL_FILES)) model/lrc_model_pkg.sv $(AMBIENT_DIR)/cells.v $(AMBIENT_DIR)/pads.v \
	  tb/sram_macro_model.sv tb/sync_stage_model.sv views/erding_tdc/erding_tdc_model.sv \
	  $(wordlist 2,$(words $(RTL_FILES)),$(RTL_FILES)) tb/erding_lrc_extra_tb.sv \
	  > $(AMBIENT_DIR)/build.log 2>&1 || { tail -30 $(AMBIENT_DIR)/build.log; exit 1; }

# ----------------------------------------------------------------------------
# run
# ----------------------------------------------------------------------------
ambient-saturation: $(AMBIENT_BENCH)
	@$(AMBIENT_BENCH) +test=ambient +period_ns=$(AMBIENT_PERIOD) > $(AMBIENT_DIR)/ambient.log 2>&1; \
	status=$$?; \
	grep -E '^(run|checks|ERROR)' $(AMBIENT_DIR)/ambient.log | head -20; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(AMBIENT_DIR)/ambient.log && ! grep -q '^BENCH FAIL' $(AMBIENT_DIR)/ambient.log; then \
	  echo "ambient-saturation PASS"; \
	else \
	  echo "ambient-saturation FAIL, see $(AMBIENT_DIR)/ambient.log"; exit 1; \
	fi
