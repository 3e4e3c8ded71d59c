# ============================================================================
# survivors.mk
# Proofs of the surviving mutants and bad twins
# ============================================================================

SURVIVOR_CHECKS   := $(SOURCE_DIR)/checks/survivors
SURVIVOR_BUILD    ?= $(PROJECT_DIR)/build/survivors/$(LEVEL)
SURVIVOR_TIMEOUT  ?= 300

# Survivors by level, numbered as in the level's own mutant draw. Survivor
# 92 of ddc_engine_c4 is the change of ddc_engine's 93 and is proved by the
# same files. The power-recovered level ddc_engine_c4_lp draws the same
# mutants as ddc_engine_c4 and proves them on its own copy. A level without a
# list fails both targets.
SURVIVORS_ddc_engine         := 2 18 93 104
SURVIVORS_ddc_engine_c4      := 2 92
SURVIVORS_ddc_engine_c4_lp   := 2 92
SURVIVORS                    := $(SURVIVORS_$(LEVEL))

# Proofs that leave part of the claim open
SURVIVORS_IN_PART_ddc_engine := 18
SURVIVORS_IN_PART            := $(SURVIVORS_IN_PART_$(LEVEL))
comma                        := ,
SURVIVOR_PROVED               = $(SURVIVORS) proved$(if $(SURVIVORS_IN_PART),$(comma) $(SURVIVORS_IN_PART) in part)

# Survivor 2 takes the commands of synthesis and of the equivalence checker
# from the tools folder, with the slow-corner cell libraries, and builds
# ddc_regs at the channel count of the level's RTL.
SURVIVOR_ENV       = SURVIVOR_BUILD=$(SURVIVOR_BUILD) SURVIVOR_TIMEOUT=$(SURVIVOR_TIMEOUT) \
                     SURVIVOR_CHANNELS=$(RTL_CHANNELS) \
                     UNIT_EQUIVALENCE=$(PROJECT_DIR)/tools/unit_equivalence.sh \
                     SYNTHESIS_TOOL=$(SYNTHESIS_TOOL) EQUIVALENCE_TOOL=$(EQUIVALENCE_TOOL) \
                     UNIT_LIB_FILES="$(SYNTH_LIB_FILES)" UNIT_DONT_USE="$(PLATFORM_DONT_USE)"

.PHONY: check-survivors check-survivors-bad

# Each script exits 0 on a proof, 1 on a counterexample and 2 without an
# answer, so a missing tool, an error or a time-out fails both targets.
check-survivors:
	@test -n "$(SURVIVORS)" || { echo "FAIL check-survivors: $(DESIGN) has no survivor list"; exit 1; }
	@failed=""; \
	for number in $(SURVIVORS); do \
	    $(SURVIVOR_ENV) $(SURVIVOR_CHECKS)/survivor_$$number.sh || failed="$$failed $$number"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL check-survivors: not proved:$$failed"; exit 1; fi; \
	echo "PASS check-survivors: $(SURVIVOR_PROVED)"

check-survivors-bad:
	@test -n "$(SURVIVORS)" || { echo "FAIL check-survivors-bad: $(DESIGN) has no survivor list"; exit 1; }
	@failed=""; \
	for number in $(SURVIVORS); do \
	    $(SURVIVOR_ENV) $(SURVIVOR_CHECKS)/survivor_$$number.sh --bad; \
	    test $$? -eq 1 || failed="$$failed $$number"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL check-survivors-bad: bad twins not caught:$$failed"; exit 1; fi; \
	echo "PASS check-survivors-bad: every bad twin has a counterexample"
