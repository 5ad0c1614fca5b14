# ============================================================================
# four_state.mk : four-state Icarus simulation of the netlist after reset
# ============================================================================

# NETLIST given on the command line selects the netlist. Another file's
# default for NETLIST is not taken, so the synthesized netlist stays the
# default here.
FOUR_STATE_NETLIST := $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(BUILD_DIR)/synth/$(DESIGN).v)

FOUR_STATE_DIR   ?= $(BUILD_DIR)/four_state
FOUR_STATE_CASE  := tests/cases/four_state_laser_block.sed
FOUR_STATE_EDIT  ?=
FOUR_STATE_BENCH := tb/four_state_tb.sv
FOUR_STATE_LIMIT := 600
IVERILOG         ?= iverilog
VVP              ?= vvp

# Kit and black-box models. The bench's own SRAM model needs the reference
# model's package, which Icarus cannot read, so the kit's SRAM model serves.
FOUR_STATE_KIT    = $(PDK_ROOT)/ihp-sg13g2/libs.ref
FOUR_STATE_MODELS = $(FOUR_STATE_KIT)/sg13g2_sram/verilog/$(SRAM_MASTER).v \
                    $(FOUR_STATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                    views/erding_tdc/erding_tdc_model.sv \
                    tb/sync_stage_model.sv
FOUR_STATE_LIBS   = $(FOUR_STATE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                    $(FOUR_STATE_KIT)/sg13g2_io/verilog/sg13g2_io.v

.PHONY: four-state four-state-case

# ----------------------------------------------------------------------------
# simulation
# ----------------------------------------------------------------------------
# $(1) folder, $(2) sed script applied to the netlist or empty. The kit's
# sg13g2_dfrbpq_2 is taken out of a copy of its models, since the bench's
# late-resolving synchronizer model replaces it, and the bond pads, which
# have no model, are taken out of a copy of the netlist.
define four_state_run
	@mkdir -p $(1)
	@awk '/^module sg13g2_dfrbpq_2 /{skip = 1; found = 1} !skip {print} \
	  skip && /^endmodule/ {skip = 0} END {exit !found}' \
	  $(FOUR_STATE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v > $(1)/stdcell.v \
	  || { echo "FOUR-STATE FAIL: no sg13g2_dfrbpq_2 in the kit's models"; exit 1; }
	@sed '/^ *bondpad_70x70 /d' $(FOUR_STATE_NETLIST) > $(1)/netlist.v
	$(if $(2),@sed -f $(2) $(1)/netlist.v > $(1)/netlist_case.v; \
	  cmp -s $(1)/netlist.v $(1)/netlist_case.v \
	  && { echo "FOUR-STATE FAIL: $(2) left the netlist unchanged"; exit 1; }; \
	  mv $(1)/netlist_case.v $(1)/netlist.v)
	@start=$$(date +%s); \
	$(IVERILOG) -g2012 -s four_state_tb -o $(1)/four_state.vvp $(FOUR_STATE_BENCH) $(1)/netlist.v \
	  $(FOUR_STATE_MODELS) -l $(1)/stdcell.v $(addprefix -l ,$(FOUR_STATE_LIBS)) \
	  > $(1)/compile.log 2>&1 \
	  || { grep -v 'ifnone' $(1)/compile.log | head -20; echo "FOUR-STATE FAIL: compile, see $(1)/compile.log"; exit 1; }; \
	timeout $(FOUR_STATE_LIMIT) $(VVP) -n $(1)/four_state.vvp > $(1)/four_state.log 2>&1; \
	status=$$?; \
	grep -E '^(checking|samples|unknown|readout_data|ERROR|UNKNOWN|FOUR-STATE)' $(1)/four_state.log; \
	echo "four-state $(FOUR_STATE_NETLIST): $$(( $$(date +%s) - start )) s, exit $$status"; \
	[ $$status -eq 0 ] && grep -q '^FOUR-STATE PASS' $(1)/four_state.log
endef

four-state: $(FOUR_STATE_BENCH)
	$(call four_state_run,$(FOUR_STATE_DIR),$(FOUR_STATE_EDIT))

# ----------------------------------------------------------------------------
# bad input
# ----------------------------------------------------------------------------
# Passes only when the simulation fails and names the expected output.
four-state-case: $(FOUR_STATE_BENCH) $(FOUR_STATE_CASE)
	@mkdir -p $(FOUR_STATE_DIR)
	@want="$$(sed -n 's/^# expect: //p' $(FOUR_STATE_CASE))"; \
	if $(MAKE) --no-print-directory four-state FOUR_STATE_NETLIST=$(FOUR_STATE_NETLIST) \
	     FOUR_STATE_DIR=$(FOUR_STATE_DIR)/case FOUR_STATE_EDIT=$(FOUR_STATE_CASE) > $(FOUR_STATE_DIR)/case.log 2>&1; then \
	  echo "four-state-case: NOT caught, see $(FOUR_STATE_DIR)/case.log"; exit 1; \
	elif grep -q "^$$want" $(FOUR_STATE_DIR)/case/four_state.log; then \
	  echo "four-state-case: failed as expected: $$want"; \
	else \
	  tail -5 $(FOUR_STATE_DIR)/case.log; echo "four-state-case: failed without '$$want'"; exit 1; \
	fi
