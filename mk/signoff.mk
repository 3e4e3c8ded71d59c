# ============================================================================
# signoff.mk
# Whole sign-off run with the project's own layout checks
# ============================================================================

SIGNOFF_OUT                := build/signoff/$(LEVEL)
SIGNOFF_OWN                := check-clocks check-crossings check-slvt check-util check-scan check-reset \
                              check-xprop check-survivors check-hresetn-release equivalence check-views \
                              check-integration check-pins check-pins-bad $(SIGNOFF_OWN_ECO) \
                              $(if $(filter $(LEVEL),$(MEMORY_CLOCK_LEVELS)),check-memory-clocks check-memory-clocks-mutant) \
                              $(if $(DERIVED_BASE),check-level-lef check-level-lef-bad)

# ddc_engine_c4, at about 109,000 cells, fits in memory on four jobs only
SIGNOFF_JOBS_ddc_engine    := 8
SIGNOFF_JOBS_ddc_engine_c4 := 4
SIGNOFF_JOBS               := $(SIGNOFF_JOBS_$(DESIGN))

# ECO builds signed off after their base level (none is built)
SIGNOFF_ECOS               := $(SIGNOFF_ECOS_$(LEVEL))

# Further words for the sign-off command, such as --release or --record
SIGNOFF_FLAGS              ?=

# The layout checks judge the routed layout only
FINAL_CHECK_ARGS := CHECK_STAGE=final SCAN_DEF=$(BUILD_DIR)/final/$(DESIGN).final.def

.PHONY: signoff

# The sign-off command judges the final files as they stand, so the layout is
# brought up to date first. Its verdict PASS or OPEN passes; the project's
# own checks follow, and any failure fails the target.
signoff: final
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/$(LEVEL).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) | tee $(BUILD_DIR)/signoff.out
	@tail -n 1 $(BUILD_DIR)/signoff.out | grep -Eq '^SIGNOFF (PASS|OPEN)'
	@failed=0; \
	for check in $(SIGNOFF_OWN); do \
	    $(MAKE) --no-print-directory $$check $(FINAL_CHECK_ARGS) > $(BUILD_DIR)/$$check.log 2>&1 || { echo "FAIL  $$check"; failed=1; continue; }; \
	    echo "PASS  $$check"; \
	done; \
	for build in $(SIGNOFF_ECOS); do \
	    echo "Sign-off of $$build"; \
	    $(MAKE) --no-print-directory LEVEL=$$build signoff || failed=1; \
	done; \
	exit $$failed
