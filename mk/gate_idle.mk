# ============================================================================
# gate_idle.mk : directed RTL runs through the design hierarchy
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

.PHONY: gate-idle laser-block tail-cut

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
# One run of the probe build: its log is build/gate_idle/TEST.log, and the
# target passes only on BENCH PASS with no BENCH FAIL.
define gate_probe_run
	start=$$(date +%s); \
	$(GATE_IDLE_BENCH) +test=$(1) +period_ns=$(AMBIENT_PERIOD) > $(GATE_IDLE_DIR)/$(1).log 2>&1; \
	status=$$?; \
	grep -E '^(run|checks|ERROR)' $(GATE_IDLE_DIR)/$(1).log | head -40; \
	echo "run time $$(( $$(date +%s) - start )) s"; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(GATE_IDLE_DIR)/$(1).log && ! grep -q '^BENCH FAIL' $(GATE_IDLE_DIR)/$(1).log; then \
	  echo "$(2) PASS"; \
	else \
	  echo "$(2) FAIL, see $(GATE_IDLE_DIR)/$(1).log"; exit 1; \
	fi
endef

gate-idle: $(GATE_IDLE_BENCH)
	@$(call gate_probe_run,gate_idle,gate-idle)

# The laser block run checks the block flop against the strobe register
# through the hierarchy, on the same build.
laser-block: $(GATE_IDLE_BENCH)
	@$(call gate_probe_run,laser_block,laser-block)

# The tail run forces the first synchronizer stages of the FIFO read pointer
# and of the link reset in the core through the hierarchy, on the same build.
tail-cut: $(GATE_IDLE_BENCH)
	@$(call gate_probe_run,tail_cut,tail-cut)
