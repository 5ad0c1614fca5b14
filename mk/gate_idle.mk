# ============================================================================
# gate_idle.mk : root gate activity and laser block, directed RTL runs
# ============================================================================

# The run counts the edges at the root gate outputs through the design's
# hierarchy, which the sign-off mutant build flattens, so it is built here
# with LRC_GATE_PROBE rather than under [[extra_bench]]. GATE_RTL_DIR builds
# it on a copy of the RTL, for hand mutants.
GATE_IDLE_DIR     ?= $(BUILD_DIR)/gate_idle
GATE_RTL_DIR      ?= rtl
GATE_IDLE_BENCH   := $(GATE_IDLE_DIR)/obj/bench
GATE_IDLE_THREADS := 4
GATE_RTL_FILES    := $(patsubst rtl/%,$(GATE_RTL_DIR)/%,$(RTL_FILES))

.PHONY: gate-idle laser-block

# ----------------------------------------------------------------------------
# build
# ----------------------------------------------------------------------------
# The kit cells and pads are those of the ambient run.
$(GATE_IDLE_BENCH): $(AMBIENT_DIR)/cells.v $(AMBIENT_DIR)/pads.v $(GATE_RTL_FILES) $(AMBIENT_SOURCES)
	@rm -rf $(GATE_IDLE_DIR)/obj
	@mkdir -p $(GATE_IDLE_DIR)
	@echo "verilator: building the extra bench with the gate probes, log $(GATE_IDLE_DIR)/build.log"
	verilator --binary -j $(GATE_IDLE_THREADS) --timing --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -DLRC_GATE_PROBE \
	  --top-module erding_lrc_extra_tb -o bench --Mdir $(GATE_IDLE_DIR)/obj -I$(GATE_RTL_DIR) \
	  $(firstword $(GATE_RTL_FILES)) model/lrc_model_pkg.sv $(AMBIENT_DIR)/cells.v $(AMBIENT_DIR)/pads.v \
	  tb/sram_macro_model.sv tb/sync_stage_model.sv views/erding_tdc/erding_tdc_model.sv \
	  $(wordlist 2,$(words $(GATE_RTL_FILES)),$(GATE_RTL_FILES)) tb/erding_lrc_extra_tb.sv \
	  > $(GATE_IDLE_DIR)/build.log 2>&1 || { tail -30 $(GATE_IDLE_DIR)/build.log; exit 1; }

# ----------------------------------------------------------------------------
# run
# ----------------------------------------------------------------------------
gate-idle: $(GATE_IDLE_BENCH)
	@start=$$(date +%s); \
	$(GATE_IDLE_BENCH) +test=gate_idle +period_ns=$(AMBIENT_PERIOD) > $(GATE_IDLE_DIR)/gate_idle.log 2>&1; \
	status=$$?; \
	grep -E '^(run|checks|ERROR)' $(GATE_IDLE_DIR)/gate_idle.log | head -40; \
	echo "run time $$(( $$(date +%s) - start )) s"; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(GATE_IDLE_DIR)/gate_idle.log && ! grep -q '^BENCH FAIL' $(GATE_IDLE_DIR)/gate_idle.log; then \
	  echo "gate-idle PASS"; \
	else \
	  echo "gate-idle FAIL, see $(GATE_IDLE_DIR)/gate_idle.log"; exit 1; \
	fi

# The laser block run checks the block flop against the strobe register
# through the hierarchy, on the same build.
laser-block: $(GATE_IDLE_BENCH)
	@start=$$(date +%s); \
	$(GATE_IDLE_BENCH) +test=laser_block +period_ns=$(AMBIENT_PERIOD) > $(GATE_IDLE_DIR)/laser_block.log 2>&1; \
	status=$$?; \
	grep -E '^(run|checks|ERROR)' $(GATE_IDLE_DIR)/laser_block.log | head -40; \
	echo "run time $$(( $$(date +%s) - start )) s"; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(GATE_IDLE_DIR)/laser_block.log && ! grep -q '^BENCH FAIL' $(GATE_IDLE_DIR)/laser_block.log; then \
	  echo "laser-block PASS"; \
	else \
	  echo "laser-block FAIL, see $(GATE_IDLE_DIR)/laser_block.log"; exit 1; \
	fi
