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

SYNTH_EFFORT      ?= medium
SYNTH_KEEP_MODULES ?= ddc_*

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
