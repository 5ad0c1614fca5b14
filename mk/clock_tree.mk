# ============================================================================
# clock_tree.mk : clock skew, insertion delay and SRAM clock arrival
# ============================================================================

CLOCK_ODB        ?= $(ROUTE_ODB)
CLOCK_SPEF       ?= $(ECO_DIR)/final.spef
CLOCK_DIR        ?= $(BUILD_DIR)/clock_tree
CLOCK_MODES      ?= func scan mbist
CLOCK_CASE       := tests/cases/sram_clock_late.tcl

# An SRAM is clocked at least this long before the mean arrival at the flops
# around it.
SRAM_ADVANCE_MIN_NS ?= 0.0

.PHONY: clock-tree clock-tree-case

clock-tree: scripts/clock_tree_report.tcl scripts/clock_skew.tcl
	@mkdir -p $(CLOCK_DIR)
	@status=0; \
	$(foreach mode,$(CLOCK_MODES), \
	  CLOCK_MODE=$(mode) CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_SDC=$(MODE_SDC_$(mode)) \
	    CLOCK_REPORT=$(CLOCK_DIR)/clock_tree_$(mode).rpt SRAM_ADVANCE_MIN_NS=$(SRAM_ADVANCE_MIN_NS) \
	    $(OPENROAD) scripts/clock_tree_report.tcl > $(CLOCK_DIR)/clock_tree_$(mode).log 2>&1 || status=1; \
	  grep -h "^CLOCK-TREE" $(CLOCK_DIR)/clock_tree_$(mode).log \
	    || { echo "CLOCK-TREE FAIL: mode $(mode) gave no verdict"; status=1; };) \
	exit $$status

# ----------------------------------------------------------------------------
# bad input
# ----------------------------------------------------------------------------
# Passes only when the check fails on a copy of the database with one SRAM
# clocked late.
clock-tree-case: scripts/clock_tree_report.tcl $(CLOCK_CASE)
	@mkdir -p $(CLOCK_DIR)/case
	@CASE_INPUT_ODB=$(CLOCK_ODB) CASE_SCRIPT=$(CLOCK_CASE) CASE_OUTPUT_ODB=$(CLOCK_DIR)/case/sram_clock_late.odb \
	  $(OPENROAD) tests/apply_case.tcl > $(CLOCK_DIR)/case/apply.log 2>&1 \
	  || { echo "clock-tree-case: case not applied, see $(CLOCK_DIR)/case/apply.log"; exit 1; }
	@want="$$(sed -n 's/^# expect: //p' $(CLOCK_CASE))"; \
	if $(MAKE) --no-print-directory clock-tree CLOCK_ODB=$(CLOCK_DIR)/case/sram_clock_late.odb CLOCK_MODES=func \
	     CLOCK_DIR=$(CLOCK_DIR)/case > $(CLOCK_DIR)/case.log 2>&1; then \
	  echo "clock-tree-case: NOT caught, see $(CLOCK_DIR)/case.log"; exit 1; \
	elif grep -q -- "$$want" $(CLOCK_DIR)/case.log; then \
	  echo "clock-tree-case: failed as expected: $$(grep -m1 -- "$$want" $(CLOCK_DIR)/case.log)"; \
	else \
	  tail -5 $(CLOCK_DIR)/case.log; echo "clock-tree-case: failed without '$$want'"; exit 1; \
	fi
