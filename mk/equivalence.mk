# ============================================================================
# equivalence.mk
# Equivalence of the layout netlist against the RTL
# ============================================================================

.PHONY: equivalence

# The equivalence check refuses a path through a symbolic link, and build/
# may be one.
EQUIVALENCE_DIR := $(abspath $(shell realpath -m $(BUILD_DIR)))/equivalence

# The reference is built at the RTL's own CHANNELS, so the check is refused
# for a netlist built at another value.
equivalence: place
	@test "$(CHANNELS)" = "$(RTL_CHANNELS)" || { echo "equivalence needs CHANNELS = $(RTL_CHANNELS)"; exit 1; }
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/inputs
	LEF_FILES="$(TECH_LEF) $(CELL_LEF_FILES) $(SRAM_LEF_FILES)" DEF_FILE=$(PLACED_DEF) \
	TAP_CELL_NAME=TAPCELL_ASAP7_75t_R NETLIST_FILE=$(EQUIVALENCE_DIR)/$(DESIGN).place.v \
	NETLIST_NO_SCAN_FILE=$(EQUIVALENCE_DIR)/inputs/$(DESIGN).place.noscan.v \
	$(call run_layout_script,$(PROJECT_DIR)/flow/equivalence_netlist.tcl,$(EQUIVALENCE_DIR)/netlist.log)
	$(call run_equivalence,$(EQUIVALENCE_DIR),$(RTL_FILES),inputs/$(DESIGN).place.noscan.v)
