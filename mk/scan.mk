# ============================================================================
# scan.mk : scan shift simulation through every chain
# ============================================================================

NETLIST    ?= $(BUILD_DIR)/final/$(DESIGN).v
CHAINS     ?= $(BUILD_DIR)/place/scan_chains.txt
SCAN_OUT   ?= $(BUILD_DIR)/scan_shift
SCAN_SEED  ?= 1
SCAN_CASE  := tests/cases/scan_chain_broken.py
SCAN_SHIFT := python3 scripts/scan_shift.py --chains $(CHAINS) --seed $(SCAN_SEED)

.PHONY: scan-shift scan-shift-case

# ----------------------------------------------------------------------------
# netlist as built
# ----------------------------------------------------------------------------
scan-shift:
	$(SCAN_SHIFT) --netlist $(NETLIST) --out $(SCAN_OUT)/netlist

# ----------------------------------------------------------------------------
# broken chain, which the simulation must fail
# ----------------------------------------------------------------------------
# The case bypasses one flop of a chain in a copy of the netlist. It passes
# only when the simulation fails and names that chain.
scan-shift-case:
	@mkdir -p $(SCAN_OUT)/case
	python3 $(SCAN_CASE) $(NETLIST) $(CHAINS) $(SCAN_OUT)/case/broken.v
	@want="$$(sed -n 's/^# expect: //p' $(SCAN_CASE))"; \
	$(SCAN_SHIFT) --netlist $(SCAN_OUT)/case/broken.v --out $(SCAN_OUT)/case > $(SCAN_OUT)/case/scan_shift.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q -- "$$want" $(SCAN_OUT)/case/scan_shift.log; then \
	  echo "scan_chain_broken failed as expected: $$(grep -m1 -- "$$want" $(SCAN_OUT)/case/scan_shift.log)"; \
	else \
	  echo "scan_chain_broken NOT caught (exit $$status, wanted $$want), see $(SCAN_OUT)/case/scan_shift.log"; \
	  exit 1; \
	fi

# ----------------------------------------------------------------------------
# stitching on bad inputs
# ----------------------------------------------------------------------------
# Each case changes the global placement or the stitching script, and the
# stitch must stop with the message that the case names.
SCAN_STITCH_INPUT ?= $(BUILD_DIR)/place/global_place.odb
SCAN_STITCH_CASES := scan_pad_missing.tcl:FLW-0068 sync_scan.tcl:FLW-0069 scan_stitch_skip.sed:FLW-0067

.PHONY: scan-stitch-cases

scan-stitch-cases:
	@mkdir -p $(SCAN_OUT)/stitch_cases
	@status=0; \
	for entry in $(SCAN_STITCH_CASES); do \
	  name=$${entry%%:*}; want=$${entry##*:}; out=$(SCAN_OUT)/stitch_cases/$${name%.*}; \
	  script=""; stitch=flow/scan_stitch.tcl; \
	  if [ "$${name##*.}" = sed ]; then \
	    stitch=$$out.tcl; sed -f tests/cases/$$name flow/scan_stitch.tcl > $$stitch; \
	    if cmp -s flow/scan_stitch.tcl $$stitch; then echo "$$name left the script unchanged"; status=1; continue; fi; \
	  else \
	    script=tests/cases/$$name; \
	  fi; \
	  CASE_INPUT_ODB=$(SCAN_STITCH_INPUT) CASE_SCRIPT=$$script CASE_STITCH=$$stitch SCAN_CHAIN_REPORT=$$out.txt \
	    $(OPENROAD) tests/scan_stitch_case.tcl > $$out.log 2>&1; rc=$$?; \
	  if [ $$rc -ne 0 ] && grep -q -- "$$want" $$out.log; then \
	    echo "$$name failed as expected: $$(grep -m1 -- "$$want" $$out.log)"; \
	  else \
	    echo "$$name NOT caught (exit $$rc, wanted $$want), see $$out.log"; status=1; \
	  fi; \
	done; \
	exit $$status
