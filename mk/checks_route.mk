# ============================================================================
# checks_route.mk : floorplan and scan rules on the routed database
# ============================================================================

ROUTE_CHECK_ODB ?= $(ROUTE_ODB)
ROUTE_CHECK_DIR ?= $(BUILD_DIR)/check_route
ROUTE_CASES     := tests/cases/route_keepout_wire.tcl tests/cases/settings_utilization.mk

.PHONY: check-floorplan-route check-floorplan-route-case

# Utilization leaves out the fillers, so the routed figure compares with
# the placed one.
check-floorplan-route:
	CHECK_ODB=$(ROUTE_CHECK_ODB) CHECK_SETTINGS="$(CHECK_SETTINGS)" CHECK_ROUTED=1 \
	  $(OPENROAD) scripts/check_floorplan.tcl

# ----------------------------------------------------------------------------
# bad inputs
# ----------------------------------------------------------------------------
# A wire across the keep-out on a copy of the routed database, and a
# utilization bound below the routed design. Passes only when each run fails
# and names the expected check.
check-floorplan-route-case: scripts/check_floorplan.tcl $(ROUTE_CASES)
	@mkdir -p $(ROUTE_CHECK_DIR)
	@status=0; \
	CASE_INPUT_ODB=$(ROUTE_CHECK_ODB) CASE_SCRIPT=tests/cases/route_keepout_wire.tcl \
	  CASE_OUTPUT_ODB=$(ROUTE_CHECK_DIR)/route_keepout_wire.odb \
	  $(OPENROAD) tests/apply_case.tcl > $(ROUTE_CHECK_DIR)/route_keepout_wire.apply.log 2>&1 \
	  || { echo "route_keepout_wire: case not applied"; exit 1; }; \
	for name in route_keepout_wire settings_utilization; do \
	  case $$name in \
	    route_keepout_wire) odb=$(ROUTE_CHECK_DIR)/$$name.odb; settings="$(CHECK_SETTINGS)"; \
	                        want="$$(sed -n 's/^# expect: //p' tests/cases/$$name.tcl)";; \
	    *)                  odb=$(ROUTE_CHECK_ODB); settings="$(CHECK_SETTINGS) tests/cases/$$name.mk"; \
	                        want="$$(sed -n 's/^# expect: //p' tests/cases/$$name.mk)";; \
	  esac; \
	  CHECK_ODB=$$odb CHECK_SETTINGS="$$settings" CHECK_ROUTED=1 \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(ROUTE_CHECK_DIR)/$$name.log 2>&1; \
	  rc=$$?; \
	  if [ $$rc -ne 0 ] && grep -q -- "$$want" $(ROUTE_CHECK_DIR)/$$name.log; then \
	    printf "%-22s failed as expected: %s\n" $$name "$$(grep -m1 -B1 -- "$$want" $(ROUTE_CHECK_DIR)/$$name.log | head -1)"; \
	  else \
	    printf "%-22s NOT caught (exit %d, wanted %s), see %s\n" $$name $$rc "$$want" $(ROUTE_CHECK_DIR)/$$name.log; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
