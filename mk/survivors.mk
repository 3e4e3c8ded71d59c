# ============================================================================
# survivors.mk
# Proofs of the surviving mutants and bad twins
# ============================================================================

SURVIVOR_CHECKS   := $(PROJECT_DIR)/checks/survivors
SURVIVOR_BUILD    ?= $(PROJECT_DIR)/build/survivors/$(DESIGN)
SURVIVOR_TIMEOUT  ?= 300

# Survivors by level. Those of ddc_engine are mutants of its own draw and
# prove nothing about another level, which has no list until its draw has
# been answered, so both targets fail there.
SURVIVORS_ddc_engine := 2 18 94 106
SURVIVORS         := $(SURVIVORS_$(DESIGN))
SURVIVOR_NO_LIST   = survivors $(SURVIVORS_ddc_engine) are mutants of ddc_engine's draw, \
                     not of $(DESIGN)'s, and $(DESIGN) has no survivor list of its own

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
	@test -n "$(SURVIVORS)" || { echo "FAIL check-survivors: $(SURVIVOR_NO_LIST)"; exit 1; }
	@failed=""; \
	for number in $(SURVIVORS); do \
	    $(SURVIVOR_ENV) $(SURVIVOR_CHECKS)/survivor_$$number.sh || failed="$$failed $$number"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL check-survivors: not proved:$$failed"; exit 1; fi; \
	echo "PASS check-survivors: $(SURVIVORS) proved, 18 in part"

check-survivors-bad:
	@test -n "$(SURVIVORS)" || { echo "FAIL check-survivors-bad: $(SURVIVOR_NO_LIST)"; exit 1; }
	@failed=""; \
	for number in $(SURVIVORS); do \
	    $(SURVIVOR_ENV) $(SURVIVOR_CHECKS)/survivor_$$number.sh --bad; \
	    test $$? -eq 1 || failed="$$failed $$number"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL check-survivors-bad: bad twins not caught:$$failed"; exit 1; fi; \
	echo "PASS check-survivors-bad: every bad twin has a counterexample"
