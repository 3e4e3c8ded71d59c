# ============================================================================
# tools.mk
# Synthesis, layout, simulation and equivalence tool commands
# ============================================================================

TOOL_THREADS      := 8

SYNTHESIS_TOOL    := gatesyn
LAYOUT_TOOL       := laypnr
SIMULATION_TOOL   := poppy
EQUIVALENCE_TOOL  := eqcheck

TOOLS_DIR         := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_EFFORT      ?= high
# Units keep their borders in synthesis. ddc_clkgen stays flat, so that the
# constraints find its clock muxes under their layout names, and so does
# ddc_channel: kept, its four copies were built once with guessed border
# times, which cost the CORDICs 70 ps.
SYNTH_KEEP_MODULES ?= ddc_conv_if ddc_tone_sum ddc_regs ddc_cfg_xfer ddc_framer \
                      ddc_phase_acc ddc_cordic ddc_cic_integ ddc_cic_comb \
                      ddc_halfband ddc_fir ddc_trigger ddc_capture

# Arguments: netlist folder, report folder, constraint file, RTL files
define run_synthesis
	DESIGN_NAME=$(DESIGN) SYNTH_DIR=$(1) SYNTH_REPORT_DIR=$(2) SYNTH_SDC=$(3) \
	SYNTH_RTL_FILES="$(4)" CHANNELS=$(CHANNELS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	NUM_CORES=$(TOOL_THREADS) SYNTH_KEEP_MODULES="$(SYNTH_KEEP_MODULES)" \
	SYNTH_LIB_FILES="$(SYNTH_LIB_FILES)" SYNTH_MACRO_LIB_FILES="$(SRAM_LIB_FILES)" \
	TECH_LEF=$(TECH_LEF) SC_LEF="$(CELL_LEF_FILES)" SYNTH_LEFS="$(SRAM_LEF_FILES)" \
	DONT_USE_CELLS="$(PLATFORM_DONT_USE)" \
	$(SYNTHESIS_TOOL) --run-record $(2)/synth.run.json $(TOOLS_DIR)synth.tcl > $(2)/synth.log 2>&1
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

LAYOUT_FLOW_ARGS  := OPENROAD_EXE=$(shell command -v $(LAYOUT_TOOL))

# Arguments: script, log
define run_layout_script
	$(LAYOUT_TOOL) -no_init -threads $(TOOL_THREADS) -exit $(1) > $(2) 2>&1
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The reference is the RTL at its own default parameters, without the scan
# outputs, which the RTL ties low and the layout drives from the chains. The
# checker refuses inputs in its working folder, so they go one folder below.
# Arguments: folder, RTL files, netlist below the folder
define run_equivalence
	cd $(1) && $(SYNTHESIS_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(SYNTH_LIB_FILES) $(SRAM_LIB_FILES)) \
	    --remove-port scan_out --findings inputs/reference.findings -o inputs/$(DESIGN).ref.v $(2) \
	    > reference.log 2>&1
	cp -r $(SYNTH_DIR)/stages $(1)/inputs/stages
	sed -e 's|@DESIGN@|$(DESIGN)|g' -e 's|@NETLIST@|$(3)|' -e 's|@THREADS@|$(TOOL_THREADS)|' \
	    -e "s|@LIBERTY_FILES@|$(foreach lib,$(SYNTH_LIB_FILES) $(SRAM_LIB_FILES),'$(lib)',)|" -e 's|,]|]|' \
	    $(TOOLS_DIR)equivalence.yaml > $(1)/job.yaml
	cd $(1) && $(EQUIVALENCE_TOOL) --config job.yaml > equivalence.log 2>&1; status=$$?; \
	grep -E 'Verdict|diagnosis' equivalence.log; exit $$status
endef

