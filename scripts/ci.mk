# ==============================================================================
# ci.mk        Continuous integration steps
# ==============================================================================

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

flow-ci: SPARE_STAGES = 6_spares 7_scan_stitch 8_detail_place
flow-ci: place check-floorplan check-floorplan-bad check-constraints-bad spare-count spare-count-bad equivalence early

# The sign-off command's function checks, on the sources alone
CI_OUT          := $(BUILD)/ci
CI_SIGNOFF_ONLY ?= lock,design,bench,mutants,coverage

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_ONLY) --out $(BUILD)/signoff/ci -j $(THREADS)

# The reference model's own tests, and the committed cases regenerated
# byte for byte
model-tests:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py
	$(PYTHON) model/gen_cases.py
	git diff --exit-code --stat -- tests/cases

# Every step runs even after a failure, so that one CI run reports them all.
CI_STEPS ?= model-tests ci-function unit-bench transform-bench transform-bench-bad request-hold-bad lanes-bench lanes-bench-bad timing-probe timing-probe-bad pair-probe pair-probe-bad \
            shift-probe shift-probe-bad gate-probe gate-probe-bad start-probe start-probe-bad phase-probe phase-probe-bad \
            flow-ci xcheck xcheck-bad xcheck-settle-bad scan-sim scan-sim-bad handoff-bad

ci:
	@mkdir -p $(CI_OUT); passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step > $(CI_OUT)/$$step.log 2>&1; then \
	        passed=$$((passed + 1)); verdict=PASS; \
	    else \
	        failed=$$((failed + 1)); verdict=FAIL; tail -n 40 $(CI_OUT)/$$step.log; \
	    fi; \
	    echo "$$verdict $$step ($$(( $$(date +%s) - start )) s)"; \
	done; \
	grep -h "^SIGNOFF" $(CI_OUT)/ci-function.log $(CI_OUT)/flow-ci.log || true; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
