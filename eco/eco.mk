# ============================================================================
# eco.mk
# Patched sources and metal-only ECO stage of an ECO build
# ============================================================================

# Kept beside the ECO scripts of engineering change 1, which worked on r12.
# The build no longer includes this file; it ran as mk/eco.mk up to commit
# f1842a5.

ifneq ($(ECO_BASE),)

ECO_BASE_DIR      := $(PROJECT_DIR)/build/$(ECO_BASE)
ECO_BASE_RESULTS  := $(ECO_BASE_DIR)/flow/results/asap7/$(DESIGN)/base
ECO_BASE_FINAL    := $(ECO_BASE_DIR)/final/$(DESIGN).final
ECO_DIR           := $(BUILD_DIR)/eco
ECO_SCRIPT        := $(PROJECT_DIR)/eco/$(ECO_TAG).tcl
ECO_QUERY_SCRIPT  := $(PROJECT_DIR)/eco/$(ECO_TAG)_query.py
ECO_PATHS_SCRIPT  := $(PROJECT_DIR)/eco/$(ECO_TAG)_paths.tcl

# The stages up to routing are the base level's, which the checks of the
# earlier stages read
FLOORPLAN_DEF     := $(ECO_BASE_RESULTS)/2_floorplan.def
PLACE_DEF         := $(ECO_BASE_RESULTS)/3_place.def
CTS_DEF           := $(ECO_BASE_RESULTS)/4_cts.def
PLACED_DEF        := $(ECO_BASE_DIR)/place/$(DESIGN).place.def

# The router's report of the ECO pass is the only one of this build
ECO_CHANGE_DRC    := $(ECO_DIR)/$(ECO_TAG)_drc.rpt
ROUTE_DRC_REPORTS := $(ECO_CHANGE_DRC)

# Spare cells by kind, as the spare groups hold them
ECO_INVERTER      := INVx2_ASAP7_75t_R
ECO_AND_OR        := AO22x1_ASAP7_75t_R
ECO_NOR           := NOR2x1_ASAP7_75t_R

.PHONY: source eco-base eco-stage eco-paths

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The committed sources stay as released; the patches change a copy
source: $(SOURCE_STAMP)

$(SOURCE_STAMP):
	@test -n "$(ECO_PATCHES)" || { echo "FAIL  no patches eco/$(ECO_TAG)_*.patch"; exit 1; }
	rm -rf $(SOURCE_DIR) $(STAMP_DIR)/source.*
	mkdir -p $(SOURCE_DIR) $(STAMP_DIR)
	cd $(PROJECT_DIR) && cp -r $(ECO_SOURCE_DIRS) $(SOURCE_DIR)/
	for patch in $(ECO_PATCHES); do \
	    echo "applying $$(basename $$patch)"; \
	    (cd $(SOURCE_DIR) && patch -p1 --no-backup-if-mismatch --forward < $$patch) || exit 1; \
	done
	touch $@

# Own checks of the RTL and the bench read the patched copy
check-reset check-xprop check-scan check-survivors check-hresetn-release equivalence: $(SOURCE_STAMP)

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------

# The base level is brought up to date first, in a make of its own; the
# stage is then keyed on the content of its routed layout and of the
# change, since file dates say nothing across checkouts. The synthesis of the
# patched RTL is the netlist that sign-off compares with the ECO's, so the
# final files include it.
final: eco-base synth
	$(MAKE) --no-print-directory LEVEL=$(LEVEL) eco-stage

eco-base:
	$(MAKE) --no-print-directory LEVEL=$(ECO_BASE) final

ECO_KEY_FILES     := $(ECO_BASE_FINAL).def $(ECO_SCRIPT) $(ECO_QUERY_SCRIPT) $(ECO_PATCHES) \
                     $(PROJECT_DIR)/flow/config.mk $(LEVEL_CONFIG)
ECO_STAGE_KEY      = $(call content_key,$(ECO_KEY_FILES),$(ECO_INVERTER) $(ECO_AND_OR) $(ECO_NOR))

eco-stage: $(STAMP_DIR)/eco_stage.$(ECO_STAGE_KEY)

# The query finds the nets of the ID patch by function in the base layout's
# netlist. The changed database goes into a flow folder of this build as the
# routed stage, from which the flow's finishing steps write the final
# database, DEF, netlist, SPEF and GDS.
$(STAMP_DIR)/eco_stage.$(ECO_STAGE_KEY): $(SOURCE_STAMP)
	@test -f $(ECO_BASE_RESULTS)/6_final.odb || { echo "FAIL  no routed database of $(ECO_BASE)"; exit 1; }
	rm -rf $(ECO_DIR) $(FLOW_WORK) $(FINAL_DIR) $(STAMP_DIR)/eco_stage.*
	mkdir -p $(ECO_DIR) $(RESULTS_DIR) $(FINAL_DIR) $(STAMP_DIR)
	python3 $(ECO_QUERY_SCRIPT) --netlist $(ECO_BASE_FINAL).v --lib-dir $(LIB_DIR) \
	    --out $(ECO_DIR)/$(ECO_TAG)_query.txt
	ECO_INPUT=$(ECO_BASE_RESULTS)/6_final.odb ECO_OUTPUT=$(RESULTS_DIR)/5_route.odb \
	ECO_QUERY=$(ECO_DIR)/$(ECO_TAG)_query.txt ECO_DRC_REPORT=$(ECO_CHANGE_DRC) \
	ECO_INVERTER=$(ECO_INVERTER) ECO_AND_OR=$(ECO_AND_OR) ECO_NOR=$(ECO_NOR) PLATFORM_DIR=$(PLATFORM_DIR) \
	MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 \
	$(call run_layout_script,$(ECO_SCRIPT),$(ECO_DIR)/$(ECO_TAG).log) \
	|| { tail -20 $(ECO_DIR)/$(ECO_TAG).log; exit 1; }
	grep -E '^ECO' $(ECO_DIR)/$(ECO_TAG).log | grep -v '^ECO net '
	cp $(ECO_BASE_RESULTS)/6_final.sdc $(RESULTS_DIR)/5_route.sdc
	$(LAYOUT_FLOW) do-finish
	$(LAYOUT_FLOW) do-gds
	cp $(RESULTS_DIR)/6_final.def  $(FINAL_DIR)/$(DESIGN).final.def
	cp $(RESULTS_DIR)/6_final.gds  $(FINAL_DIR)/$(DESIGN).final.gds
	cp $(RESULTS_DIR)/6_final.v    $(FINAL_DIR)/$(DESIGN).final.v
	cp $(RESULTS_DIR)/6_final.spef $(FINAL_DIR)/$(DESIGN).final.spef
	touch $@

# ----------------------------------------------------------------------------
# Changed paths and the patched bench
# ----------------------------------------------------------------------------

# Slack of the changed paths on the base layout and on this build, setup at
# the slow corner and hold at the fast one, one session each
ECO_PATH_MODES    := func shift

eco-paths:
	@mkdir -p $(ECO_DIR)/paths
	@for build in $(ECO_BASE) $(LEVEL); do \
	    final=$(PROJECT_DIR)/build/$$build/final/$(DESIGN).final; \
	    for mode in $(ECO_PATH_MODES); do \
	        for corner in slow fast; do \
	            if [ $$corner = slow ]; then libs="$(SYNTH_LIB_FILES)"; delay=max; \
	            else libs="$(FAST_LIB_FILES)"; delay=min; fi; \
	            log=$(ECO_DIR)/paths/$$build.$$mode.$$corner.log; \
	            LEF_FILES="$(TECH_LEF) $(CELL_LEF_FILES) $(SRAM_LEF_FILES)" LIB_FILES="$$libs $(SRAM_LIB_FILES)" \
	            DEF_FILE=$$final.def SPEF_FILE=$$final.spef PATH_DELAY=$$delay \
	            SDC_FILE=$(PROJECT_DIR)/constraints/$(DESIGN).$$mode.sdc \
	            $(call run_layout_script,$(ECO_PATHS_SCRIPT),$$log) || { tail -5 $$log; exit 1; }; \
	            sed -n -e "s/^PATH /$$build $$mode $$corner /p" -e "s/^ELECTRICAL /$$build $$mode $$corner /p" $$log; \
	        done; \
	    done; \
	done

endif

ifneq ($(ECO_BASE),)

# The ID value that the patched four-state check expects of this build
ECO_ID_ddc_engine_c4_eco1 := 5DDC0204
export DDC_EXPECT_ID      := $(ECO_ID_$(LEVEL))

# The patched bench must fail on the base level's RTL and routed netlist and
# pass on the patched RTL and this build's netlist
ECO_BENCH_DIR     := $(PROJECT_DIR)/build/checks_sim/$(LEVEL)/eco_bench
ECO_BENCH         := ECO_DESIGN=designs/$(LEVEL).json DUT_TOP=$(DESIGN) $(PROJECT_DIR)/checks/sim/eco_bench.sh
ECO_MODELS        := $(sort $(wildcard $(PROJECT_DIR)/rtl/models/*.sv))

.PHONY: check-eco-bench check-eco-lef eco-layers eco-picture

# GDS layers that differ from the base level's, the masks that the change
# makes anew, and a picture of the changed nets
eco-layers:
	python3 $(PROJECT_DIR)/eco/$(ECO_TAG)_layers.py $(ECO_BASE_FINAL).gds $(FINAL_DIR)/$(DESIGN).final.gds \
	    > $(ECO_DIR)/$(ECO_TAG)_layers.txt
	cat $(ECO_DIR)/$(ECO_TAG)_layers.txt

eco-picture:
	python3 $(PROJECT_DIR)/eco/$(ECO_TAG)_picture.py $(FINAL_DIR)/$(DESIGN).final.def $(ECO_DIR)/$(ECO_TAG).log \
	    $(BUILD_DIR)/$(ECO_TAG)_change.png $(CELL_LEF_FILES) $(SRAM_LEF_FILES)
	convert $(BUILD_DIR)/$(ECO_TAG)_change.png -colors 16 -strip $(BUILD_DIR)/$(ECO_TAG)_change.small.png

check-eco-bench: $(SOURCE_STAMP)
	@failed=0; \
	for case in base_rtl:FAIL base_netlist:FAIL rtl:PASS netlist:PASS; do \
	    name=$${case%%:*}; expected=$${case#*:}; log=$(ECO_BENCH_DIR)/$$name.log; \
	    mkdir -p $(ECO_BENCH_DIR); \
	    case $$name in \
	    base_rtl)     RTL_INCLUDE=$(PROJECT_DIR)/rtl CHECK_DIR=$(ECO_BENCH_DIR)/$$name $(ECO_BENCH) rtl $(ECO_MODELS) $(COMMITTED_RTL) > $$log 2>&1 ;; \
	    base_netlist) CHECK_DIR=$(ECO_BENCH_DIR)/$$name $(ECO_BENCH) netlist $(ECO_BASE_FINAL).v > $$log 2>&1 ;; \
	    rtl)          CHECK_DIR=$(ECO_BENCH_DIR)/$$name $(ECO_BENCH) rtl $(patsubst $(PROJECT_DIR)/%,$(SOURCE_DIR)/%,$(ECO_MODELS)) $(RTL_FILES) > $$log 2>&1 ;; \
	    netlist)      CHECK_DIR=$(ECO_BENCH_DIR)/$$name $(ECO_BENCH) netlist $(FINAL_DIR)/$(DESIGN).final.v > $$log 2>&1 ;; \
	    esac; \
	    verdict=$$(tail -n 1 $$log | cut -d' ' -f1); \
	    if [ "$$verdict" = "$$expected" ]; then echo "pass  patched bench on $$name: $$verdict as expected"; \
	    else echo "FAIL  patched bench on $$name: $$verdict, expected $$expected"; tail -n 5 $$log; failed=1; fi; \
	done; \
	exit $$failed

# Pins do not change, so the abstract equals the base level's
check-eco-lef: views
	$(MAKE) --no-print-directory LEVEL=$(ECO_BASE) views
	@cmp $(VIEWS_ABSTRACT) $(ECO_BASE_DIR)/views/$(DESIGN).lef \
	    && echo "PASS  the abstract of $(LEVEL) equals that of $(ECO_BASE)" \
	    || { echo "FAIL  the abstract of $(LEVEL) differs from that of $(ECO_BASE)"; exit 1; }

SIGNOFF_OWN_ECO   := check-eco-bench check-eco-lef

endif
