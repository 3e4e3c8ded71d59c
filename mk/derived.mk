# ============================================================================
# derived.mk
# Sources and base layout of a derived level
# ============================================================================

ifneq ($(DERIVED_BASE),)

DERIVED_BASE_DIR  := $(PROJECT_DIR)/build/$(DERIVED_BASE)
DERIVED_BASE_DEF  := $(DERIVED_BASE_DIR)/final/$(DESIGN).final.def

.PHONY: source derived-base

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The committed sources stay as released. In a copy, the level's own units
# replace the released ones of the same name, and the test patches change
# the bench and the checks as they do for the ECO build.
source: $(SOURCE_STAMP)

$(SOURCE_STAMP):
	@test -n "$(LEVEL_RTL)" || { echo "FAIL  no RTL in $(LEVEL_RTL_DIR)"; exit 1; }
	rm -rf $(SOURCE_DIR) $(STAMP_DIR)/source.*
	mkdir -p $(SOURCE_DIR) $(STAMP_DIR)
	cd $(PROJECT_DIR) && cp -r $(ECO_SOURCE_DIRS) $(SOURCE_DIR)/
	rm -rf $(SOURCE_DIR)/rtl/$(notdir $(LEVEL_RTL_DIR))
	for file in $(LEVEL_RTL); do \
	    name=$$(basename $$file); \
	    test -f $(SOURCE_DIR)/rtl/$$name || { echo "FAIL  $$name replaces no released unit"; exit 1; }; \
	    echo "replacing rtl/$$name"; \
	    cp $$file $(SOURCE_DIR)/rtl/$$name; \
	done
	for patch in $(TEST_PATCHES); do \
	    echo "applying $$(basename $$patch)"; \
	    (cd $(SOURCE_DIR) && patch -p1 --no-backup-if-mismatch --forward < $$patch) || exit 1; \
	done
	touch $@

# Own checks of the RTL and the bench read the copy
check-reset check-xprop check-scan check-survivors check-hresetn-release equivalence: $(SOURCE_STAMP)

# ----------------------------------------------------------------------------
# Base layout
# ----------------------------------------------------------------------------

# Sign-off freezes the ports, pins and outline against the base level's
# final DEF, so the base level is brought up to date first, in a make of its
# own.
derived-base:
	$(MAKE) --no-print-directory LEVEL=$(DERIVED_BASE) BUILD_DIR=$(DERIVED_BASE_DIR) final

$(STAMP_DIR)/floorplan.$(FLOORPLAN_KEY): | derived-base
final: derived-base

# The ID value that the four-state check expects of this level
DERIVED_ID_ddc_engine_c4_lp := 5DDC0204
export DDC_EXPECT_ID        := $(DERIVED_ID_$(LEVEL))

endif

ifneq ($(DERIVED_BASE),)

# ----------------------------------------------------------------------------
# Abstract against the base level's
# ----------------------------------------------------------------------------

.PHONY: check-level-lef check-level-lef-bad

LEVEL_LEF_CHECK   := python3 $(PROJECT_DIR)/checks/views/compare_abstract.py
DERIVED_BASE_LEF  := $(DERIVED_BASE_DIR)/views/$(DESIGN).lef

# The level takes the base level's slot, so its abstract has the same
# outline and the same pins, shapes included; the obstructions are its own.
check-level-lef: views
	$(MAKE) --no-print-directory LEVEL=$(DERIVED_BASE) BUILD_DIR=$(DERIVED_BASE_DIR) views
	$(LEVEL_LEF_CHECK) $(DERIVED_BASE_LEF) $(VIEWS_ABSTRACT)

# Passes only where the comparison fails on a copy of the base abstract with
# the first pin shape of adc_i[0] moved by 0.1 um
check-level-lef-bad:
	@test -f $(DERIVED_BASE_LEF) || { echo "FAIL  no abstract $(DERIVED_BASE_LEF)"; exit 1; }
	@mkdir -p $(VIEWS_DIR)/bad
	@awk '/^  PIN adc_i\[0\]$$/ { pin = 1 } pin && /RECT/ { $$2 = $$2 + 0.1; pin = 0 } { print }' \
	    $(DERIVED_BASE_LEF) > $(VIEWS_DIR)/bad/moved_pin.lef
	@if $(LEVEL_LEF_CHECK) $(DERIVED_BASE_LEF) $(VIEWS_DIR)/bad/moved_pin.lef; then \
	    echo "FAIL  the abstract comparison passed a moved pin"; exit 1; fi
	@echo "PASS  the abstract comparison fails on a moved pin"

endif

ifneq ($(DERIVED_ECO_SCRIPTS_$(LEVEL)),)

# ----------------------------------------------------------------------------
# Threshold recovery on the routed database
# ----------------------------------------------------------------------------

VT_SETTING        = $(shell sed -n 's/^export $(1) *= *//p' $(PROJECT_DIR)/flow/$(LEVEL).mk)
ECO_HOLD_INPUT   := $(RESULTS_DIR)/5_3_vt.odb
ROUTE_DRC_REPORTS += $(REPORTS_DIR)/5_3_vt_drc.rpt
ECO_VT_RECOVERY   = VT_LIB_FILES="$(SYNTH_LIB_FILES) $(SRAM_LIB_FILES)" VT_SDC=$(FUNC_SDC) \
                    VT_INPUT=$(RESULTS_DIR)/5_3_fillcell.odb VT_OUTPUT=$(RESULTS_DIR)/5_3_vt.odb \
                    VT_SPEF=$(RESULTS_DIR)/5_3_vt.spef PLATFORM_DIR=$(PLATFORM_DIR) \
                    RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules VT_BATCH=400 VT_LEAST_BATCH=12 VT_SLEW_CEILING=200 \
                    VT_CLOCK_MUXES="u_clkgen.u_mux_div2.u_cell clk_div2 u_clkgen.u_mux_div4.u_cell clk_div4" \
                    VT_REPAIR_MARGIN=10 VT_DRC_REPORT=$(REPORTS_DIR)/5_3_vt_drc.rpt FILL_CELLS="$(FILL_CELL_LIST)" \
                    DONT_USE_CELLS="$(PLATFORM_DONT_USE) SDF* ICG* DFFHQx4* DFFLQ*" \
                    MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 \
                    VT_SETUP_MARGIN="$(call VT_SETTING,DDC_VT_SETUP_MARGIN)" \
                    VT_SLACK_FLOORS="$(call VT_SETTING,DDC_VT_SLACK_FLOORS)" \
                    $(call run_layout_script,$(PROJECT_DIR)/flow/vt_recovery.tcl,$(BUILD_DIR)/vt_recovery.log) \
                    || { tail -20 $(BUILD_DIR)/vt_recovery.log; exit 1; }; \
                    grep -E '^VT' $(BUILD_DIR)/vt_recovery.log

endif
