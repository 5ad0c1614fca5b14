# ============================================================================
# clock_gating.mk : share of flops behind clock gates
# ============================================================================

GATING_NETLIST ?= $(SYNTH_NETLIST)
GATING_SDC     ?= $(FUNC_SDC)
GATING_DIR     ?= $(BUILD_DIR)/clock_gating
GATING_CASE    := tests/cases/clock_gating_bypass.sed

# the specification's share of flops behind clock gates, all clocks together
GATING_MIN_PCT := 90

.PHONY: clock-gating clock-gating-case

clock-gating: scripts/clock_gating.tcl
	@mkdir -p $(GATING_DIR)
	@GATING_NETLIST=$(GATING_NETLIST) GATING_SDC=$(GATING_SDC) GATING_MIN_PCT=$(GATING_MIN_PCT) \
	  $(OPENROAD) scripts/clock_gating.tcl > $(GATING_DIR)/clock_gating.log 2>&1; \
	status=$$?; \
	sed -n '/^clock  /,$$p' $(GATING_DIR)/clock_gating.log; \
	[ $$status -eq 0 ] && grep -q '^PASS clock_gating' $(GATING_DIR)/clock_gating.log \
	  || { tail -5 $(GATING_DIR)/clock_gating.log; exit 1; }

# ----------------------------------------------------------------------------
# bad input
# ----------------------------------------------------------------------------
# Passes only when the check fails on the edited netlist for the expected
# reason.
clock-gating-case: scripts/clock_gating.tcl $(GATING_CASE)
	@mkdir -p $(GATING_DIR)/case
	@sed -f $(GATING_CASE) $(GATING_NETLIST) > $(GATING_DIR)/case/netlist.v
	@cmp -s $(GATING_NETLIST) $(GATING_DIR)/case/netlist.v \
	  && { echo "clock-gating-case: $(GATING_CASE) left the netlist unchanged"; exit 1; } || true
	@want="$$(sed -n 's/^# expect: //p' $(GATING_CASE))"; \
	if $(MAKE) --no-print-directory clock-gating GATING_NETLIST=$(GATING_DIR)/case/netlist.v \
	     GATING_DIR=$(GATING_DIR)/case > $(GATING_DIR)/case.log 2>&1; then \
	  echo "clock-gating-case: NOT caught, see $(GATING_DIR)/case.log"; exit 1; \
	elif grep -q -- "$$want" $(GATING_DIR)/case.log; then \
	  echo "clock-gating-case: failed as expected: $$(grep -m1 -- "$$want" $(GATING_DIR)/case.log)"; \
	else \
	  tail -5 $(GATING_DIR)/case.log; echo "clock-gating-case: failed without '$$want'"; exit 1; \
	fi
