# ============================================================================
# signoff.mk : the whole chip, its sign-off run and the project's checks
# ============================================================================

SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
SIGNOFF_OUT    ?= build/signoff/$(DESIGN)

# NAME=TARGET: the key of each check in signoff/pending, and its make target
PROJECT_CHECKS ?= scan_shift=scan-shift \
                  four_state=four-state \
                  four_state_final=four-state-final \
                  clock_gating=clock-gating \
                  clock_gating_final=clock-gating-final \
                  floorplan_route=check-floorplan-route \
                  clock_tree=clock-tree \
                  hit_skew=hit-skew-route \
                  power_loads=power-loads \
                  gate_mbist=gate-mbist \
                  laser_block=laser-block \
                  tail_cut=tail-cut \
                  views=check-views

.PHONY: signoff signoff-run project-checks four-state-final clock-gating-final hit-skew-route

# The final netlist for the checks that also read the synthesized one.
four-state-final:
	@$(MAKE) --no-print-directory four-state NETLIST=$(FINAL_DIR)/$(DESIGN).v FOUR_STATE_DIR=$(BUILD_DIR)/four_state_final

clock-gating-final:
	@$(MAKE) --no-print-directory clock-gating GATING_NETLIST=$(FINAL_DIR)/$(DESIGN).v GATING_DIR=$(BUILD_DIR)/clock_gating_final

# Hit paths on the routed chip, extracted at each corner.
hit-skew-route:
	@$(call hit_skew_run,$(ROUTE_ODB))

# The checks read what the flow built and never rebuild it, so that a
# check started beside a flow run cannot restart its stages.
# Synthesis to GDS, then the sign-off run and every project check. Open
# items of either stand in signoff/pending; anything else fails.
signoff: final
	@$(MAKE) --no-print-directory signoff-run; run=$$?; \
	$(MAKE) --no-print-directory project-checks; checks=$$?; \
	[ $$run -eq 0 ] && [ $$checks -eq 0 ]

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the
# chip's figures.
SIGNOFF_ARGS ?=

signoff-run: final
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)

project-checks:
	@bash scripts/project_checks.sh $(PROJECT_CHECKS)

# ----------------------------------------------------------------------------
# bad inputs of the checks on the built chip
# ----------------------------------------------------------------------------
# Each target passes only when its check failed on its case in tests/cases.
FINAL_CHECK_CASES ?= scan-shift-case scan-stitch-cases four-state-case clock-gating-case \
                     check-floorplan-route-case clock-tree-case gate-mbist-case power-loads-case \
                     check-views-case

.PHONY: test-checks-final
test-checks-final:
	@status=0; for target in $(FINAL_CHECK_CASES); do \
	  $(MAKE) --no-print-directory $$target || { echo "$$target: the check was not seen to fail"; status=1; }; \
	done; exit $$status
