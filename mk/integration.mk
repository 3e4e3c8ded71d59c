# ============================================================================
# integration.mk
# Port timing of the hand-off views in an SoC top
# ============================================================================

INTEGRATION_DIR       = $(BUILD_DIR)/integration
INTEGRATION_SCRIPTS   = $(PROJECT_DIR)/checks/integration
INTEGRATION_THREADS   = 4

INTEGRATION_SDC       = $(INTEGRATION_SCRIPTS)/soc_top.sdc
INTEGRATION_MCP       = $(INTEGRATION_SCRIPTS)/frame_multicycle.sdc

# The SoC's input drivers come from the kit's buffers of the same corner
INTEGRATION_LEF_FILES = $(TECH_LEF) $(filter %_R_1x_220121a.lef,$(CELL_LEF_FILES)) $(VIEWS_DIR)/$(DESIGN).lef
integration_driver    = $(strip $(foreach lib,$(VIEWS_LIBS_$(1)),$(if $(findstring _INVBUF_RVT_,$(lib)),$(lib))))
INTEGRATION_CORNERS   = $(foreach corner,$(VIEWS_CORNERS),$(corner):$(call integration_driver,$(corner)))

.PHONY: check-integration check-integration-bad

# ----------------------------------------------------------------------------
# Corner sessions
# ----------------------------------------------------------------------------

# One session a corner, so that each reads one view alone.
# Arguments: folder, constraint files
define integration_sessions
	mkdir -p $(1); \
	for entry in $(INTEGRATION_CORNERS); do \
	    corner=$${entry%%:*}; driver=$${entry#*:}; \
	    stem=$(1)/soc_top.$$corner; \
	    view=$(VIEWS_DIR)/$(DESIGN)_$$corner.lib; \
	    rm -f $$stem.*; \
	    missing=""; \
	    for file in $$view $(VIEWS_DIR)/$(DESIGN).lef; do \
	        if [ ! -f $$file ]; then missing="$$missing $$file"; fi; \
	    done; \
	    if [ -n "$$missing" ]; then \
	        echo "FAIL  no view$$missing" > $$stem.log; echo 2 > $$stem.status; continue; \
	    fi; \
	    DESIGN_NAME=$(DESIGN) LEF_FILES="$(INTEGRATION_LEF_FILES)" LIB_FILES="$$view $$driver" SDC_FILES="$(2)" \
	    TOP_FILE=$$stem.v RESULT_FILE=$$stem.results REPORT_FILE=$$stem.paths \
	    $(LAYOUT_TOOL) -no_init -no_splash -threads $(INTEGRATION_THREADS) -exit $(INTEGRATION_SCRIPTS)/soc_top.tcl \
	        > $$stem.log 2>&1; \
	    echo $$? > $$stem.status; \
	done; \
	tclsh $(INTEGRATION_SCRIPTS)/integration_verdict.tcl $(1) $(VIEWS_CORNERS) > $(1)/verdict.log 2>&1
endef

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-integration:
	@$(call integration_sessions,$(INTEGRATION_DIR),$(INTEGRATION_SDC) $(INTEGRATION_MCP)); \
	status=$$?; cat $(INTEGRATION_DIR)/verdict.log; exit $$status

# Without the frame multicycle paths the frame ports must fail as
# single-cycle clk_core paths.
check-integration-bad:
	@$(call integration_sessions,$(INTEGRATION_DIR)/bad,$(INTEGRATION_SDC)); \
	status=$$?; log=$(INTEGRATION_DIR)/bad/verdict.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL  [a-z]*: frame_[a-z]* negative setup slack' $$log; then \
	    echo "PASS  the check refused the views without the frame multicycle paths"; \
	    grep '^FAIL' $$log; \
	else \
	    cat $$log; \
	    echo "FAIL  the check passed the views without the frame multicycle paths (exit $$status)"; \
	    exit 1; \
	fi
