# ============================================================================
# equivalence.mk
# Equivalence of the routed netlist against the RTL
# ============================================================================

.PHONY: equivalence

# The checker refuses a path through a symbolic link, and build/ may be one.
EQUIVALENCE_DIR     ?= $(abspath $(shell realpath -m $(BUILD_DIR)))/eq_routed
EQUIVALENCE_DEF     ?= $(FINAL_DIR)/$(DESIGN).final.def
EQUIVALENCE_THREADS := 4
EQUIVALENCE_CLOCKS  := clk_core hclk
EQUIVALENCE_HELD    := scan_en scan_mode
UNIT_CLOCK_PORTS    := clk clk_core clk_div4 hclk

# While idle, the framer loads the record fields of the channel that its
# grant points at into the header registers, also past CHANNELS - 1, where
# the RTL leaves the value open. Its x therefore counts as a don't care.
EQUIVALENCE_X_OPEN  := ddc_framer

equivalence: TOOL_THREADS := $(EQUIVALENCE_THREADS)

# An ECO build or a derived level proves the units that it leaves alone
# through the base level's synthesis of the released RTL; the modules whose
# file it changes are proved against its own RTL directly.
EQUIVALENCE_BASE_RTL = $(if $(RTL_BASE),$(COMMITTED_RTL))
EQUIVALENCE_CHANGED  = $(strip $(if $(RTL_BASE),$(foreach file,$(COMMITTED_RTL),$(if $(shell cmp -s $(file) \
                       $(patsubst $(PROJECT_DIR)/%,$(SOURCE_DIR)/%,$(file)) || echo changed),$(basename $(notdir $(file)))))))

# The reference is built at the CHANNELS of the level's top module, so the
# check is refused for a netlist built at another value. The routed DEF is
# read as it stands; no layout stage is run for it.
equivalence:
	@test "$(CHANNELS)" = "$(RTL_CHANNELS)" || \
	    { echo "FAIL  equivalence of $(DESIGN) needs CHANNELS = $(RTL_CHANNELS), the value in $(notdir $(TOP_FILE))"; exit 1; }
	@test -f $(EQUIVALENCE_DEF) || { echo "FAIL  equivalence needs the routed DEF $(EQUIVALENCE_DEF), which is missing"; exit 1; }
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/inputs/units $(EQUIVALENCE_DIR)/synthesis

# Routed netlist, without its spare cells
	LEF_FILES="$(TECH_LEF) $(CELL_LEF_FILES) $(SRAM_LEF_FILES)" DEF_FILE=$(abspath $(EQUIVALENCE_DEF)) \
	NETLIST_FILE=$(EQUIVALENCE_DIR)/$(DESIGN).final.v \
	NETLIST_NO_SCAN_FILE=$(EQUIVALENCE_DIR)/inputs/$(DESIGN).final.noscan.v \
	$(call run_layout_script,$(PROJECT_DIR)/flow/equivalence_netlist.tcl,$(EQUIVALENCE_DIR)/routed_netlist.log)
	@grep '^spare cells: ' $(EQUIVALENCE_DIR)/routed_netlist.log | sed 's/^/routed netlist of $(DESIGN), /'

# Synthesis with units apart and the references
	$(call run_equivalence,$(EQUIVALENCE_DIR),$(RTL_FILES),inputs,,,,$(EQUIVALENCE_BASE_RTL))

# Units, top level and synthesized netlist without scan outputs
	LEF_FILES="$(TECH_LEF) $(CELL_LEF_FILES) $(SRAM_LEF_FILES)" LIB_FILES="$(SYNTH_LIB_FILES) $(SRAM_LIB_FILES)" \
	DESIGN_NAME=$(DESIGN) VERILOG_FILE=$(EQUIVALENCE_DIR)/inputs/synthesis/$(DESIGN).synth.v \
	NETLIST_NO_SCAN_FILE=$(EQUIVALENCE_DIR)/inputs/$(DESIGN).synth.noscan.v \
	HIER_FILE=$(EQUIVALENCE_DIR)/inputs/$(DESIGN).hier.v BOX_FILE=$(EQUIVALENCE_DIR)/inputs/$(DESIGN).ref.v.boxes \
	TOP_FILE=$(EQUIVALENCE_DIR)/inputs/$(DESIGN).top.v UNIT_LIST=$(EQUIVALENCE_DIR)/inputs/units.txt \
	CLOCK_PORTS="$(UNIT_CLOCK_PORTS)" CONSTANT_PORTS="$(EQUIVALENCE_HELD)" \
	$(call run_layout_script,$(PROJECT_DIR)/flow/equivalence_netlist.tcl,$(EQUIVALENCE_DIR)/synthesis_netlist.log)

# Proof, link by link
	@test -z "$(RTL_BASE)" -o -n "$(EQUIVALENCE_CHANGED)" || { echo "FAIL  equivalence: no RTL file of $(LEVEL) differs from $(RTL_BASE)'s"; exit 1; }
	@test -z "$(RTL_BASE)" || echo "modules changed from $(RTL_BASE): $(EQUIVALENCE_CHANGED)"
	$(call run_equivalence,$(EQUIVALENCE_DIR),$(RTL_FILES),proof,$(EQUIVALENCE_CLOCKS),$(EQUIVALENCE_HELD),$(EQUIVALENCE_X_OPEN),$(EQUIVALENCE_BASE_RTL),$(EQUIVALENCE_CHANGED))
