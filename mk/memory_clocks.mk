# ============================================================================
# memory_clocks.mk
# Memory clock gates against the memory accesses
# ============================================================================

# Levels whose memory wrappers gate each memory clock to its accesses
MEMORY_CLOCK_LEVELS   := ddc_engine_c4_lp

# The workload run of the level's design file, unless a run is named here,
# such as "+test=core_reset +seed=10"
MEMORY_CLOCKS_RUN     ?=
MEMORY_CLOCKS_TIMEOUT ?= 600

# Arguments: script option, folder suffix
memory_clocks_check   = $(SIM_LEVEL) RTL_LIST=$(SIM_RTL_LIST) CHECK_DIR=$(SIM_CHECKS_BUILD)/memory_clocks$(2) \
                        MEMORY_CLOCKS_DESIGN=$(PROJECT_DIR)/designs/$(LEVEL).json \
                        MEMORY_CLOCKS_RUN="$(MEMORY_CLOCKS_RUN)" MEMORY_CLOCKS_TIMEOUT=$(MEMORY_CLOCKS_TIMEOUT) \
                        $(SIM_CHECKS_DIR)/checks/sim/memory_clocks.sh $(1)

.PHONY: check-memory-clocks check-memory-clocks-mutant

ifneq ($(filter $(LEVEL),$(MEMORY_CLOCK_LEVELS)),)

check-memory-clocks: $(SOURCE_STAMP)
	$(write_sim_list)
	$(call memory_clocks_check,,)

# Passes only where the check fails on a copy with the capture banks' gate
# enable tied high
check-memory-clocks-mutant: $(SOURCE_STAMP)
	$(write_sim_list)
	$(call memory_clocks_check,--mutant,_mutant)

else

check-memory-clocks check-memory-clocks-mutant:
	@echo "FAIL memory_clocks: $(LEVEL) has no memory clock gates"; exit 1

endif
