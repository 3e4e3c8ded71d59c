# ============================================================================
# flow_ci.mk
# Continuous-integration steps, counted pass or fail
# ============================================================================

CI_LEVELS         := ddc_engine ddc_engine_c4 ddc_engine_c4_lp
CI_STEPS          := ci-bench ci-model ci-flow ci-early ci-check ci-clocks ci-own ci-equivalence

# A derived level builds its own copy of the sources first and then runs
# every step of a level
CI_STEPS_ddc_engine_c4_lp   := ci-source $(CI_STEPS)
ci_steps           = $(or $(CI_STEPS_$(1)),$(CI_STEPS))
ci_paren          := )
CI_PENDING        := signoff/pending
CI_BUDGET_MINUTES := 180

CI_LOG_ROOT       ?= $(PROJECT_DIR)/build
CI_LOG_DIR         = $(BUILD_DIR)/ci
CI_SIGNOFF_DIR     = build/signoff_ci/$(LEVEL)
CI_EARLY_DIR       = build/signoff_ci_early/$(LEVEL)

# Own checks whose miss stands in the pending list, as level/step=key
CI_LISTED         := ddc_engine/ci-equivalence=routed_equivalence \
                     ddc_engine_c4/ci-equivalence=routed_equivalence_c4

.PHONY: ci $(CI_STEPS) ci-source

# Every step of every level runs, also after a failure, and its log is kept
# in the level's CI log folder. A failed step whose key stands in the pending
# list is printed as a listed miss and does not fail the run, as an open
# sign-off item does not. A step that is still running when the budget is
# spent is stopped and fails, and the steps after it fail unrun, so that the
# count is always printed. The free disk space and the build folder's size
# are printed before each level and at the end, since a full disk fails the
# steps after it. The last line is the count, and make fails after it.
ci:
	@passed=0; failed=0; listed=0; \
	deadline=$$(( $$(date +%s) + $(CI_BUDGET_MINUTES) * 60 )); \
	for level in $(CI_LEVELS); do \
	    log_dir=$(CI_LOG_ROOT)/$$level/ci; \
	    echo "disk: $$(df -Pm $(CI_LOG_ROOT) | awk 'NR == 2 {print $$4}') MB free before $$level, build folder $$(du -sm $(CI_LOG_ROOT)/. | cut -f1) MB"; \
	    mkdir -p $$log_dir; \
	    case $$level in \
	    $(foreach level,$(CI_LEVELS),$(level)$(ci_paren) steps="$(call ci_steps,$(level))" ;;) \
	    esac; \
	    for step in $$steps; do \
	        name=$$level/$$step; log=$$log_dir/$$step.log; \
	        start=$$(date +%s); \
	        key=""; \
	        for entry in $(CI_LISTED); do \
	            if [ "$${entry%%=*}" = "$$name" ]; then key=$${entry#*=}; fi; \
	        done; \
	        remaining=$$(( deadline - start )); \
	        if [ $$remaining -le 0 ]; then \
	            echo "not run, the CI budget of $(CI_BUDGET_MINUTES) minutes is spent" > $$log; status=124; \
	        else \
	            timeout $$remaining $(MAKE) --no-print-directory LEVEL=$$level $$step > $$log 2>&1; status=$$?; \
	            if [ $$status -eq 124 ]; then echo "stopped, the CI budget of $(CI_BUDGET_MINUTES) minutes is spent" >> $$log; fi; \
	        fi; \
	        if [ $$status -eq 0 ]; then \
	            passed=$$((passed + 1)); verdict=pass; \
	        elif [ -n "$$key" ] && grep -q "^$$key " $(CI_PENDING); then \
	            listed=$$((listed + 1)); verdict=miss; \
	            tail -n 10 $$log; \
	            echo "listed miss: $$name, pending row $$key"; \
	        else \
	            failed=$$((failed + 1)); verdict=FAIL; \
	            tail -n 25 $$log; \
	        fi; \
	        printf '%-5s %-30s %5d s\n' $$verdict $$name $$(( $$(date +%s) - start )); \
	    done; \
	done; \
	echo "disk: $$(df -Pm $(CI_LOG_ROOT) | awk 'NR == 2 {print $$4}') MB free at the end, build folder $$(du -sm $(CI_LOG_ROOT)/. | cut -f1) MB"; \
	echo "$$listed listed misses"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

# A partial or open verdict passes, since the pending list and --only leave
# checks out on purpose; FAIL and ERROR exit non-zero.
ci-bench:
	@mkdir -p $(CI_LOG_DIR)
	signoff run signoff/$(LEVEL).toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out $(CI_SIGNOFF_DIR) | tee $(CI_LOG_DIR)/bench.out
	tail -n 1 $(CI_LOG_DIR)/bench.out | grep -Eq '^SIGNOFF (PARTIAL|OPEN)'

ci-model:
	python3 model/test_model.py

# Synthesis and the flow at full size to the routed layout and its GDS,
# with the audits of the placed and the routed layout; an ECO build has no
# placed layout of its own, and its changed paths are reported too.
CI_FLOW_TARGETS   := $(if $(ECO_BASE),final audit-final eco-paths,final audit audit-final)

ci-flow:
	$(MAKE) --no-print-directory $(CI_FLOW_TARGETS)

# The patched copy of the sources of an ECO build or a derived level
ci-source:
	$(MAKE) --no-print-directory source

ci-early:
	@mkdir -p $(CI_LOG_DIR)
	signoff run signoff/$(LEVEL).toml -j $(SIGNOFF_JOBS) --early $(PLACED_DEF) --out $(CI_EARLY_DIR) | tee $(CI_LOG_DIR)/early.out
	tail -n 1 $(CI_LOG_DIR)/early.out | grep -Eq '^SIGNOFF (PARTIAL|OPEN)'

ci-check:
	$(MAKE) --no-print-directory check

ci-clocks:
	$(MAKE) --no-print-directory check-clocks $(FINAL_CHECK_ARGS)

# The project's own checks of the reset, the four-state simulation, the
# SLVT share, the utilization, the scan chains of the routed netlist, the
# crossing table and the pins against the pin record, at an ECO build the patched bench on the base level and
# on the change, and at a level with gated memory clocks the memory clock
# check and its tied-open mutant. Each runs, and the step fails if any of
# them fails.
CI_OWN_CHECKS     = check-reset check-xprop check-slvt check-util check-scan check-crossings check-pins check-pins-bad \
                    $(if $(ECO_BASE),check-eco-bench) \
                    $(if $(filter $(LEVEL),$(MEMORY_CLOCK_LEVELS)),check-memory-clocks check-memory-clocks-mutant)

ci-own:
	@failed=0; \
	for check in $(CI_OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check $(FINAL_CHECK_ARGS); then echo "PASS  $$check"; \
	    else echo "FAIL  $$check"; failed=1; fi; \
	done; \
	exit $$failed

ci-equivalence:
	$(MAKE) --no-print-directory equivalence
