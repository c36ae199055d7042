# CI
# Each step is a target of its own. 'make ci' runs them all, counts them and fails if any failed.
# The step 'flow' is the flow's own ci-flow target.
CI_OUT := build/ci
CI_LEVELS := tpf_bank tpf_seq tpf_top
CI_STEPS := $(foreach level,$(CI_LEVELS),bench-$(level)) flow early-tpf_seq early-tpf_bank early-tpf_top floorplan floorplan-bad
SIGNOFF := signoff run
FLOORPLAN_CHECK := openroad -threads 4 -no_init -no_splash -exit scripts/check_floorplan.tcl

.PHONY: ci check-floorplan check-floorplan-bad $(addprefix ci-,$(CI_STEPS))

ci:
	@mkdir -p $(CI_OUT)
	@passed=0; failed=0; begin=$$(date +%s); \
	for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory ci-$$step > $(CI_OUT)/$$step.log 2>&1; then \
	        passed=$$((passed + 1)); verdict=PASS; \
	    else \
	        failed=$$((failed + 1)); verdict=FAIL; \
	        tail -15 $(CI_OUT)/$$step.log; \
	    fi; \
	    echo "$$verdict ci-$$step ($$(( $$(date +%s) - start )) s)"; \
	done; \
	echo "ci took $$(( $$(date +%s) - begin )) s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# LOCK, DESIGN AND BENCH
$(addprefix ci-bench-,$(CI_LEVELS)): ci-bench-%:
	$(SIGNOFF) signoff/$*.toml --only lock,design,bench --out $(CI_OUT)/bench_$*

# EARLY SIGN-OFF
# The sequencer is judged on its placed database, the other levels on their netlists.
ci-early-tpf_seq:
	$(SIGNOFF) signoff/tpf_seq.toml --early build/tpf_seq/4_global.odb --out $(CI_OUT)/early_tpf_seq

ci-early-tpf_bank ci-early-tpf_top: ci-early-%:
	$(MAKE) synth LEVEL=$*
	$(SIGNOFF) signoff/$*.toml --early build/$*/1_synth.v --out $(CI_OUT)/early_$*

# FLOORPLAN AND SCAN TARGETS
check-floorplan:
	LEVEL=$(LEVEL) DATABASE=$(or $(DATABASE),build/$(LEVEL)/4_place.odb) $(FLOORPLAN_CHECK)

# The bad settings must fail the check, on the utilisation and the routing layer.
check-floorplan-bad:
	@mkdir -p $(CI_OUT)
	@LEVEL=tpf_seq DATABASE=build/tpf_seq/4_global.odb SETTINGS=tests/cases/floorplan_bad_settings.tcl \
	    $(FLOORPLAN_CHECK) > $(CI_OUT)/floorplan_bad.out 2>&1; \
	status=$$?; cat $(CI_OUT)/floorplan_bad.out; \
	test $$status -ne 0 && \
	grep -q "check utilisation_setting: FAIL" $(CI_OUT)/floorplan_bad.out && \
	grep -q "check layer_setting: FAIL" $(CI_OUT)/floorplan_bad.out

ci-floorplan:
	$(MAKE) check-floorplan LEVEL=tpf_seq DATABASE=build/tpf_seq/4_global.odb

ci-floorplan-bad:
	$(MAKE) check-floorplan-bad
