# ============================================================================
# timing_checks.mk
# SLVT, utilization, crossing and clock tree checks
# ============================================================================

CHECK_TIMING_DIR   = $(PROJECT_DIR)/build/checks_timing/$(LEVEL)
CHECK_TIMING_TCL   = $(PROJECT_DIR)/checks/timing
CHECK_THREADS      = 4

# ----------------------------------------------------------------------------
# Layouts by stage
# ----------------------------------------------------------------------------

FLOORPLAN_DEF     ?= $(RESULTS_DIR)/2_floorplan.def
PLACE_DEF         ?= $(RESULTS_DIR)/3_place.def
CTS_DEF           ?= $(RESULTS_DIR)/4_cts.def
FINAL_DEF         ?= $(BUILD_DIR)/final/$(DESIGN).final.def
FINAL_SPEF        ?= $(BUILD_DIR)/final/$(DESIGN).final.spef

# Latest stage with a layout, unless a stage is named. CI and sign-off name
# the final stage, so that a missing routed layout fails instead of an older
# stage being judged.
CHECK_STAGE       ?= $(or $(if $(wildcard $(FINAL_DEF)),final),$(if $(wildcard $(CTS_DEF)),cts), \
                          $(if $(wildcard $(PLACE_DEF)),place),floorplan)
stage_def          = $(strip $(if $(filter final,$(1)),$(FINAL_DEF),$(if $(filter cts,$(1)),$(CTS_DEF), \
                     $(if $(filter place,$(1)),$(PLACE_DEF),$(FLOORPLAN_DEF)))))
CHECK_DEF          = $(call stage_def,$(CHECK_STAGE))

CROSSING_MODES    ?= func shift
CLOCK_MODES       ?= func shift
CLOCK_CORNERS     ?= slow fast typical

.PHONY: check-slvt check-util check-crossings check-clocks

# ----------------------------------------------------------------------------
# Threshold share and utilization
# ----------------------------------------------------------------------------

check-slvt:
	@mkdir -p $(CHECK_TIMING_DIR)
	@log=$(CHECK_TIMING_DIR)/slvt.$(CHECK_STAGE).log; \
	FLOW_HOME=$(FLOW_HOME) DESIGN_NAME=$(DESIGN) DEF_FILE=$(CHECK_DEF) \
	$(LAYOUT_TOOL) -no_init -no_splash -threads $(CHECK_THREADS) -exit $(CHECK_TIMING_TCL)/slvt_share.tcl \
	    > $$log.run 2>&1; status=$$?; \
	grep -v '^\[INFO' $$log.run > $$log; rm -f $$log.run; cat $$log; \
	exit $$status

# Floorplan and later stages
check-util:
	@mkdir -p $(CHECK_TIMING_DIR)
	@failed=0; \
	for stage in floorplan place cts final; do \
	    case $$stage in \
	        floorplan) def=$(FLOORPLAN_DEF) ;; place) def=$(PLACE_DEF) ;; \
	        cts) def=$(CTS_DEF) ;; final) def=$(FINAL_DEF) ;; \
	    esac; \
	    if [ $$stage != floorplan ] && [ ! -f $$def ]; then \
	        if [ $$stage = $(CHECK_STAGE) ]; then echo "FAIL  utilization: no $$stage layout $$def"; failed=1; fi; \
	        continue; \
	    fi; \
	    log=$(CHECK_TIMING_DIR)/util.$$stage.log; \
	    FLOW_HOME=$(FLOW_HOME) DESIGN_NAME=$(DESIGN) DEF_FILE=$$def STAGE=$$stage \
	    $(LAYOUT_TOOL) -no_init -no_splash -threads $(CHECK_THREADS) -exit $(CHECK_TIMING_TCL)/utilization.tcl \
	        > $$log.run 2>&1 || failed=1; \
	    grep -v '^\[INFO' $$log.run > $$log; rm -f $$log.run; cat $$log; echo; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Crossings and clock tree
# ----------------------------------------------------------------------------

# One session per corner. The fast session writes the table and judges both
# corners.
check-crossings:
	@mkdir -p $(CHECK_TIMING_DIR)
	@failed=0; \
	for mode in $(CROSSING_MODES); do \
	    rm -f $(CHECK_TIMING_DIR)/crossings.$$mode.*; \
	    for corner in slow fast; do \
	        table=none; \
	        if [ $$corner = fast ]; then table=$(CHECK_TIMING_DIR)/crossings.$$mode.rst; fi; \
	        log=$(CHECK_TIMING_DIR)/crossings.$$mode.$$corner.log; \
	        FLOW_HOME=$(FLOW_HOME) DESIGN_NAME=$(DESIGN) CHECK_DIR=$(CHECK_TIMING_DIR) SPEF_FILE=$(FINAL_SPEF) \
	        DEF_FILE=$(CHECK_DEF) STAGE=$(CHECK_STAGE) MODE=$$mode CORNER=$$corner CROSSING_TABLE=$$table \
	        $(LAYOUT_TOOL) -no_init -no_splash -threads $(CHECK_THREADS) -exit $(CHECK_TIMING_TCL)/crossing_table.tcl \
	            > $$log.run 2>&1 || failed=1; \
	        grep -v '^\[INFO' $$log.run > $$log; rm -f $$log.run; cat $$log; echo; \
	    done; \
	done; \
	exit $$failed

check-clocks:
	@mkdir -p $(CHECK_TIMING_DIR)
	@failed=0; \
	for mode in $(CLOCK_MODES); do \
	    for corner in $(CLOCK_CORNERS); do \
	        log=$(CHECK_TIMING_DIR)/clocks.$$mode.$$corner.log; \
	        FLOW_HOME=$(FLOW_HOME) DESIGN_NAME=$(DESIGN) SPEF_FILE=$(FINAL_SPEF) \
	        DEF_FILE=$(CHECK_DEF) STAGE=$(CHECK_STAGE) MODE=$$mode CORNER=$$corner \
	        $(LAYOUT_TOOL) -no_init -no_splash -threads $(CHECK_THREADS) -exit $(CHECK_TIMING_TCL)/clock_tree.tcl \
	            > $$log.run 2>&1 || failed=1; \
	        grep -v '^\[INFO' $$log.run > $$log; rm -f $$log.run; cat $$log; echo; \
	    done; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Clock spread (a record)
# ----------------------------------------------------------------------------

# Distance of each clock's pins from its root and the clock's arrival at
# them, on the routed layout
.PHONY: clock-spread
clock-spread:
	@mkdir -p $(CHECK_TIMING_DIR)
	@log=$(CHECK_TIMING_DIR)/clock_spread.log; \
	FLOW_HOME=$(FLOW_HOME) DESIGN_NAME=$(DESIGN) SPEF_FILE=$(FINAL_SPEF) DEF_FILE=$(FINAL_DEF) STAGE=final \
	$(LAYOUT_TOOL) -no_init -no_splash -threads $(CHECK_THREADS) -exit $(CHECK_TIMING_TCL)/clock_spread.tcl \
	    > $$log.run 2>&1; status=$$?; \
	grep -v '^\[INFO' $$log.run > $$log; rm -f $$log.run; grep -E '^(Clock|clock|clk_|FAIL)' $$log; \
	exit $$status

# ----------------------------------------------------------------------------
# Crossing record
# ----------------------------------------------------------------------------

# The crossing tables of the last make check-crossings, with the worst groups,
# as the level's committed record (RUN names the layout)
CROSSING_RECORD   ?= $(PROJECT_DIR)/runs/crossings_$(LEVEL).rst

.PHONY: crossing-record
crossing-record:
	@test -n "$(RUN)" || { echo "FAIL  crossing record: RUN names no layout"; exit 1; }
	python3 $(CHECK_TIMING_TCL)/crossing_record.py --level $(LEVEL) --run $(RUN) \
	    --commit $(or $(COMMIT),$$(git -C $(PROJECT_DIR) rev-parse --short HEAD)) \
	    --tables $(CHECK_TIMING_DIR) --output $(CROSSING_RECORD)

