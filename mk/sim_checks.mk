# ============================================================================
# sim_checks.mk
# Reset, four-state and scan shift simulation checks
# ============================================================================

# An ECO build runs the checks of its patched copy
SIM_CHECKS_DIR   := $(SOURCE_DIR)
SIM_CHECKS_BUILD ?= $(PROJECT_DIR)/build/checks_sim/$(LEVEL)

# The level's own sources, as synthesis reads them, with the SRAM models.
# A list named on the command line is taken as it stands.
SIM_LEVEL_LIST   := $(SIM_CHECKS_BUILD)/$(DESIGN).rtl.f
SIM_RTL_LIST     ?= $(SIM_LEVEL_LIST)
SIM_MODEL_FILES  := $(patsubst $(PROJECT_DIR)/%,$(SIM_CHECKS_DIR)/%,$(sort $(wildcard $(PROJECT_DIR)/rtl/models/*.sv)))
SIM_INCLUDE_DIRS := $(sort $(patsubst %/,%,$(dir $(RTL_HEADERS))))
SIM_LEVEL        := DUT_TOP=$(DESIGN) RTL_INCLUDE="$(SIM_INCLUDE_DIRS)"

write_sim_list    = $(if $(filter $(SIM_LEVEL_LIST),$(SIM_RTL_LIST)),mkdir -p $(SIM_CHECKS_BUILD) && \
                    printf '%s\n' $(SIM_MODEL_FILES) $(RTL_FILES) > $(SIM_LEVEL_LIST))

include $(PROJECT_DIR)/tools/sim_checks.mk

.PHONY: check-sim check-reset check-xprop check-scan

check-sim: check-reset check-xprop check-scan

# ----------------------------------------------------------------------------
# RTL checks
# ----------------------------------------------------------------------------

check-reset:
	$(write_sim_list)
	$(SIM_LEVEL) RTL_LIST=$(SIM_RTL_LIST) CHECK_DIR=$(SIM_CHECKS_BUILD)/reset \
	$(SIM_CHECKS_DIR)/checks/sim/reset_align.sh

check-xprop:
	$(write_sim_list)
	$(SIM_LEVEL) RTL_LIST=$(SIM_RTL_LIST) CHECK_DIR=$(SIM_CHECKS_BUILD)/xprop \
	$(SIM_CHECKS_DIR)/checks/sim/xprop.sh

# ----------------------------------------------------------------------------
# Scan shift on the stitched layout
# ----------------------------------------------------------------------------

# The routed layout when there is one, else the placed one, which already
# holds the stitched chains. SCAN_VERILOG names a netlist to shift instead.
SCAN_DEF        ?= $(or $(wildcard $(FINAL_DIR)/$(DESIGN).final.def),$(PLACED_DEF))
SCAN_LEF_FILES  ?= $(TECH_LEF) $(CELL_LEF_FILES) $(SRAM_LEF_FILES)
SCAN_CHECK_DIR  := $(SIM_CHECKS_BUILD)/scan
SCAN_VERILOG    ?=
SCAN_NETLIST    := $(or $(SCAN_VERILOG),$(SCAN_CHECK_DIR)/$(DESIGN).scan.v)

check-scan:
	mkdir -p $(SCAN_CHECK_DIR)
ifeq ($(SCAN_VERILOG),)
	@test -f $(SCAN_DEF) || { echo "FAIL scan_shift: no stitched layout $(SCAN_DEF)"; exit 1; }
	@test -n "$(strip $(SCAN_LEF_FILES))" || { echo "FAIL scan_shift: no LEF files, run from the top Makefile"; exit 1; }
	LEF_FILES="$(SCAN_LEF_FILES)" DEF_FILE=$(SCAN_DEF) NETLIST_FILE=$(SCAN_NETLIST) \
	$(call write_scan_netlist,$(SIM_CHECKS_DIR)/checks/sim/scan_netlist.tcl,$(SCAN_CHECK_DIR)/netlist.log) \
	|| { echo "FAIL scan_shift: no netlist from $(SCAN_DEF), see $(SCAN_CHECK_DIR)/netlist.log"; exit 1; }
endif
	$(SIM_CHECKS_DIR)/checks/sim/scan_shift.py --netlist $(SCAN_NETLIST) --top $(DESIGN) --out $(SCAN_CHECK_DIR)
