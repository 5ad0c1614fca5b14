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
.PRECIOUS: $(GATE_OUT)/%.vcd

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

# The limits stand at the slow corner, the first one here; typical is
# reported beside it. Each corner reads its own Liberty and the SPEF at
# sign-off's capacitance scale (RC_CAP_SCALE_SLOW, RC_CAP_SCALE_TYP).
POWER_CORNERS   := slow typ
POWER_LIB_FILES := $(SLOW_LIB_FILES) $(TYP_LIB_FILES)
POWER_LIBS_slow := $(addprefix $(GATE_OUT)/liberty/,$(notdir $(SLOW_LIB_FILES)))
POWER_LIBS_typ  := $(addprefix $(GATE_OUT)/liberty/,$(notdir $(TYP_LIB_FILES)))

define power_lib_rule
$(GATE_OUT)/liberty/$(notdir $(1)): $(1) scripts/gate_sim/power_liberty.py
	@mkdir -p $$(@D)
	python3 scripts/gate_sim/power_liberty.py $(1) $$@
endef
$(foreach lib,$(POWER_LIB_FILES),$(eval $(call power_lib_rule,$(lib))))

# Figures of one run at one corner, in POWER_DIR. A case file given as
# POWER_CASE changes the activity of every run (power-loads-case).
POWER_DIR     ?= $(GATE_OUT)
POWER_CASE    ?=
POWER_SCRIPTS := scripts/power.tcl scripts/gate_sim/load_design.tcl
POWER_FIGURES := $(foreach corner,$(POWER_CORNERS),$(POWER_RUNS:%=$(POWER_DIR)/power_%_$(corner).txt))

define power_run_rule
$(POWER_DIR)/power_$(1)_$(2).txt: $(GATE_OUT)/$(1).vcd $(POWER_SCRIPTS) $(POWER_LIBS_$(2)) $(NETLIST) $(SPEF) \
                                  $(FUNC_SDC) $(POWER_CASE)
	@mkdir -p $$(@D)
	POWER_RUN=$(1) POWER_CORNER=$(2) POWER_VCD=$$< POWER_NETLIST=$(NETLIST) POWER_SPEF=$(SPEF) \
	  POWER_FIGURES=$$@ POWER_LIBS="$(POWER_LIBS_$(2))" POWER_CASE=$(POWER_CASE) \
	  $(STA) -no_init -no_splash -threads 1 -exit scripts/power.tcl > $(POWER_DIR)/power_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(POWER_DIR)/power_$(1)_$(2).log; rm -f $$@; exit 1; }
endef
$(foreach corner,$(POWER_CORNERS),$(foreach run,$(POWER_RUNS),$(eval $(call power_run_rule,$(run),$(corner)))))

# Three sessions at a time, one thread each. The figures that were made
# are judged even when a session failed, and a missing one fails the check.
# The judge has a line of its own, so that make -n only prints it.
power-loads:
	@mkdir -p $(POWER_DIR); rm -f $(POWER_DIR)/power_runs.status; \
	$(MAKE) --no-print-directory -j3 -k $(POWER_FIGURES); echo $$? > $(POWER_DIR)/power_runs.status
	@tclsh scripts/gate_sim/power_loads.tcl $(POWER_DIR)/power_loads.rpt $(POWER_DIR)/power_loads.json \
	  $(IDLE_LIMIT) $(PARTIAL_LIMIT) "$(POWER_CORNERS)" $(POWER_FIGURES); check=$$?; \
	runs=$$(cat $(POWER_DIR)/power_runs.status 2>/dev/null || echo missing); \
	if [ "$$runs" != 0 ]; then echo "power-loads FAIL: the power runs ended with status $$runs, see $(POWER_DIR)/power_*.log"; fi; \
	[ "$$runs" = 0 ] && [ $$check -eq 0 ]

# The same runs' standard-cell power by class (clock trunks, clock gates,
# registers by unit, the rest) at one corner, outside make signoff.
BREAKDOWN_CORNER ?= slow

power-breakdown: $(POWER_RUNS:%=$(GATE_OUT)/power_%_$(BREAKDOWN_CORNER).txt)
	@for run in $(POWER_RUNS); do \
	  POWER_RUN=$$run POWER_CORNER=$(BREAKDOWN_CORNER) POWER_VCD=$(GATE_OUT)/$$run.vcd POWER_NETLIST=$(NETLIST) \
	    POWER_SPEF=$(SPEF) POWER_LIBS="$(POWER_LIBS_$(BREAKDOWN_CORNER))" \
	    BREAKDOWN_REPORT=$(GATE_OUT)/power_breakdown_$${run}_$(BREAKDOWN_CORNER).rpt \
	    $(STA) -no_init -no_splash -threads 1 -exit scripts/gate_sim/power_breakdown.tcl \
	    > $(GATE_OUT)/power_breakdown_$${run}_$(BREAKDOWN_CORNER).log 2>&1 & \
	done; wait; \
	for run in $(POWER_RUNS); do \
	  test -s $(GATE_OUT)/power_breakdown_$${run}_$(BREAKDOWN_CORNER).rpt \
	    || { echo "power-breakdown: no table for $$run"; exit 1; }; \
	  cat $(GATE_OUT)/power_breakdown_$${run}_$(BREAKDOWN_CORNER).rpt; \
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

# The case's activity goes into every run at every corner, and the whole
# check runs on the figures in a folder of the case's own.
power-loads-case: $(POWER_RUNS:%=$(GATE_OUT)/%.vcd)
	@out=$(call CASE_OUT,$(CASE_POWER)); rm -rf $$out; mkdir -p $$out; \
	$(MAKE) --no-print-directory power-loads POWER_DIR=$$out POWER_CASE=$(CASE_POWER) > $$out/check.log 2>&1; \
	echo $$? > $$out/check.status
	@out=$(call CASE_OUT,$(CASE_POWER)); rc=$$(cat $$out/check.status 2>/dev/null || echo missing); \
	caught=$$([ "$$rc" != 0 ] && [ "$$rc" != missing ] && echo 1 || echo 0); \
	while read -r want; do \
	  grep -q -F -- "$$want" $$out/check.log || { caught=0; echo "power-loads-case: missing '$$want'"; }; \
	done < <(sed -n 's/^# expect: //p' $(CASE_POWER)); \
	if [ $$caught -eq 1 ]; then \
	  echo "power-loads-case PASS: power-loads failed as expected:"; grep '^FAIL' $$out/check.log; \
	else \
	  echo "power-loads-case FAIL: power-loads not caught (exit $$rc), see $$out/check.log"; exit 1; fi
