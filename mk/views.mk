# ============================================================================
# views.mk
# Hand-off views of the routed partition
# ============================================================================

VIEWS_DIR          := $(BUILD_DIR)/views
VIEWS_INPUT_DIR    := $(VIEWS_DIR)/input
VIEWS_LOG_DIR      := $(VIEWS_DIR)/logs
VIEWS_FINAL_DIR    ?= $(BUILD_DIR)/final
VIEWS_SCRIPTS      := $(PROJECT_DIR)/flow/views
VIEWS_SDC          := $(PROJECT_DIR)/constraints/$(DESIGN).views.sdc
VIEWS_CHECK        := $(PROJECT_DIR)/checks/views/check_views.py
VIEWS_THREADS      := 4

VIEWS_LEF_FILES    := $(TECH_LEF) $(CELL_LEF_FILES) $(SRAM_LEF_FILES)

# ----------------------------------------------------------------------------
# Corner libraries
# ----------------------------------------------------------------------------

TYPICAL_LIB_FILES  := $(foreach vt,$(VT_TAGS), \
                      $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_TT_nldm_211120.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_TT_nldm_220122.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_TT_nldm_211120.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_TT_nldm_220123.lib \
                      $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_TT_nldm_211120.lib.gz)

# The memories have a typical view only, which every corner reads
VIEWS_LIBS_ss      := $(SYNTH_LIB_FILES) $(SRAM_LIB_FILES)
VIEWS_LIBS_tt      := $(TYPICAL_LIB_FILES) $(SRAM_LIB_FILES)
VIEWS_LIBS_ff      := $(FAST_LIB_FILES) $(SRAM_LIB_FILES)

VIEWS_CORNERS      := ss tt ff
VIEWS_MODES        := func shift

# ----------------------------------------------------------------------------
# Files handed over
# ----------------------------------------------------------------------------

VIEWS_SNAPSHOT     := $(addprefix $(VIEWS_INPUT_DIR)/$(DESIGN).final.,def v spef gds)
VIEWS_DEF          := $(VIEWS_INPUT_DIR)/$(DESIGN).final.def
VIEWS_SPEF         := $(VIEWS_INPUT_DIR)/$(DESIGN).final.spef

VIEWS_LIBERTY      := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
VIEWS_ABSTRACT     := $(VIEWS_DIR)/$(DESIGN).lef
VIEWS_NETLIST      := $(VIEWS_DIR)/$(DESIGN).v
VIEWS_PHYSICAL     := $(VIEWS_DIR)/$(DESIGN).physical.v
VIEWS_MODE_SDC     := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(DESIGN).$(mode).sdc)
VIEWS_COPIES       := $(VIEWS_DIR)/$(DESIGN).spef $(VIEWS_DIR)/$(DESIGN).gds

VIEWS_ALL          := $(VIEWS_LIBERTY) $(VIEWS_ABSTRACT) $(VIEWS_NETLIST) $(VIEWS_PHYSICAL) \
                      $(VIEWS_MODE_SDC) $(VIEWS_COPIES)

.PHONY: views check-views check-views-bad

views: $(VIEWS_SNAPSHOT) $(VIEWS_ALL)

# ----------------------------------------------------------------------------
# Snapshot of the final layout
# ----------------------------------------------------------------------------

# The final files only have to exist: no layout stage is run from here.
$(VIEWS_INPUT_DIR)/$(DESIGN).final.%: $(VIEWS_FINAL_DIR)/$(DESIGN).final.%
	@mkdir -p $(VIEWS_INPUT_DIR)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).spef: $(VIEWS_INPUT_DIR)/$(DESIGN).final.spef
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).gds: $(VIEWS_INPUT_DIR)/$(DESIGN).final.gds
	cp $< $@

# ----------------------------------------------------------------------------
# Liberty views, one session a corner
# ----------------------------------------------------------------------------

# A level's views constraints may source those of another level, so every
# constraint file is a prerequisite.
$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DEF) $(VIEWS_SPEF) $(SDC_FILES) \
                              $(VIEWS_SCRIPTS)/timing_view.tcl $(VIEWS_SCRIPTS)/merge_clock_arc.tcl
	@mkdir -p $(VIEWS_LOG_DIR)
	@test -f $(VIEWS_SDC) || { echo "FAIL  no views constraints $(VIEWS_SDC)"; exit 1; }
	LEF_FILES="$(VIEWS_LEF_FILES)" LIB_FILES="$(VIEWS_LIBS_$*)" DEF_FILE=$(VIEWS_DEF) \
	SPEF_FILE=$(VIEWS_SPEF) SDC_FILE=$(VIEWS_SDC) DESIGN_NAME=$(DESIGN) CORNER_TAG=$* \
	LIBERTY_FILE=$(VIEWS_DIR)/$(DESIGN)_$*.model.lib CLOCK_OUT_FILE=$(VIEWS_DIR)/$(DESIGN)_$*.clock_out.lib \
	$(LAYOUT_TOOL) -no_init -threads $(VIEWS_THREADS) -exit $(VIEWS_SCRIPTS)/timing_view.tcl \
	    > $(VIEWS_LOG_DIR)/timing_view.$*.log 2>&1 \
	    || { tail -20 $(VIEWS_LOG_DIR)/timing_view.$*.log; exit 1; }
	tclsh $(VIEWS_SCRIPTS)/merge_clock_arc.tcl $(VIEWS_DIR)/$(DESIGN)_$*.model.lib \
	    $(VIEWS_DIR)/$(DESIGN)_$*.clock_out.lib clk_div4_out $@
	rm -f $(VIEWS_DIR)/$(DESIGN)_$*.model.lib $(VIEWS_DIR)/$(DESIGN)_$*.clock_out.lib

# ----------------------------------------------------------------------------
# Abstract and netlists
# ----------------------------------------------------------------------------

$(VIEWS_ABSTRACT) $(VIEWS_NETLIST) $(VIEWS_PHYSICAL) &: $(VIEWS_DEF) $(VIEWS_SCRIPTS)/abstract.tcl
	@mkdir -p $(VIEWS_LOG_DIR)
	LEF_FILES="$(VIEWS_LEF_FILES)" DEF_FILE=$(VIEWS_DEF) ABSTRACT_FILE=$(VIEWS_ABSTRACT) \
	NETLIST_FILE=$(VIEWS_NETLIST) PHYSICAL_NETLIST_FILE=$(VIEWS_PHYSICAL) \
	$(LAYOUT_TOOL) -no_init -threads $(VIEWS_THREADS) -exit $(VIEWS_SCRIPTS)/abstract.tcl \
	    > $(VIEWS_LOG_DIR)/abstract.log 2>&1 \
	    || { tail -20 $(VIEWS_LOG_DIR)/abstract.log; exit 1; }

# ----------------------------------------------------------------------------
# Constraints by mode
# ----------------------------------------------------------------------------

# The port budgets follow the routed trees, so each mode's constraints are
# written out against the layout at the slow corner.
$(VIEWS_DIR)/$(DESIGN).%.sdc: $(VIEWS_DEF) $(VIEWS_SPEF) $(SDC_FILES) $(VIEWS_SCRIPTS)/mode_constraints.tcl
	@mkdir -p $(VIEWS_LOG_DIR)
	@test -f $(PROJECT_DIR)/constraints/$(DESIGN).$*.sdc || { echo "FAIL  no constraints $(DESIGN).$*.sdc"; exit 1; }
	LEF_FILES="$(VIEWS_LEF_FILES)" LIB_FILES="$(VIEWS_LIBS_ss)" DEF_FILE=$(VIEWS_DEF) \
	SPEF_FILE=$(VIEWS_SPEF) SDC_FILE=$(PROJECT_DIR)/constraints/$(DESIGN).$*.sdc MODE_SDC_FILE=$@ \
	$(LAYOUT_TOOL) -no_init -threads $(VIEWS_THREADS) -exit $(VIEWS_SCRIPTS)/mode_constraints.tcl \
	    > $(VIEWS_LOG_DIR)/mode_constraints.$*.log 2>&1 \
	    || { tail -20 $(VIEWS_LOG_DIR)/mode_constraints.$*.log; exit 1; }

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

VIEWS_CHECK_ARGS    = --design $(DESIGN) --def $(VIEWS_DEF) --lef $(VIEWS_ABSTRACT) --sdc $(VIEWS_DIR)/$(DESIGN).func.sdc \
                      --netlist $(VIEWS_NETLIST) --physical-netlist $(VIEWS_PHYSICAL)

check-views: $(VIEWS_SNAPSHOT) $(VIEWS_ALL)
	@python3 $(VIEWS_CHECK) $(VIEWS_CHECK_ARGS) \
	    --slow $(VIEWS_DIR)/$(DESIGN)_ss.lib --typical $(VIEWS_DIR)/$(DESIGN)_tt.lib \
	    --fast $(VIEWS_DIR)/$(DESIGN)_ff.lib > $(VIEWS_LOG_DIR)/check_views.log 2>&1; \
	status=$$?; cat $(VIEWS_LOG_DIR)/check_views.log; exit $$status

# Two broken copies, each of which the check must refuse with its verdict:
# the slow view without one output port, and the fast and slow views swapped.
VIEWS_BAD_DIR      := $(VIEWS_DIR)/bad

check-views-bad: $(VIEWS_ALL)
	@mkdir -p $(VIEWS_BAD_DIR)
	@python3 $(VIEWS_CHECK) --remove-pin 'dac_i[3]' $(VIEWS_DIR)/$(DESIGN)_ss.lib \
	    $(VIEWS_BAD_DIR)/$(DESIGN)_ss.no_dac.lib
	@failed=0; \
	for case in no_dac swapped; do \
	    if [ $$case = no_dac ]; then \
	        slow=$(VIEWS_BAD_DIR)/$(DESIGN)_ss.no_dac.lib; fast=$(VIEWS_DIR)/$(DESIGN)_ff.lib; \
	    else \
	        slow=$(VIEWS_DIR)/$(DESIGN)_ff.lib; fast=$(VIEWS_DIR)/$(DESIGN)_ss.lib; \
	    fi; \
	    log=$(VIEWS_LOG_DIR)/check_views.$$case.log; \
	    python3 $(VIEWS_CHECK) $(VIEWS_CHECK_ARGS) --slow $$slow \
	        --typical $(VIEWS_DIR)/$(DESIGN)_tt.lib --fast $$fast > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 1 ] && grep -q '^FAIL  hand-off views' $$log; then \
	        echo "PASS  the check refused the $$case views"; grep '^FAIL' $$log | head -4; \
	    else \
	        echo "FAIL  the check did not refuse the $$case views (exit $$status)"; failed=1; \
	    fi; \
	done; \
	exit $$failed
