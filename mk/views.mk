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
