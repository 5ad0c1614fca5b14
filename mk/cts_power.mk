# ============================================================================
# cts_power.mk : clock figures and load power at the clock tree stage
# ============================================================================

# The tree stage's database gives a netlist and a SPEF of placement-estimated
# parasitics. The bench's three power runs then go on that netlist, so that a
# change of the clock structure is judged with the bench's activity before
# routing. The estimate has no routed wires, so its figures only compare
# clock tree stage databases, not routed chips.
CTS_VIEWS_ODB  ?= $(CTS_ODB)
CTS_VIEWS_DIR  ?= $(CTS_DIR)/views
CTS_NETLIST    := $(CTS_VIEWS_DIR)/$(DESIGN).v
CTS_SPEF       := $(CTS_VIEWS_DIR)/$(DESIGN).spef
CTS_GATE_OUT   ?= build/gate_sim_cts
CTS_CLOCK_DIR  ?= $(BUILD_DIR)/clock_tree_cts

.PHONY: power-cts clock-tree-cts

$(CTS_NETLIST): $(CTS_VIEWS_ODB) flow/cts_views.tcl
	$(call run_stage,$(CTS_VIEWS_DIR),CTS_VIEWS_ODB=$(CTS_VIEWS_ODB) CTS_VIEWS_DIR=$(CTS_VIEWS_DIR) \
	  $(OPENROAD) flow/cts_views.tcl,cts_views)

$(CTS_SPEF): $(CTS_NETLIST)

# Skew, insertion delay, SRAM advance and cell counts by the routed chip's
# report, on the estimate.
clock-tree-cts: $(CTS_NETLIST)
	@$(MAKE) --no-print-directory clock-tree CLOCK_ODB=$(CTS_VIEWS_ODB) CLOCK_SPEF=$(CTS_SPEF) CLOCK_DIR=$(CTS_CLOCK_DIR) \
	  CLOCK_MODES=func
	@sed -n '/^core_clk/,$$p' $(CTS_CLOCK_DIR)/clock_tree_func.rpt

# The ratios are shown, not judged: the limits stand on the routed chip.
power-cts: $(CTS_NETLIST)
	@$(MAKE) --no-print-directory power-breakdown NETLIST=$(CTS_NETLIST) SPEF=$(CTS_SPEF) GATE_OUT=$(CTS_GATE_OUT) \
	  POWER_DIR=$(CTS_GATE_OUT) \
	  > $(CTS_GATE_OUT).log 2>&1 || { tail -20 $(CTS_GATE_OUT).log; exit 1; }
	@tclsh scripts/gate_sim/power_classes.tcl $(CTS_GATE_OUT)/power_classes.rpt \
	  "$(CTS_VIEWS_ODB), placement estimate, slow corner, mW" \
	  $(foreach run,$(POWER_RUNS),$(CTS_GATE_OUT)/power_breakdown_$(run)_slow.rpt)
	@tclsh scripts/gate_sim/power_loads.tcl $(CTS_GATE_OUT)/power_loads.rpt $(CTS_GATE_OUT)/power_loads.json \
	  $(IDLE_LIMIT) $(PARTIAL_LIMIT) slow $(foreach run,$(POWER_RUNS),$(CTS_GATE_OUT)/power_$(run)_slow.txt) \
	  > $(CTS_GATE_OUT)/power_loads.log 2>&1; cat $(CTS_GATE_OUT)/power_loads.rpt
