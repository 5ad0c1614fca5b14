# ============================================================================
# checksums.mk : md5 of every stage output, for comparing two builds
# ============================================================================

# One line a file, in the order of the flow, with missing files listed as
# such, so that the files of two builds compare with diff. The list expands
# when the target runs, after views.mk has named the hand-off views.
CHECKSUM_FILE  ?= $(BUILD_DIR)/checksums.txt
ECO_ROUNDS     := clock func func_second scan scan_fast func_last electrical final
CHECKSUM_FILES  = $(SYNTH_NETLIST) \
                  $(FLOORPLAN_ODB) \
                  $(GLOBAL_PLACE_ODB) $(PLACE_ODB) $(PLACE_DIR)/scan_chains.txt \
                  $(CTS_DIR)/cts_func.odb $(CTS_ODB) \
                  $(GLOBAL_ROUTE_ODB) $(ROUTED_ODB) $(ROUTE_DIR)/route.spef \
                  $(foreach round,$(ECO_ROUNDS),$(ECO_DIR)/$(round).odb $(ECO_DIR)/$(round).spef) \
                  $(FINAL_DEF) $(FINAL_DIR)/$(DESIGN).v $(FINAL_DIR)/$(DESIGN)_power.v \
                  $(FINAL_DIR)/$(DESIGN).lef $(FINAL_DIR)/$(DESIGN).spef $(FINAL_DIR)/keepout.txt \
                  $(FINAL_LIBS) $(SEALRING) $(FINAL_GDS) $(FINAL_SDC) \
                  $(CHIP_VIEWS) $(TDC_BUILT)

.PHONY: checksums

# Reads what the flow built and never rebuilds it.
checksums:
	@python3 scripts/stage_checksums.py --build $(BUILD_DIR) --output $(CHECKSUM_FILE) $(CHECKSUM_FILES)
