# ============================================================================
# views.mk : hand-off views of the chip and the converter
# ============================================================================

VIEWS_DIR     := $(BUILD_DIR)/views
VIEW_CORNERS  := slow typ fast
TDC_BUILT_DIR := $(BUILD_DIR)/erding_tdc

VIEW_CAP_SCALE_slow := $(RC_CAP_SCALE_SLOW)
VIEW_CAP_SCALE_typ  := $(RC_CAP_SCALE_TYP)
VIEW_CAP_SCALE_fast := $(RC_CAP_SCALE_FAST)

CHIP_VIEWS := $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v \
              $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(DESIGN)_%.lib) \
              $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(DESIGN)_%.spef) \
              $(addprefix $(VIEWS_DIR)/sdc/,$(notdir $(FINAL_SDC)))
TDC_BUILT  := $(addprefix $(TDC_BUILT_DIR)/,erding_tdc.lef erding_tdc_slow.lib erding_tdc_typ.lib erding_tdc_fast.lib)

views: $(CHIP_VIEWS) $(TDC_BUILT)

# ----------------------------------------------------------------------------
# layout, abstract and netlist
# ----------------------------------------------------------------------------
$(VIEWS_DIR)/$(DESIGN).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

# Written by the session that writes the DEF.
$(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v: $(VIEWS_DIR)/%: $(FINAL_DEF)
	@mkdir -p $(@D)
	cp $(FINAL_DIR)/$* $@

# ----------------------------------------------------------------------------
# timing views
# ----------------------------------------------------------------------------
# Written by the final stage, one corner a session.
$(VIEWS_DIR)/$(DESIGN)_%.lib: $(FINAL_DIR)/$(DESIGN)_%.lib
	@mkdir -p $(@D)
	cp $< $@

# The nominal extraction with its C_UNIT scaled by corner, which is how
# sign-off and the flow read it.
$(VIEWS_DIR)/$(DESIGN)_%.spef: $(FINAL_DEF)
	@mkdir -p $(@D)
	@test -n "$(VIEW_CAP_SCALE_$*)" || { echo "views: no capacitance scale for corner $*"; exit 1; }
	awk -v scale=$(VIEW_CAP_SCALE_$*) 'NR <= 40 && !found && /^\*C_UNIT / \
	  {printf "*C_UNIT %.6g %s\n", $$2 * scale, $$3; found = 1; next} {print} END {exit !found}' \
	  $(FINAL_DIR)/$(DESIGN).spef > $@ || { rm -f $@; echo "views: no *C_UNIT line in $(FINAL_DIR)/$(DESIGN).spef"; exit 1; }

# Each mode's SDC with the files that it sources.
$(VIEWS_DIR)/sdc/%: $(FINAL_DIR)/sdc/%
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# converter views
# ----------------------------------------------------------------------------
# The generator writes beside itself, so a copy of it runs in the build
# folder. Sign-off holds the committed views equal to these ([[rebuilt]]).
$(TDC_BUILT) &: views/erding_tdc/generate_views.py
	@mkdir -p $(TDC_BUILT_DIR)
	cp $< $(TDC_BUILT_DIR)/
	python3 $(TDC_BUILT_DIR)/generate_views.py

# ----------------------------------------------------------------------------
# views against the layout
# ----------------------------------------------------------------------------
# Every port arc of each corner's Liberty view is compared with the routed
# chip timed flat in mode func, and every pin of the abstract with the GDS.
# CHECK_VIEWS_DIR may point at another build's views folder.
CHECK_VIEWS_DIR       ?= $(VIEWS_DIR)
CHECK_VIEWS_OUT       ?= $(BUILD_DIR)/check_views
CHECK_VIEWS_TOLERANCE ?= 0.010
CHECK_VIEWS_CORNERS   ?= slow typ fast

.PHONY: check-views check-views-timing check-views-abstract check-views-spef

# All three checks run, whichever fails.
check-views:
	@status=0; \
	$(MAKE) --no-print-directory check-views-timing || status=1; \
	$(MAKE) --no-print-directory check-views-abstract || status=1; \
	$(MAKE) --no-print-directory check-views-spef || status=1; \
	exit $$status

# One corner a session, as the views were written.
define check_views_timing_run
	@mkdir -p $(2); status=0; \
	for corner in $(CHECK_VIEWS_CORNERS); do \
	  case $$corner in slow) libs="$(MODEL_LIB_FILES_slow)";; typ) libs="$(MODEL_LIB_FILES_typ)";; \
	                   fast) libs="$(MODEL_LIB_FILES_fast)";; *) echo "FAIL views: unknown corner $$corner"; exit 1;; esac; \
	  model=$(1)/$(DESIGN)_$$corner.lib; test -n "$(3)" && [ $$corner = slow ] && model=$(3); \
	  VIEWS_CORNER=$$corner VIEWS_LIB_FILES="$$libs" VIEWS_MODEL_LIB=$$model \
	    VIEWS_NETLIST=$(1)/$(DESIGN).v VIEWS_SPEF=$(1)/$(DESIGN)_$$corner.spef VIEWS_SDC=$(1)/sdc/func.sdc \
	    VIEWS_TOLERANCE=$(CHECK_VIEWS_TOLERANCE) VIEWS_REPORT=$(2)/timing_$$corner.rpt \
	    sta -no_init -exit scripts/check_views_timing.tcl > $(2)/timing_$$corner.log 2>&1 || status=1; \
	  grep -E "^(FAIL|views )" $(2)/timing_$$corner.log | head -20; \
	  grep -q "^views $$corner:" $(2)/timing_$$corner.log || { echo "FAIL views $$corner: no summary, see $(2)/timing_$$corner.log"; status=1; }; \
	done; exit $$status
endef

CHECK_VIEWS_MODEL_SLOW ?=
CHECK_VIEWS_LEF        ?= $(CHECK_VIEWS_DIR)/$(DESIGN).lef

check-views-timing:
	$(call check_views_timing_run,$(CHECK_VIEWS_DIR),$(CHECK_VIEWS_OUT),$(CHECK_VIEWS_MODEL_SLOW))

# Pins of the abstract against the labelled pin shapes of the GDS.
define check_views_abstract_run
	@mkdir -p $(3)
	@$(PYTHON_EXE) scripts/check_views_abstract.py --lef $(1) --gds $(2) --map $(KLAYOUT_MAP) \
	  --report $(3)/abstract.rpt > $(3)/abstract.log 2>&1; status=$$?; \
	grep -E "^(FAIL|abstract)" $(3)/abstract.log | head -20; \
	grep -q "^abstract: " $(3)/abstract.log || { tail -5 $(3)/abstract.log; echo "FAIL abstract: no summary, see $(3)/abstract.log"; status=1; }; \
	exit $$status
endef

check-views-abstract:
	$(call check_views_abstract_run,$(CHECK_VIEWS_LEF),$(CHECK_VIEWS_DIR)/$(DESIGN).gds,$(CHECK_VIEWS_OUT))

# Each corner's SPEF view against sign-off's own extraction of the layout at
# that corner, which the sign-off run of make signoff leaves in its
# parasitics folder: the same nets, each with the same total capacitance and
# summed resistance within CHECK_VIEWS_SPEF_TOLERANCE.
CHECK_VIEWS_SPEF_REFERENCE ?= $(SIGNOFF_OUT)/parasitics
CHECK_VIEWS_SPEF_TOLERANCE ?= 0.001
CHECK_VIEWS_SPEF_slow      ?= $(CHECK_VIEWS_DIR)/$(DESIGN)_slow.spef
CHECK_VIEWS_SPEF_typ       ?= $(CHECK_VIEWS_DIR)/$(DESIGN)_typ.spef
CHECK_VIEWS_SPEF_fast      ?= $(CHECK_VIEWS_DIR)/$(DESIGN)_fast.spef
SIGNOFF_CORNER_slow        := slow_1p08V_125C
SIGNOFF_CORNER_typ         := typ_1p20V_25C
SIGNOFF_CORNER_fast        := fast_1p32V_m40C

check-views-spef: scripts/check_views_spef.py
	@mkdir -p $(CHECK_VIEWS_OUT); status=0; \
	$(foreach corner,$(CHECK_VIEWS_CORNERS), \
	  python3 scripts/check_views_spef.py --view $(CHECK_VIEWS_SPEF_$(corner)) \
	    --reference $(CHECK_VIEWS_SPEF_REFERENCE)/$(SIGNOFF_CORNER_$(corner)).spef --corner $(corner) \
	    --tolerance $(CHECK_VIEWS_SPEF_TOLERANCE) --report $(CHECK_VIEWS_OUT)/spef_$(corner).rpt \
	    > $(CHECK_VIEWS_OUT)/spef_$(corner).log 2>&1 || status=1; \
	  grep -E "^(FAIL|spef )" $(CHECK_VIEWS_OUT)/spef_$(corner).log | head -20; \
	  grep -q "^spef $(corner):" $(CHECK_VIEWS_OUT)/spef_$(corner).log || \
	    { echo "FAIL spef $(corner): no summary, see $(CHECK_VIEWS_OUT)/spef_$(corner).log"; status=1; };) \
	exit $$status

# ----------------------------------------------------------------------------
# bad inputs
# ----------------------------------------------------------------------------
# A slow view with the setup of tdi 50 ps late, an abstract with tdo moved
# 5 um, and a slow SPEF view with 10% more capacitance on tdo_core. Passes
# only when each check fails and names the changed pin or net.
VIEWS_CASE_DIR := $(CHECK_VIEWS_OUT)/case
VIEWS_CASES    := tests/cases/views_setup_shifted.awk tests/cases/views_pin_moved.awk tests/cases/views_cap_changed.awk

.PHONY: check-views-case

check-views-case: scripts/check_views_timing.tcl scripts/check_views_abstract.py scripts/check_views_spef.py $(VIEWS_CASES)
	@mkdir -p $(VIEWS_CASE_DIR)
	@awk -f tests/cases/views_setup_shifted.awk $(CHECK_VIEWS_DIR)/$(DESIGN)_slow.lib > $(VIEWS_CASE_DIR)/$(DESIGN)_slow.lib
	@awk -f tests/cases/views_pin_moved.awk $(CHECK_VIEWS_DIR)/$(DESIGN).lef > $(VIEWS_CASE_DIR)/$(DESIGN).lef
	@awk -f tests/cases/views_cap_changed.awk $(CHECK_VIEWS_DIR)/$(DESIGN)_slow.spef > $(VIEWS_CASE_DIR)/$(DESIGN)_slow.spef
	@status=0; \
	for name in views_setup_shifted views_pin_moved views_cap_changed; do \
	  case $$name in \
	    views_setup_shifted) copy=$(VIEWS_CASE_DIR)/$(DESIGN)_slow.lib; original=$(CHECK_VIEWS_DIR)/$(DESIGN)_slow.lib; \
	      target="check-views-timing CHECK_VIEWS_CORNERS=slow CHECK_VIEWS_MODEL_SLOW=$$copy";; \
	    views_pin_moved) copy=$(VIEWS_CASE_DIR)/$(DESIGN).lef; original=$(CHECK_VIEWS_DIR)/$(DESIGN).lef; \
	      target="check-views-abstract CHECK_VIEWS_LEF=$$copy";; \
	    views_cap_changed) copy=$(VIEWS_CASE_DIR)/$(DESIGN)_slow.spef; original=$(CHECK_VIEWS_DIR)/$(DESIGN)_slow.spef; \
	      target="check-views-spef CHECK_VIEWS_CORNERS=slow CHECK_VIEWS_SPEF_slow=$$copy";; \
	  esac; \
	  if cmp -s $$original $$copy; then echo "$$name: case left $$original unchanged"; status=1; continue; fi; \
	  want="$$(sed -n 's/^# expect: //p' tests/cases/$$name.awk)"; \
	  $(MAKE) --no-print-directory $$target CHECK_VIEWS_OUT=$(VIEWS_CASE_DIR)/$$name > $(VIEWS_CASE_DIR)/$$name.log 2>&1; \
	  rc=$$?; \
	  if [ $$rc -ne 0 ] && grep -q -F -- "$$want" $(VIEWS_CASE_DIR)/$$name.log; then \
	    printf "%-20s failed as expected: %s\n" $$name "$$(grep -m1 -F -- "$$want" $(VIEWS_CASE_DIR)/$$name.log)"; \
	  else \
	    printf "%-20s NOT caught (exit %d, wanted %s), see %s\n" $$name $$rc "$$want" $(VIEWS_CASE_DIR)/$$name.log; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
