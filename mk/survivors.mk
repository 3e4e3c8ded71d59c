# ============================================================================
# survivors.mk
# Proofs of the surviving mutants and bad twins
# ============================================================================

SURVIVOR_CHECKS   := $(PROJECT_DIR)/checks/survivors
SURVIVOR_BUILD    ?= $(PROJECT_DIR)/build/survivors
SURVIVOR_TIMEOUT  ?= 300
SURVIVORS         := 2 18 94 106

# Survivor 2 takes the commands of synthesis and of the equivalence checker
# from the tools folder, with the slow-corner cell libraries.
SURVIVOR_ENV       = SURVIVOR_BUILD=$(SURVIVOR_BUILD) SURVIVOR_TIMEOUT=$(SURVIVOR_TIMEOUT) \
                     UNIT_EQUIVALENCE=$(PROJECT_DIR)/tools/unit_equivalence.sh \
                     SYNTHESIS_TOOL=$(SYNTHESIS_TOOL) EQUIVALENCE_TOOL=$(EQUIVALENCE_TOOL) \
                     UNIT_LIB_FILES="$(SYNTH_LIB_FILES)" UNIT_DONT_USE="$(PLATFORM_DONT_USE)"

.PHONY: check-survivors check-survivors-bad

# Each script exits 0 on a proof, 1 on a counterexample and 2 without an
# answer, so a missing tool, an error or a time-out fails both targets.
check-survivors:
	@failed=""; \
	for number in $(SURVIVORS); do \
	    $(SURVIVOR_ENV) $(SURVIVOR_CHECKS)/survivor_$$number.sh || failed="$$failed $$number"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL check-survivors: not proved:$$failed"; exit 1; fi; \
	echo "PASS check-survivors: $(SURVIVORS) proved, 18 in part"

check-survivors-bad:
	@failed=""; \
	for number in $(SURVIVORS); do \
	    $(SURVIVOR_ENV) $(SURVIVOR_CHECKS)/survivor_$$number.sh --bad; \
	    test $$? -eq 1 || failed="$$failed $$number"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL check-survivors-bad: bad twins not caught:$$failed"; exit 1; fi; \
	echo "PASS check-survivors-bad: every bad twin has a counterexample"
