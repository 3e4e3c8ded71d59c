# ============================================================================
# power.mk
# Power split of a sign-off run and hold buffer causes
# ============================================================================

POWER_DIR          = $(BUILD_DIR)/power
POWER_THREADS      = 4
POWER_RUN         ?= $(PROJECT_DIR)/build/signoff/$(LEVEL)
POWER_LAYOUT      ?= $(POWER_RUN)/layout/final.def
POWER_LIMITS      ?= $(firstword $(wildcard $(PROJECT_DIR)/signoff/$(LEVEL).limits.toml) \
                                 $(PROJECT_DIR)/signoff/$(DESIGN).limits.toml)
POWER_SCRIPT       = $(PROJECT_DIR)/checks/power/power_split.py
HOLD_SCRIPTS       = $(PROJECT_DIR)/checks/timing

# Each memory clock pin is gated by the enable of its own port
POWER_ACCESS_PINS ?= fakeram7_256x32:clk=ce_in fakeregfile_64x64:wclk=wen_in fakeregfile_64x64:rclk=ren_in

.PHONY: power-split power-split-bad hold-cause

# ----------------------------------------------------------------------------
# Power split
# ----------------------------------------------------------------------------

# The hold tables of hold-cause split the hold buffers by stage and cause,
# where that target has run on the same layout.
POWER_HOLD_TABLES ?= $(wildcard $(POWER_DIR)/hold_buffers.func.tsv $(POWER_DIR)/hold_buffers.shift.tsv)

power_split = python3 $(POWER_SCRIPT) $(1) --layout $(POWER_LAYOUT) \
              --lef $(CELL_LEF_FILES) $(SRAM_LEF_FILES) --limits $(POWER_LIMITS) \
              --memory-lib $(SRAM_LIB_FILES) --access-pin $(POWER_ACCESS_PINS) \
              $(if $(POWER_HOLD_TABLES),--hold-buffers $(POWER_HOLD_TABLES))

power-split:
	@mkdir -p $(POWER_DIR)
	@$(call power_split,$(POWER_RUN)) > $(POWER_DIR)/power_split.txt; status=$$?; \
	cat $(POWER_DIR)/power_split.txt; exit $$status

# Passes only where the split fails on a copy of the run whose power table
# is cut off in the middle of a row
power-split-bad:
	@rm -rf $(POWER_DIR)/bad_run
	@mkdir -p $(POWER_DIR)/bad_run/power
	@ln -s $(abspath $(POWER_RUN))/report.json $(abspath $(POWER_RUN))/activity $(POWER_DIR)/bad_run/
	@ln -s $(abspath $(POWER_RUN))/power/mode.sdc $(POWER_DIR)/bad_run/power/
	@head -c 12000000 $(POWER_RUN)/power/instances.tsv > $(POWER_DIR)/bad_run/power/instances.tsv
	@$(call power_split,$(POWER_DIR)/bad_run) > $(POWER_DIR)/power_split_bad.txt; status=$$?; \
	tail -3 $(POWER_DIR)/power_split_bad.txt; \
	if [ $$status -eq 0 ]; then echo "FAIL  power split passed a truncated power table"; exit 1; fi; \
	echo "PASS  power split fails on a truncated power table"

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

# A hold buffer belongs to the first stage whose layout holds it, and the
# ones in none of them to the shift-mode repair on the routed database. The
# flow's own repairs read the functional constraints only.
HOLD_STAGES       ?= place:$(RESULTS_DIR)/3_place.def cts:$(RESULTS_DIR)/4_cts.def \
                     grt:$(RESULTS_DIR)/5_1_grt.odb route:$(RESULTS_DIR)/5_3_fillcell.odb
HOLD_STAGE_MODES  ?= place func cts func grt func route func eco shift
HOLD_LAST_STAGE   ?= eco
HOLD_MARGIN_func  ?= $(shell sed -n 's/^export HOLD_SLACK_MARGIN *= *\([0-9.]*\).*/\1/p' $(PROJECT_DIR)/flow/config.mk)
HOLD_MARGIN_shift ?= $(shell sed -n 's/.*ECO_HOLD_MARGIN=\([0-9.]*\).*/\1/p' $(PROJECT_DIR)/Makefile)
HOLD_LISTS         = $(foreach entry,$(HOLD_STAGES),$(firstword $(subst :, ,$(entry))) \
                     $(POWER_DIR)/hold_buffers.$(firstword $(subst :, ,$(entry))).txt)

hold-cause: TOOL_THREADS := $(POWER_THREADS)
hold-cause:
	@mkdir -p $(POWER_DIR)
	@test -n "$(HOLD_MARGIN_func)" -a -n "$(HOLD_MARGIN_shift)" || { echo "FAIL  no hold repair margins found"; exit 1; }
	@for entry in $(HOLD_STAGES); do \
	    stage=$${entry%%:*}; layout=$${entry#*:}; \
	    FLOW_HOME=$(FLOW_HOME) DESIGN_NAME=$(DESIGN) LAYOUT_FILE=$$layout \
	    LIST_FILE=$(POWER_DIR)/hold_buffers.$$stage.txt \
	    $(call run_layout_script,$(HOLD_SCRIPTS)/hold_buffers.tcl,$(POWER_DIR)/hold_buffers.$$stage.log) \
	        || { grep FAIL $(POWER_DIR)/hold_buffers.$$stage.log; exit 1; }; \
	    grep '^HOLD' $(POWER_DIR)/hold_buffers.$$stage.log; \
	done
	@failed=0; \
	for mode in func shift; do \
	    case $$mode in func) margin=$(HOLD_MARGIN_func) ;; shift) margin=$(HOLD_MARGIN_shift) ;; esac; \
	    log=$(POWER_DIR)/hold_cause.$$mode.log; \
	    FLOW_HOME=$(FLOW_HOME) DESIGN_NAME=$(DESIGN) DEF_FILE=$(FINAL_DIR)/$(DESIGN).final.def \
	    SPEF_FILE=$(FINAL_DIR)/$(DESIGN).final.spef MODE=$$mode OUTPUT_DIR=$(POWER_DIR) \
	    HOLD_STAGE_LISTS="$(HOLD_LISTS)" HOLD_STAGE_MODES="$(HOLD_STAGE_MODES)" \
	    HOLD_LAST_STAGE=$(HOLD_LAST_STAGE) HOLD_REPAIR_MARGIN=$$margin \
	    $(call run_layout_script,$(HOLD_SCRIPTS)/hold_cause.tcl,$$log.run) || failed=1; \
	    grep -v -e '^\[INFO' -e '^\[WARNING' -e '^read ' $$log.run > $$log; rm -f $$log.run; cat $$log; echo; \
	done; \
	exit $$failed
