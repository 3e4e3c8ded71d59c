# ============================================================================
# Makefile
# Build targets for the engine levels
# ============================================================================

PROJECT_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Every target builds one level, ddc_engine unless LEVEL names another. Each
# level is a top module of its own in rtl/, with its own constraints, layout
# settings and sign-off configuration. The metal-only ECO of engineering
# change 1 on r12 (eco/) is no longer built, and no level is an ECO build.
LEVELS        := ddc_engine ddc_engine_c4
ECO_LEVELS    :=

# A derived level is laid out anew from a released level's RTL, with the
# units that it changes replaced by its own versions in rtl/TAG (TAG is the
# level's name after ddc_engine_). Its bench is that of the ECO builds whose
# test patches it names, applied to a copy as for an ECO build.
DERIVED_LEVELS := ddc_engine_c4_lp
DERIVED_BASE_ddc_engine_c4_lp  := ddc_engine_c4
DERIVED_TESTS_ddc_engine_c4_lp := eco1
DERIVED_PLACE_SCRIPTS_ddc_engine_c4_lp := place_repair_regions.tcl
DERIVED_CTS_SCRIPTS_ddc_engine_c4_lp   := cts/memory_gates.tcl cts/scan_reorder.tcl
DERIVED_ECO_SCRIPTS_ddc_engine_c4_lp   := vt_recovery.tcl

LEVEL         ?= ddc_engine
ifeq ($(filter $(LEVEL),$(LEVELS) $(ECO_LEVELS) $(DERIVED_LEVELS)),)
$(error LEVEL must be one of $(LEVELS) $(ECO_LEVELS) $(DERIVED_LEVELS))
endif
ECO_BASE      := $(ECO_BASE_$(LEVEL))
DERIVED_BASE  := $(DERIVED_BASE_$(LEVEL))
RTL_BASE      := $(or $(ECO_BASE),$(DERIVED_BASE))
DESIGN        := $(or $(RTL_BASE),$(LEVEL))
TOP_FILE      := $(PROJECT_DIR)/rtl/$(DESIGN).sv
RTL_CHANNELS  := $(shell sed -n 's/^ *parameter int CHANNELS *= *\([0-9]*\).*/\1/p' $(TOP_FILE))
CHANNELS      ?= $(RTL_CHANNELS)
BUILD_DIR     ?= $(PROJECT_DIR)/build/$(LEVEL)
SOURCE_DIR    := $(if $(RTL_BASE),$(BUILD_DIR)/src,$(PROJECT_DIR))
STAMP_DIR     := $(BUILD_DIR)/stamps

include $(PROJECT_DIR)/tools/tools.mk

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

FLOW_HOME     ?= /opt/orfs/flow
PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
LIB_DIR       := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR       := $(PLATFORM_DIR)/lef

VT_TAGS       := R L SL
SYNTH_LIB_FILES := $(foreach vt,$(VT_TAGS), \
                   $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
                   $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)
SRAM_LIB_FILES  := $(LIB_DIR)/fakeram7_256x32.lib $(LIB_DIR)/fakeregfile_64x64.lib
FAST_LIB_FILES  := $(foreach vt,$(VT_TAGS), \
                   $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_FF_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_FF_nldm_220122.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_FF_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_FF_nldm_220123.lib \
                   $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_FF_nldm_211120.lib.gz)
TECH_LEF        := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEF_FILES  := $(foreach vt,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEF_FILES  := $(LEF_DIR)/fakeram7_256x32.lef $(LEF_DIR)/fakeregfile_64x64.lef
PLATFORM_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7*

# ----------------------------------------------------------------------------
# Sources and stage keys
# ----------------------------------------------------------------------------

OTHER_TOPS    := $(foreach level,$(filter-out $(DESIGN),$(LEVELS)),$(PROJECT_DIR)/rtl/$(level).sv)
COMMITTED_RTL := $(filter-out $(OTHER_TOPS),$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
COMMITTED_HEADERS := $(sort $(wildcard $(PROJECT_DIR)/rtl/*.svh))
RTL_FILES     ?= $(patsubst $(PROJECT_DIR)/%,$(SOURCE_DIR)/%,$(COMMITTED_RTL))
RTL_HEADERS   := $(patsubst $(PROJECT_DIR)/%,$(SOURCE_DIR)/%,$(COMMITTED_HEADERS))
ECO_TAG       := $(patsubst $(ECO_BASE)_%,%,$(LEVEL))
ECO_PATCHES   := $(if $(ECO_BASE),$(sort $(wildcard $(PROJECT_DIR)/eco/$(ECO_TAG)_*.patch)))
LEVEL_RTL_DIR := $(PROJECT_DIR)/rtl/$(patsubst ddc_engine_%,%,$(LEVEL))
LEVEL_RTL     := $(if $(DERIVED_BASE),$(sort $(wildcard $(LEVEL_RTL_DIR)/*.sv)))
TEST_PATCHES  := $(foreach change,$(DERIVED_TESTS_$(LEVEL)),$(PROJECT_DIR)/eco/$(change)_test.patch)
SOURCE_PATCHES := $(or $(ECO_PATCHES),$(TEST_PATCHES))
FUNC_SDC      := $(PROJECT_DIR)/constraints/$(DESIGN).func.sdc
SHIFT_SDC     := $(PROJECT_DIR)/constraints/$(DESIGN).shift.sdc
SDC_FILES     := $(wildcard $(PROJECT_DIR)/constraints/*.sdc)

# A stage is redone when the content of its inputs changes, since the build
# folder outlives each checkout and file dates say nothing.
content_key    = $(shell (cat $(1); echo '$(2)') | sha256sum | cut -c1-16)

SYNTH_KEY     := $(call content_key,$(COMMITTED_RTL) $(COMMITTED_HEADERS) $(ECO_PATCHES) $(LEVEL_RTL) $(SDC_FILES) $(PROJECT_DIR)/tools/synth.tcl $(PROJECT_DIR)/tools/tools.mk $(PROJECT_DIR)/flow/unit_cells.tcl,$(CHANNELS) $(SYNTH_EFFORT) $(SYNTH_KEEP_MODULES) $(SYNTH_KEEP_SUMS) $(SYNTH_SEED))
LEVEL_CONFIG  := $(PROJECT_DIR)/flow/$(DESIGN).mk $(if $(DERIVED_BASE),$(PROJECT_DIR)/flow/$(LEVEL).mk)
FLOW_CONFIG   := $(PROJECT_DIR)/flow/$(if $(DERIVED_BASE),$(LEVEL),config).mk
FLOORPLAN_KEY := $(call content_key,$(LEVEL_CONFIG) $(addprefix $(PROJECT_DIR)/flow/,config.mk scan_common.tcl macro_rows.tcl outline.tcl scan_swap.tcl macros.tcl tapcell.tcl pdn.tcl save_floorplan.tcl regions.tcl spares.tcl spare_plan.tcl),$(SYNTH_KEY))
PLACE_KEY     := $(call content_key,$(addprefix $(PROJECT_DIR)/flow/,pins/$(DESIGN).pins.def pins_from_def.tcl scan_stitch.tcl place_repair.tcl save_place.tcl $(DERIVED_PLACE_SCRIPTS_$(LEVEL))),$(FLOORPLAN_KEY))
CTS_KEY       := $(call content_key,$(addprefix $(PROJECT_DIR)/flow/,cts_timing.tcl cts/clock_trees.tcl cts/clock_report.tcl $(DERIVED_CTS_SCRIPTS_$(LEVEL))),$(PLACE_KEY))
ROUTE_KEY     := $(call content_key,$(PROJECT_DIR)/flow/config.mk $(LEVEL_CONFIG),$(CTS_KEY))
ECO_KEY       := $(call content_key,$(PROJECT_DIR)/flow/eco_hold.tcl $(SHIFT_SDC) $(addprefix $(PROJECT_DIR)/flow/,$(DERIVED_ECO_SCRIPTS_$(LEVEL))),$(ROUTE_KEY))
FINAL_KEY     := $(call content_key,$(PROJECT_DIR)/flow/config.mk $(LEVEL_CONFIG),$(ECO_KEY))

# An ECO build synthesizes and checks its patched copy of the sources
ECO_SOURCE_DIRS := rtl tb model tests checks
SOURCE_KEY    := $(if $(RTL_BASE),$(call content_key,$(addprefix $(PROJECT_DIR)/,$(sort $(shell cd $(PROJECT_DIR) && find $(ECO_SOURCE_DIRS) -type f))) $(SOURCE_PATCHES),$(ECO_SOURCE_DIRS)))
SOURCE_STAMP  := $(if $(RTL_BASE),$(STAMP_DIR)/source.$(SOURCE_KEY))

SYNTH_DIR     := $(BUILD_DIR)/synth
FINAL_DIR     := $(BUILD_DIR)/final
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).synth.v
FLOW_WORK     := $(BUILD_DIR)/flow
RESULTS_DIR   := $(FLOW_WORK)/results/asap7/$(DESIGN)/base
REPORTS_DIR   := $(FLOW_WORK)/reports/asap7/$(DESIGN)/base

LAYOUT_FLOW    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(FLOW_CONFIG) DDC_LEVEL=$(DESIGN) WORK_HOME=$(FLOW_WORK) \
                 NUM_CORES=$(TOOL_THREADS) $(LAYOUT_FLOW_ARGS) $(LEVEL_FLOW_ARGS)

.PHONY: all synth floorplan place cts route eco final audit audit-final check picture picture-final picture-units pin-record check-pins check-pins-bad clean cases

all: place

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(STAMP_DIR)/synth.$(SYNTH_KEY)

# The copy of an ECO build or a derived level must exist, but its date says
# nothing: the key holds the content that it is made from.
$(STAMP_DIR)/synth.$(SYNTH_KEY): | $(SOURCE_STAMP)
	@test -n "$(RTL_FILES)" || { echo "no RTL in rtl/"; exit 1; }
	mkdir -p $(SYNTH_DIR) $(STAMP_DIR)
	rm -f $(STAMP_DIR)/synth.*
	$(call run_synthesis,$(SYNTH_DIR),$(SYNTH_DIR),$(FUNC_SDC),$(RTL_FILES))
	SYNTH_NETLIST=$(SYNTH_NETLIST) LIB_FILES="$(SYNTH_LIB_FILES) $(SRAM_LIB_FILES)" \
	LEF_FILES="$(TECH_LEF) $(CELL_LEF_FILES) $(SRAM_LEF_FILES)" DESIGN_NAME=$(DESIGN) \
	UNIT_REPORT=$(SYNTH_DIR)/unit_cells.rst \
	$(call run_layout_script,$(PROJECT_DIR)/flow/unit_cells.tcl,$(SYNTH_DIR)/unit_cells.log)
	touch $@

# ----------------------------------------------------------------------------
# Floorplan, placement, clock tree and routing
# ----------------------------------------------------------------------------

# An ECO build has no stages of its own up to routing: its final stage is
# the ECO on the routed database of its base level (mk/eco.mk).
ifeq ($(ECO_BASE),)

floorplan: $(STAMP_DIR)/floorplan.$(FLOORPLAN_KEY)

$(STAMP_DIR)/floorplan.$(FLOORPLAN_KEY): $(STAMP_DIR)/synth.$(SYNTH_KEY)
	rm -f $(STAMP_DIR)/floorplan.* $(STAMP_DIR)/place.* $(STAMP_DIR)/cts.* $(STAMP_DIR)/route.*
	mkdir -p $(RESULTS_DIR)
	cp $(SYNTH_NETLIST) $(RESULTS_DIR)/1_2_yosys.v
	echo "source $(FUNC_SDC)" > $(RESULTS_DIR)/1_2_yosys.sdc
	$(LAYOUT_FLOW) do-1_synth do-floorplan
	mkdir -p $(BUILD_DIR)/floorplan
	cp $(RESULTS_DIR)/2_floorplan.def $(BUILD_DIR)/floorplan/$(DESIGN).floorplan.def
	touch $@

place: $(STAMP_DIR)/place.$(PLACE_KEY)

$(STAMP_DIR)/place.$(PLACE_KEY): $(STAMP_DIR)/floorplan.$(FLOORPLAN_KEY)
	rm -f $(STAMP_DIR)/place.* $(STAMP_DIR)/cts.* $(STAMP_DIR)/route.*
	$(LAYOUT_FLOW) do-place
	mkdir -p $(BUILD_DIR)/place
	cp $(RESULTS_DIR)/3_place.def $(BUILD_DIR)/place/$(DESIGN).place.def
	touch $@

cts: $(STAMP_DIR)/cts.$(CTS_KEY)

$(STAMP_DIR)/cts.$(CTS_KEY): $(STAMP_DIR)/place.$(PLACE_KEY)
	rm -f $(STAMP_DIR)/cts.* $(STAMP_DIR)/route.*
	$(LAYOUT_FLOW) do-cts
	mkdir -p $(BUILD_DIR)/cts
	cp $(RESULTS_DIR)/4_cts.def $(BUILD_DIR)/cts/$(DESIGN).cts.def
	touch $@

route: $(STAMP_DIR)/route.$(ROUTE_KEY)

$(STAMP_DIR)/route.$(ROUTE_KEY): $(STAMP_DIR)/cts.$(CTS_KEY)
	rm -f $(STAMP_DIR)/route.* $(STAMP_DIR)/eco.* $(STAMP_DIR)/final.*
	$(LAYOUT_FLOW) do-route
	touch $@

# Hold repair of the shift mode at the fast corner on the routed database,
# which the flow's functional-mode repair leaves out. The stock route copy is
# replaced by the repaired database, and both stay in the results folder.
FILL_CELL_LIST := $(foreach vt,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
                  DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
                  DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
ECO_DRC_REPORT := $(REPORTS_DIR)/5_4_eco_drc.rpt

# A level may move cells with setup slack to a higher threshold on the
# routed database first (mk/derived.mk), and the hold repair then starts
# from that database.
ECO_HOLD_INPUT  ?= $(RESULTS_DIR)/5_3_fillcell.odb
ECO_VT_RECOVERY ?=

eco: $(STAMP_DIR)/eco.$(ECO_KEY)

$(STAMP_DIR)/eco.$(ECO_KEY): $(STAMP_DIR)/route.$(ROUTE_KEY)
	rm -f $(STAMP_DIR)/eco.* $(STAMP_DIR)/final.* $(ECO_DRC_REPORT)
	$(ECO_VT_RECOVERY)
	ECO_LIB_FILES="$(FAST_LIB_FILES) $(SRAM_LIB_FILES)" ECO_SDC=$(SHIFT_SDC) ECO_HOLD_MARGIN=5 \
	ECO_INPUT=$(ECO_HOLD_INPUT) ECO_OUTPUT=$(RESULTS_DIR)/5_4_eco.odb ECO_SPEF=$(RESULTS_DIR)/5_4_eco.spef \
	ECO_DRC_REPORT=$(ECO_DRC_REPORT) PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	DONT_USE_CELLS="$(PLATFORM_DONT_USE) SDF* ICG* DFFHQx4* DFFLQ*" FILL_CELLS="$(FILL_CELL_LIST)" \
	MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 \
	$(call run_layout_script,$(PROJECT_DIR)/flow/eco_hold.tcl,$(BUILD_DIR)/eco.log) \
	|| { tail -20 $(BUILD_DIR)/eco.log; exit 1; }
	grep -E '^ECO' $(BUILD_DIR)/eco.log
	cp $(RESULTS_DIR)/5_4_eco.odb $(RESULTS_DIR)/5_route.odb
	touch $@

# Extraction, the final database, netlist and DEF, then the GDS merge. The
# files that sign-off reads are copied out of the flow's folder.
final: $(STAMP_DIR)/final.$(FINAL_KEY)

$(STAMP_DIR)/final.$(FINAL_KEY): $(STAMP_DIR)/eco.$(ECO_KEY)
	rm -f $(STAMP_DIR)/final.*
	$(LAYOUT_FLOW) do-finish
	$(LAYOUT_FLOW) do-gds
	mkdir -p $(FINAL_DIR)
	cp $(RESULTS_DIR)/6_final.def $(FINAL_DIR)/$(DESIGN).final.def
	cp $(RESULTS_DIR)/6_final.gds $(FINAL_DIR)/$(DESIGN).final.gds
	cp $(RESULTS_DIR)/6_final.v   $(FINAL_DIR)/$(DESIGN).final.v
	cp $(RESULTS_DIR)/6_final.spef $(FINAL_DIR)/$(DESIGN).final.spef
	touch $@

endif

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------

PLACED_DEF    ?= $(BUILD_DIR)/place/$(DESIGN).place.def
PENDING_FILE  := $(PROJECT_DIR)/signoff/pending
ROUTE_DRC_REPORTS := $(REPORTS_DIR)/5_route_drc.rpt $(REPORTS_DIR)/5_4_eco_drc.rpt
AUDIT_MODES   := func shift

check: place
	LEF_FILES="$(TECH_LEF) $(CELL_LEF_FILES) $(SRAM_LEF_FILES)" DEF_FILE=$(PLACED_DEF) \
	CONFIG_FILE="$(PROJECT_DIR)/flow/config.mk $(LEVEL_CONFIG)" CHANNELS=$(CHANNELS) \
	$(call run_layout_script,$(PROJECT_DIR)/flow/check_floorplan.tcl,$(REPORTS_DIR)/check_floorplan.log) \
	|| { cat $(REPORTS_DIR)/check_floorplan.log; exit 1; }
	cat $(REPORTS_DIR)/check_floorplan.log

# Constraints, legality, supplies and setup slack of the placed design, in
# each mode; a setup miss passes while signoff/pending lists place_wns (with
# the level's tag, place_wns_c4 for ddc_engine_c4).
PENDING_TAG   := $(patsubst ddc_engine%,%,$(LEVEL))
audit: place
	@for mode in $(AUDIT_MODES); do \
	    log=$(REPORTS_DIR)/place_audit.$$mode.log; \
	    LEF_FILES="$(TECH_LEF) $(CELL_LEF_FILES) $(SRAM_LEF_FILES)" \
	    LIB_FILES="$(SYNTH_LIB_FILES) $(SRAM_LIB_FILES)" DEF_FILE=$(PLACED_DEF) \
	    SDC_FILE=$(PROJECT_DIR)/constraints/$(DESIGN).$$mode.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	    PENDING_FILE=$(PENDING_FILE) PENDING_KEY=place_wns$(PENDING_TAG) \
	    $(call run_layout_script,$(PROJECT_DIR)/flow/layout_audit.tcl,$$log); status=$$?; \
	    echo "Mode $$mode"; grep -E '^(pass|FAIL|AUDIT)' $$log | grep -v 'u_macro'; \
	    test $$status -eq 0 || { grep -E '^FAIL' $$log; exit 1; }; \
	done

# The routed layout in each mode, setup at the slow corner and hold at the
# fast one, each in a session of its own, with the flow's extracted wires and
# the router's violation report; a slack miss passes while signoff/pending
# lists route_slack.
AUDIT_CORNERS := slow fast

audit-final: final
	@failed=0; \
	for mode in $(AUDIT_MODES); do \
	    for corner in $(AUDIT_CORNERS); do \
	        if [ $$corner = slow ]; then libs="$(SYNTH_LIB_FILES)"; delay=max; \
	        else libs="$(FAST_LIB_FILES)"; delay=min; fi; \
	        log=$(REPORTS_DIR)/final_audit.$$mode.$$corner.log; \
	        LEF_FILES="$(TECH_LEF) $(CELL_LEF_FILES) $(SRAM_LEF_FILES)" \
	        LIB_FILES="$$libs $(SRAM_LIB_FILES)" DEF_FILE=$(FINAL_DIR)/$(DESIGN).final.def \
	        SPEF_FILE=$(FINAL_DIR)/$(DESIGN).final.spef ROUTE_DRC_REPORT="$(ROUTE_DRC_REPORTS)" \
	        SDC_FILE=$(PROJECT_DIR)/constraints/$(DESIGN).$$mode.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	        PATH_DELAY=$$delay PENDING_FILE=$(PENDING_FILE) PENDING_KEY=route_slack$(PENDING_TAG) \
	        $(call run_layout_script,$(PROJECT_DIR)/flow/layout_audit.tcl,$$log) || failed=1; \
	        echo "Mode $$mode, $$corner corner"; grep -E '^(pass|FAIL|AUDIT)' $$log | grep -v 'u_macro'; \
	    done; \
	done; \
	exit $$failed

picture: place
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(TECH_LEF) $(CELL_LEF_FILES) $(SRAM_LEF_FILES)" \
	DEF_FILE=$(PLACED_DEF) IMAGE_FILE=$(BUILD_DIR)/place.png \
	openroad -no_init -exit $(PROJECT_DIR)/flow/picture.tcl > $(BUILD_DIR)/picture.log 2>&1
	convert $(BUILD_DIR)/place.png -colors 8 -strip $(BUILD_DIR)/place.small.png

picture-final: final
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(TECH_LEF) $(CELL_LEF_FILES) $(SRAM_LEF_FILES)" \
	DEF_FILE=$(FINAL_DIR)/$(DESIGN).final.def IMAGE_FILE=$(BUILD_DIR)/final.png \
	openroad -no_init -exit $(PROJECT_DIR)/flow/picture.tcl > $(BUILD_DIR)/picture_final.log 2>&1
	convert $(BUILD_DIR)/final.png -colors 16 -strip $(BUILD_DIR)/final.small.png

# Units in colour and the macros outlined, from the final DEF
picture-units: final
	python3 $(PROJECT_DIR)/flow/unit_picture.py $(FINAL_DIR)/$(DESIGN).final.def $(BUILD_DIR)/final_units.png \
	    $(CELL_LEF_FILES) $(SRAM_LEF_FILES)
	convert $(BUILD_DIR)/final_units.png -colors 16 -strip $(BUILD_DIR)/final_units.small.png

# The outline and pins of a base level's released layout (RUN names it),
# which every later layout of the level keeps
PIN_RECORD    := $(PROJECT_DIR)/flow/pins/$(DESIGN).pins.def

pin-record:
	@test -n "$(RUN)" || { echo "FAIL  pin record: RUN names no layout"; exit 1; }
	@test -z "$(RTL_BASE)" || { echo "FAIL  pin record: $(LEVEL) keeps the pins of $(RTL_BASE)"; exit 1; }
	python3 $(PROJECT_DIR)/flow/pin_record.py --def $(FINAL_DIR)/$(DESIGN).final.def --run $(RUN) --output $(PIN_RECORD)

# The final layout's die and pins against the pin record, and the comparison
# seen to fail on a copy of the record with the first shape of adc_i[0]
# moved by one database unit
PIN_CHECK     := python3 $(PROJECT_DIR)/checks/views/compare_pins.py

check-pins: final
	$(PIN_CHECK) $(PIN_RECORD) $(FINAL_DIR)/$(DESIGN).final.def

check-pins-bad:
	@test -f $(PIN_RECORD) || { echo "FAIL  no pin record $(PIN_RECORD)"; exit 1; }
	@mkdir -p $(BUILD_DIR)/bad
	@awk '/^ *- adc_i\[0\] / { pin = 1 } pin && /(PLACED|FIXED) \(/ { $$4 = $$4 + 1; pin = 0 } { print }' \
	    $(PIN_RECORD) > $(BUILD_DIR)/bad/moved_pin.def
	@if $(PIN_CHECK) $(PIN_RECORD) $(BUILD_DIR)/bad/moved_pin.def > $(BUILD_DIR)/bad/moved_pin.log; then \
	    echo "FAIL  the pin comparison passed a moved pin"; exit 1; fi
	@tail -n 2 $(BUILD_DIR)/bad/moved_pin.log
	@echo "PASS  the pin comparison fails on a moved pin"

clean:
	rm -rf $(BUILD_DIR)

# The model writes the bench's cases of the level's channel count into
# tests/cases (three channels) or tests/cases/cN, the same byte for byte on
# every run.
cases:
	python3 $(PROJECT_DIR)/model/gen_cases.py --channels $(CHANNELS)

# ----------------------------------------------------------------------------
# Simulation, models and benches
# ----------------------------------------------------------------------------

-include $(sort $(wildcard $(PROJECT_DIR)/mk/*.mk))
