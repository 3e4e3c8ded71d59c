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

.PHONY: views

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

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DEF) $(VIEWS_SPEF) $(VIEWS_SDC) $(FUNC_SDC) \
                              $(VIEWS_SCRIPTS)/timing_view.tcl $(VIEWS_SCRIPTS)/merge_clock_arc.tcl
	@mkdir -p $(VIEWS_LOG_DIR)
	LEF_FILES="$(VIEWS_LEF_FILES)" LIB_FILES="$(VIEWS_LIBS_$*)" DEF_FILE=$(VIEWS_DEF) \
	SPEF_FILE=$(VIEWS_SPEF) SDC_FILE=$(VIEWS_SDC) CORNER_TAG=$* \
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
	LEF_FILES="$(VIEWS_LEF_FILES)" LIB_FILES="$(VIEWS_LIBS_ss)" DEF_FILE=$(VIEWS_DEF) \
	SPEF_FILE=$(VIEWS_SPEF) SDC_FILE=$(PROJECT_DIR)/constraints/$(DESIGN).$*.sdc MODE_SDC_FILE=$@ \
	$(LAYOUT_TOOL) -no_init -threads $(VIEWS_THREADS) -exit $(VIEWS_SCRIPTS)/mode_constraints.tcl \
	    > $(VIEWS_LOG_DIR)/mode_constraints.$*.log 2>&1 \
	    || { tail -20 $(VIEWS_LOG_DIR)/mode_constraints.$*.log; exit 1; }
