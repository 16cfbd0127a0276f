# ==============================================================================
# ci.mk        Continuous integration steps
# ==============================================================================

# ------------------------------------------------------------------------------
# Steps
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

# Steps of one configuration. The transform bench and its bad inputs belong
# to the single-port design alone.
CI_DESIGN_STEPS_two_port    :=
CI_DESIGN_STEPS_single_port := transform-bench transform-bench-bad request-hold-bad

CI_STEPS ?= ci-function unit-bench $(CI_DESIGN_STEPS_$(CAPTURE_DESIGN)) lanes-bench lanes-bench-bad \
            timing-probe timing-probe-bad pair-probe pair-probe-bad shift-probe shift-probe-bad \
            gate-probe gate-probe-bad start-probe start-probe-bad start-probe-held-bad phase-probe phase-probe-bad abort-stall-bad done-start-bad \
            flow-ci xcheck xcheck-bad xcheck-settle-bad scan-sim scan-sim-bad handoff-bad

# ------------------------------------------------------------------------------
# Both configurations
# ------------------------------------------------------------------------------

.PHONY: ci-config $(addprefix ci-config-,$(CONFIGS))

# The model tests run once, first, because they write the cases that every
# bench reads. The configurations then run side by side, CI_JOBS at a time,
# each with an even share of CI_THREADS for the sign-off command, the layout
# tools and the simulator. THREADS on the command line of make ci is taken
# as that total. A check's simulations run side by side, one thread each.
CI_CONFIGS  ?= $(CONFIGS)
CI_JOBS     ?= 2
CI_THREADS  ?= $(if $(filter command line,$(origin THREADS)),$(THREADS),14)
CI_SHARE     = $(shell echo $$(( $(CI_THREADS) / $(CI_JOBS) > 1 ? $(CI_THREADS) / $(CI_JOBS) : 1 )))
CI_PINNED    = THREADS=$(CI_SHARE) CHECK_THREADS=$(CI_SHARE) LANES_JOBS=$(CI_SHARE) LANES_THREADS=1
CI_SUMMARY  := build/ci

# Every step runs even after a failure, so that one CI run reports them all.
# Each step's log and verdict go to the configuration's own folder.
ci-config:
	@mkdir -p $(CI_OUT); rm -f $(CI_OUT)/verdicts.txt $(CI_OUT)/*.log; \
	for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory -j 1 $$step > $(CI_OUT)/$$step.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	    echo "$$verdict $(CONFIG) $$step ($$(( $$(date +%s) - start )) s)" | tee -a $(CI_OUT)/verdicts.txt; \
	done

$(addprefix ci-config-,$(CONFIGS)): ci-config-%:
	@mkdir -p build/$*/ci
	@$(MAKE) --no-print-directory CONFIG=$* $(CI_PINNED) ci-config \
	    || echo "FAIL $* ci-config (stopped)" | tee -a build/$*/ci/verdicts.txt

ci:
	@mkdir -p $(CI_SUMMARY) $(foreach config,$(CI_CONFIGS),build/$(config)/ci)
	@rm -f $(CI_SUMMARY)/verdicts.txt $(foreach config,$(CI_CONFIGS),build/$(config)/ci/verdicts.txt)
	@echo "ci: $(CI_CONFIGS), $(CI_JOBS) side by side, $(CI_SHARE) threads each"
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory -j 1 model-tests > $(CI_SUMMARY)/model-tests.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	echo "$$verdict model-tests ($$(( $$(date +%s) - start )) s)" | tee $(CI_SUMMARY)/verdicts.txt
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(CI_JOBS) $(addprefix ci-config-,$(CI_CONFIGS)); \
	echo "configurations: $$(( $$(date +%s) - start )) s"
	@grep -q '^FAIL' $(CI_SUMMARY)/verdicts.txt && tail -n 40 $(CI_SUMMARY)/model-tests.log || true
	@for config in $(CI_CONFIGS); do \
	    out=build/$$config/ci; \
	    for step in $$(awk '$$1 == "FAIL" {print $$3}' $$out/verdicts.txt); do \
	        echo; echo "== $$config $$step"; tail -n 40 $$out/$$step.log 2>/dev/null; \
	    done; \
	    grep -h "^SIGNOFF" $$out/ci-function.log $$out/flow-ci.log 2>/dev/null | sed "s/^/$$config: /" || true; \
	done
	@verdicts="$(CI_SUMMARY)/verdicts.txt $(foreach config,$(CI_CONFIGS),build/$(config)/ci/verdicts.txt)"; \
	passed=$$(cat $$verdicts | grep -c '^PASS' || true); \
	failed=$$(cat $$verdicts | grep -c '^FAIL' || true); \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
