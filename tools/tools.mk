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

SYNTH_KEEP_SUMS   ?= 1
SYNTH_SEED        ?= 2

# Arguments: netlist folder, report folder, constraint file, RTL files
define run_synthesis
	SYNTH_KEEP_SUMS=$(SYNTH_KEEP_SUMS) SYNTH_SEED=$(SYNTH_SEED) \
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

# The proof runs from the RTL to the routed netlist in links. Synthesis is
# run again to write its netlist with the units apart; each unit is proved
# against the RTL of its module, and the top level against the RTL with the
# units as boxes. The hierarchical netlist is then proved equal to the flat
# one, and that, without scan outputs, to the routed netlist. The checker
# refuses inputs in its working folder, so they go one folder below.
#
# An ECO build's synthesis of its patched RTL can come out differently in
# units that the patch leaves alone, and one half-band copy was then not
# decided in 1,800 s. So with the base level's RTL given, its synthesis is
# run too, and each unit that no patch changes is proved against the RTL in
# the base netlist and from there to the build's own netlist (twin link),
# which is decided at once.
# Arguments: folder, RTL files, phase (inputs or proof), clock ports, held
# ports, modules whose x is a don't care, base RTL files, changed modules
define run_equivalence
	cd $(1) && case $(3) in \
	inputs) \
	    SYNTH_KEEP_SUMS=$(SYNTH_KEEP_SUMS) SYNTH_SEED=$(SYNTH_SEED) \
	    DESIGN_NAME=$(DESIGN) SYNTH_DIR=$(1)/inputs/synthesis SYNTH_REPORT_DIR=$(1)/synthesis \
	    SYNTH_SDC=$(FUNC_SDC) SYNTH_RTL_FILES="$(2)" CHANNELS=$(CHANNELS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	    NUM_CORES=$(TOOL_THREADS) SYNTH_KEEP_MODULES="$(SYNTH_KEEP_MODULES)" \
	    SYNTH_LIB_FILES="$(SYNTH_LIB_FILES)" SYNTH_MACRO_LIB_FILES="$(SRAM_LIB_FILES)" \
	    TECH_LEF=$(TECH_LEF) SC_LEF="$(CELL_LEF_FILES)" SYNTH_LEFS="$(SRAM_LEF_FILES)" \
	    DONT_USE_CELLS="$(PLATFORM_DONT_USE)" \
	    $(SYNTHESIS_TOOL) -e 'source $(TOOLS_DIR)synth.tcl' 'write_netlist $(1)/inputs/$(DESIGN).hier.v' \
	        > synthesis/synthesis.log 2>&1 || { echo "synthesis failed, see $(1)/synthesis/synthesis.log"; exit 1; }; \
	    $(SYNTHESIS_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(SYNTH_LIB_FILES) $(SRAM_LIB_FILES)) \
	        $(addprefix --blackbox ,$(SYNTH_KEEP_MODULES)) --boxes-by-parameters \
	        --findings inputs/$(DESIGN).ref.findings -o inputs/$(DESIGN).ref.v $(2) \
	        > reference.log 2>&1 || { echo "reference failed, see $(1)/reference.log"; exit 1; }; \
	    for box in $$(sed -n 's/^module \([^(]*\)(.*/\1/p' inputs/$(DESIGN).ref.v.boxes); do \
	        module=$${box%%__*}; \
	        parameters=$$(sed -n "s/^\/\/ $$box: [^ ]* #(\(.*\))$$/\1/p" inputs/$(DESIGN).ref.v.boxes | \
	            sed -e 's/\.\([A-Za-z0-9_]*\)(\([^)]*\))/-G \1=\2/g' -e 's/,//g'); \
	        $(SYNTHESIS_TOOL) ref --top $$module $$parameters $(addprefix --lib ,$(SYNTH_LIB_FILES) $(SRAM_LIB_FILES)) \
	            --findings inputs/units/$$box.ref.findings -o inputs/units/$$box.ref.v $(2) \
	            >> reference.log 2>&1 || { echo "reference of $$box failed, see $(1)/reference.log"; exit 1; }; \
	    done; \
	    if [ -n "$(strip $(7))" ]; then \
	        mkdir -p inputs/base/synthesis base_synthesis; \
	        SYNTH_KEEP_SUMS=$(SYNTH_KEEP_SUMS) SYNTH_SEED=$(SYNTH_SEED) \
	        DESIGN_NAME=$(DESIGN) SYNTH_DIR=$(1)/inputs/base/synthesis SYNTH_REPORT_DIR=$(1)/base_synthesis \
	        SYNTH_SDC=$(FUNC_SDC) SYNTH_RTL_FILES="$(7)" CHANNELS=$(CHANNELS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	        NUM_CORES=$(TOOL_THREADS) SYNTH_KEEP_MODULES="$(SYNTH_KEEP_MODULES)" \
	        SYNTH_LIB_FILES="$(SYNTH_LIB_FILES)" SYNTH_MACRO_LIB_FILES="$(SRAM_LIB_FILES)" \
	        TECH_LEF=$(TECH_LEF) SC_LEF="$(CELL_LEF_FILES)" SYNTH_LEFS="$(SRAM_LEF_FILES)" \
	        DONT_USE_CELLS="$(PLATFORM_DONT_USE)" \
	        $(SYNTHESIS_TOOL) -e 'source $(TOOLS_DIR)synth.tcl' 'write_netlist $(1)/inputs/base/$(DESIGN).hier.v' \
	            > base_synthesis/synthesis.log 2>&1 || { echo "base synthesis failed, see $(1)/base_synthesis/synthesis.log"; exit 1; }; \
	    fi ;; \
	proof) \
	    job() { \
	        sed -e "s|@GOLDEN@|$$2|" -e "s|@CANDIDATE@|$$3|" -e "s|@GOLDEN_TOP@|$$4|" -e "s|@CANDIDATE_TOP@|$$5|" \
	            -e "s|@CLOCKS@|$$(echo $$6 | sed -e "s/\([^,]*\)/'\1'/g" -e 's/,/, /g')|" \
	            -e "s|@CONSTANTS@|$$(echo $$7 | sed -e 's/^-$$//' -e 's/,/: 0, /g' -e 's/[a-z_]$$/&: 0/')|" \
	            -e "s|@GOLDEN_X@|$$8|" -e "s|@BUDGET@|$$9|" \
	            -e "s|@REPORT@|links/$$1.json|" -e "s|@LOG@|links/$$1.log|" -e 's|@THREADS@|$(TOOL_THREADS)|' \
	            -e "s|@LIBERTY_FILES@|$(foreach lib,$(SYNTH_LIB_FILES) $(SRAM_LIB_FILES),'$(lib)',)|" -e 's|,]|]|' \
	            $(TOOLS_DIR)equivalence.yaml > links/$$1.yaml; \
	        start=$$(date +%s); \
	        $(EQUIVALENCE_TOOL) --config links/$$1.yaml > links/$$1.out 2>&1; status=$$?; \
	        printf '%-40s %5s s  %s\n' "$$1" "$$(( $$(date +%s) - start ))" \
	            "$$(sed -n 's/.*Verdict: \([A-Z-]* (exit [0-9])\).*/\1/p' links/$$1.out)"; \
	        if [ $$status -ne 0 ]; then grep -E 'Verdict|diagnosis' links/$$1.out; fi; \
	        if [ $$status -eq 1 ] || { [ $$status -ne 0 ] && [ $$worst -eq 0 ]; }; then worst=$$status; fi; \
	    }; \
	    mkdir -p links; worst=0; \
	    clocks=$$(echo $(4) | tr ' ' ,); held=$$(echo $(5) | tr ' ' ,); \
	    while read file variant box module unit_clocks unit_held; do \
	        x=free; case " $(6) " in *" $$module "*) x=dont_care;; esac; \
	        unit_netlist=inputs/$(DESIGN).hier.v; \
	        if [ -f inputs/base/$(DESIGN).hier.v ] && ! echo " $(8) " | grep -q " $$module "; then \
	            unit_netlist=inputs/base/$(DESIGN).hier.v; \
	        fi; \
	        job unit.$$file "'inputs/units/$$box.ref.v', 'inputs/units/$$box.ref.v.boxes'" \
	            "'$$unit_netlist', 'inputs/units/$$box.ref.v.boxes'" $$module "$$variant" \
	            $$unit_clocks $$unit_held $$x 300; \
	        if [ $$unit_netlist != inputs/$(DESIGN).hier.v ]; then \
	            job twin.$$file "'$$unit_netlist', 'inputs/units/$$box.ref.v.boxes'" \
	                "'inputs/$(DESIGN).hier.v', 'inputs/units/$$box.ref.v.boxes'" "$$variant" "$$variant" \
	                $$unit_clocks $$unit_held free 300; \
	        fi; \
	    done < inputs/units.txt; \
	    job top "'inputs/$(DESIGN).ref.v', 'inputs/$(DESIGN).ref.v.boxes'" \
	        "'inputs/$(DESIGN).top.v', 'inputs/$(DESIGN).ref.v.boxes'" $(DESIGN) $(DESIGN) $$clocks $$held free 600; \
	    job hierarchy "'inputs/$(DESIGN).hier.v'" "'inputs/synthesis/$(DESIGN).synth.v'" $(DESIGN) $(DESIGN) \
	        $$clocks $$held free 600; \
	    job routed "'inputs/$(DESIGN).synth.noscan.v'" "'inputs/$(DESIGN).final.noscan.v'" $(DESIGN) $(DESIGN) \
	        $$clocks $$held free 600; \
	    exit $$worst ;; \
	*) echo "run_equivalence: unknown step $(3)"; exit 2 ;; \
	esac
endef

