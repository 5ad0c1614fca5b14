# ============================================================================
# gatesim.mk : MBIST and load power on the final netlist
# ============================================================================

NETLIST        ?= $(BUILD_DIR)/final/$(DESIGN).v
SPEF           ?= $(BUILD_DIR)/final/$(DESIGN).spef
GATE_OUT       ?= build/gate_sim
GATE_THREADS   := 4
GATE_PERIOD    := 8.695
GATE_SEED      := 1
STA            ?= sta

# Every run's window lasts one frame of 28 shots of 128 cycles, the frame of
# the full-load and partial-load runs and the length of the idle run, so
# the three figures cover the same time.
POWER_CYCLES   := 3584
POWER_RUNS     := workload idle partial
IDLE_LIMIT     := 0.15
PARTIAL_LIMIT  := 0.40

GATE_SIM       := $(GATE_OUT)/sim
GATE_BENCH     := $(GATE_SIM)/obj/bench
GATE_SOURCES   := model/lrc_model_pkg.sv tb/sram_macro_model.sv tb/sync_stage_model.sv \
                  views/erding_tdc/erding_tdc_model.sv tb/erding_lrc_tb.sv
GATE_SCRIPTS   := scripts/gate_sim/bench_main.cpp scripts/gate_sim/trace.vlt
STDCELL_TYP    := $(firstword $(TYP_LIB_FILES))
IO_MODELS      := $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v

.PHONY: gate-mbist power-loads power-breakdown gate-mbist-case power-loads-case
.PRECIOUS: $(GATE_OUT)/%.vcd $(GATE_OUT)/power_%.txt

# ----------------------------------------------------------------------------
# simulation build
# ----------------------------------------------------------------------------
# The netlist's path is kept in a file, so that another netlist given on the
# command line rebuilds the simulation.
$(GATE_SIM)/netlist.source: FORCE
	@mkdir -p $(@D)
	@echo "$(abspath $(NETLIST))" | cmp -s - $@ || echo "$(abspath $(NETLIST))" > $@

$(GATE_SIM)/netlist.v: $(GATE_SIM)/netlist.source $(NETLIST) scripts/gate_sim/prepare.tcl
	tclsh scripts/gate_sim/prepare.tcl $(NETLIST) $(IO_MODELS) $(GATE_SIM)

$(GATE_SIM)/cells.v: $(STDCELL_TYP) scripts/gate_sim/liberty_models.py
	@mkdir -p $(@D)
	python3 scripts/gate_sim/liberty_models.py $(STDCELL_TYP) $@ --skip sg13g2_dfrbpq_2

$(GATE_BENCH): $(GATE_SIM)/netlist.v $(GATE_SIM)/cells.v $(GATE_SOURCES) $(GATE_SCRIPTS)
	@rm -rf $(GATE_SIM)/obj
	@echo "verilator: building the bench on $(NETLIST), log $(GATE_SIM)/build.log"
	@start=$$(date +%s); \
	verilator --cc --exe --build -j $(GATE_THREADS) --timing --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	  --trace --trace-underscore --x-initial unique --x-assign unique \
	  --output-split 20000 --output-split-cfuncs 2000 \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
	  --prefix Vbench --top-module erding_lrc_tb -o bench --Mdir $(GATE_SIM)/obj \
	  scripts/gate_sim/trace.vlt model/lrc_model_pkg.sv $(GATE_SIM)/cells.v $(GATE_SIM)/pads.v \
	  tb/sram_macro_model.sv tb/sync_stage_model.sv views/erding_tdc/erding_tdc_model.sv \
	  $(GATE_SIM)/netlist.v tb/erding_lrc_tb.sv scripts/gate_sim/bench_main.cpp \
	  > $(GATE_SIM)/build.log 2>&1 || { tail -30 $(GATE_SIM)/build.log; exit 1; }; \
	echo "verilator: $$(( $$(date +%s) - start )) s"

# ----------------------------------------------------------------------------
# MBIST
# ----------------------------------------------------------------------------
# The run passes only on the bench's own verdict, with every macro of the
# design in the simulated netlist.
GATE_MACROS := 12

gate-mbist: $(GATE_BENCH)
	@macros=$$(grep -c '^ *$(SRAM_MASTER) ' $(GATE_SIM)/netlist.v); \
	if [ "$$macros" -ne $(GATE_MACROS) ]; then \
	  echo "gate-mbist FAIL: $$macros macros in the netlist, expected $(GATE_MACROS)"; exit 1; fi; \
	start=$$(date +%s); \
	$(GATE_BENCH) +test=mbist +seed=$(GATE_SEED) +period_ns=$(GATE_PERIOD) > $(GATE_OUT)/mbist.log 2>&1; \
	status=$$?; \
	grep -E '^(run|checks|ERROR)' $(GATE_OUT)/mbist.log | head -20; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(GATE_OUT)/mbist.log && ! grep -q '^BENCH FAIL' $(GATE_OUT)/mbist.log; then \
	  echo "gate-mbist PASS: test=mbist on $(NETLIST), $$macros macros, $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "gate-mbist FAIL: test=mbist on $(NETLIST) (exit $$status), see $(GATE_OUT)/mbist.log"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# load power
# ----------------------------------------------------------------------------
# Each run is simulated twice: once for the window that the bench reports,
# then again, identically, with that window dumped.
$(GATE_OUT)/%.vcd: $(GATE_BENCH) scripts/gate_sim/activity.tcl
	tclsh scripts/gate_sim/activity.tcl $(GATE_BENCH) $* $(GATE_SEED) $(GATE_PERIOD) $(POWER_CYCLES) $@

POWER_LIBS := $(addprefix $(GATE_OUT)/liberty/,$(notdir $(TYP_LIB_FILES)))

define power_lib_rule
$(GATE_OUT)/liberty/$(notdir $(1)): $(1) scripts/gate_sim/power_liberty.py
	@mkdir -p $$(@D)
	python3 scripts/gate_sim/power_liberty.py $(1) $$@
endef
$(foreach lib,$(TYP_LIB_FILES),$(eval $(call power_lib_rule,$(lib))))

$(GATE_OUT)/power_%.txt: $(GATE_OUT)/%.vcd scripts/power.tcl $(POWER_LIBS) $(NETLIST) $(SPEF) $(FUNC_SDC)
	POWER_RUN=$* POWER_VCD=$< POWER_NETLIST=$(NETLIST) POWER_SPEF=$(SPEF) POWER_FIGURES=$@ POWER_LIBS="$(POWER_LIBS)" \
	  $(STA) -no_init -no_splash -threads 1 -exit scripts/power.tcl > $(GATE_OUT)/power_$*.log 2>&1 \
	  || { tail -20 $(GATE_OUT)/power_$*.log; rm -f $@; exit 1; }

# Three runs at a time, one thread each.
power-loads:
	@$(MAKE) --no-print-directory -j3 $(POWER_RUNS:%=$(GATE_OUT)/power_%.txt)
	tclsh scripts/gate_sim/power_loads.tcl $(GATE_OUT)/power_loads.rpt $(IDLE_LIMIT) $(PARTIAL_LIMIT) \
	  $(POWER_RUNS:%=$(GATE_OUT)/power_%.txt)

# The same runs' standard-cell power by class (clock trunks, clock gates,
# registers by unit, the rest), outside make signoff.
power-breakdown: $(POWER_RUNS:%=$(GATE_OUT)/power_%.txt)
	@for run in $(POWER_RUNS); do \
	  POWER_RUN=$$run POWER_VCD=$(GATE_OUT)/$$run.vcd POWER_NETLIST=$(NETLIST) POWER_SPEF=$(SPEF) \
	    POWER_LIBS="$(POWER_LIBS)" BREAKDOWN_REPORT=$(GATE_OUT)/power_breakdown_$$run.rpt \
	    $(STA) -no_init -no_splash -threads 1 -exit scripts/gate_sim/power_breakdown.tcl \
	    > $(GATE_OUT)/power_breakdown_$$run.log 2>&1 & \
	done; wait; \
	for run in $(POWER_RUNS); do \
	  test -s $(GATE_OUT)/power_breakdown_$$run.rpt || { echo "power-breakdown: no table for $$run"; exit 1; }; \
	  cat $(GATE_OUT)/power_breakdown_$$run.rpt; \
	done

# ----------------------------------------------------------------------------
# bad inputs
# ----------------------------------------------------------------------------
# Each target succeeds only when its check fails on the case, and for the
# reason that the case names on its "expect" line.
CASE_MBIST := tests/cases/mbist_write_tied.sed
CASE_POWER := tests/cases/power_full_activity.tcl
CASE_OUT    = $(GATE_OUT)/cases/$(basename $(notdir $(1)))

gate-mbist-case:
	@mkdir -p $(call CASE_OUT,$(CASE_MBIST))
	sed -f $(CASE_MBIST) $(NETLIST) > $(call CASE_OUT,$(CASE_MBIST))/$(DESIGN).v
	@if cmp -s $(NETLIST) $(call CASE_OUT,$(CASE_MBIST))/$(DESIGN).v; then \
	  echo "gate-mbist-case FAIL: the case left the netlist unchanged"; exit 1; fi
	@want="$$(sed -n 's/^# expect: //p' $(CASE_MBIST))"; \
	log=$(call CASE_OUT,$(CASE_MBIST))/check.log; \
	$(MAKE) --no-print-directory gate-mbist NETLIST=$(call CASE_OUT,$(CASE_MBIST))/$(DESIGN).v \
	  GATE_OUT=$(call CASE_OUT,$(CASE_MBIST)) > $$log 2>&1; rc=$$?; \
	if [ $$rc -ne 0 ] && grep -q -F -- "$$want" $(call CASE_OUT,$(CASE_MBIST))/mbist.log; then \
	  echo "gate-mbist-case PASS: gate-mbist failed as expected: $$(grep -m1 -F -- "$$want" $(call CASE_OUT,$(CASE_MBIST))/mbist.log)"; \
	else \
	  echo "gate-mbist-case FAIL: gate-mbist not caught (exit $$rc, wanted '$$want'), see $$log"; exit 1; fi

power-loads-case: $(POWER_RUNS:%=$(GATE_OUT)/power_%.txt)
	@mkdir -p $(call CASE_OUT,$(CASE_POWER))
	@out=$(call CASE_OUT,$(CASE_POWER)); \
	for run in idle partial; do \
	  POWER_RUN=$$run POWER_VCD=$(GATE_OUT)/$$run.vcd POWER_NETLIST=$(NETLIST) POWER_SPEF=$(SPEF) POWER_LIBS="$(POWER_LIBS)" \
	    POWER_FIGURES=$$out/power_$$run.txt POWER_CASE=$(CASE_POWER) \
	    $(STA) -no_init -no_splash -threads 1 -exit scripts/power.tcl > $$out/power_$$run.log 2>&1 \
	    || { echo "power-loads-case FAIL: no figures for $$run, see $$out/power_$$run.log"; exit 1; }; \
	done; \
	tclsh scripts/gate_sim/power_loads.tcl $$out/power_loads.rpt $(IDLE_LIMIT) $(PARTIAL_LIMIT) \
	  $(GATE_OUT)/power_workload.txt $$out/power_idle.txt $$out/power_partial.txt > $$out/check.log 2>&1; rc=$$?; \
	caught=$$([ $$rc -ne 0 ] && echo 1 || echo 0); \
	while read -r want; do \
	  grep -q -F -- "$$want" $$out/check.log || { caught=0; echo "power-loads-case: missing '$$want'"; }; \
	done < <(sed -n 's/^# expect: //p' $(CASE_POWER)); \
	if [ $$caught -eq 1 ]; then \
	  echo "power-loads-case PASS: power-loads failed as expected:"; grep '^FAIL' $$out/check.log; \
	else \
	  echo "power-loads-case FAIL: power-loads not caught (exit $$rc), see $$out/check.log"; exit 1; fi
