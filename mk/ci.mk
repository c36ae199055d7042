# CI
# Each step is a target of its own. 'make ci' runs the steps in lanes side by side, and the steps
# of one lane in order, so a step can use what an earlier step of its lane built. It counts the
# steps and fails if any failed or gave no verdict. The step 'flow' is the flow's ci-flow target.
CI_OUT := build/ci
CI_LEVELS := tpf_bank tpf_seq tpf_top
CI_LANES := bench-tpf_bank bench-tpf_seq bench-tpf_top \
    flow+early-tpf_seq+floorplan+floorplan-bad+floorplan-faults \
    early-tpf_bank+early-tpf_top
CI_STEPS := $(subst +, ,$(CI_LANES))
SIGNOFF := signoff run
FLOORPLAN_CHECK := openroad -threads 4 -no_init -no_splash -exit scripts/check_floorplan.tcl

# Cores for a CI machine of 15: three bench lanes of 3, the flow lane of 4 and the synthesis
# lane of 1. THREADS on each step's command line sets the flow's OpenROAD runs, and the
# synthesis lane sets its own.
CI_BENCH_CORES := 3
CI_FLOW_THREADS := 4
CI_SYNTH_THREADS := 1

.PHONY: ci check-floorplan check-floorplan-bad check-floorplan-faults check-floorplan-partitions $(addprefix ci-,$(CI_STEPS))

ci:
	@mkdir -p $(CI_OUT)
	@rm -f $(CI_OUT)/verdicts
	@begin=$$(date +%s); \
	for lane in $(CI_LANES); do \
	    for step in $$(echo $$lane | tr + ' '); do \
	        start=$$(date +%s); \
	        if $(MAKE) --no-print-directory ci-$$step THREADS=$(CI_FLOW_THREADS) > $(CI_OUT)/$$step.log 2>&1; then \
	            verdict=PASS; \
	        else \
	            verdict=FAIL; \
	        fi; \
	        echo "$$verdict ci-$$step ($$(( $$(date +%s) - start )) s)" | tee -a $(CI_OUT)/verdicts; \
	    done & \
	done; \
	wait; \
	for step in $(CI_STEPS); do \
	    if ! grep -q "^PASS ci-$$step " $(CI_OUT)/verdicts; then \
	        echo "== ci-$$step"; \
	        tail -15 $(CI_OUT)/$$step.log; \
	    fi; \
	done; \
	passed=$$(grep -c '^PASS' $(CI_OUT)/verdicts); \
	failed=$$(( $(words $(CI_STEPS)) - passed )); \
	echo "ci took $$(( $$(date +%s) - begin )) s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# LOCK, DESIGN, BENCH, COVERAGE AND MUTANTS
# Coverage holds every level to 90% of lines and branches, with no exclusion.
$(addprefix ci-bench-,$(CI_LEVELS)): ci-bench-%:
	$(SIGNOFF) signoff/$*.toml -j $(CI_BENCH_CORES) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/bench_$*

# EARLY SIGN-OFF
# The sequencer is judged on its placed database, the other levels on their netlists.
ci-early-tpf_seq:
	$(SIGNOFF) signoff/tpf_seq.toml -j $(CI_FLOW_THREADS) --early build/tpf_seq/4_global.odb --out $(CI_OUT)/early_tpf_seq

ci-early-tpf_bank ci-early-tpf_top: ci-early-%:
	$(MAKE) synth LEVEL=$* THREADS=$(CI_SYNTH_THREADS)
	$(SIGNOFF) signoff/$*.toml -j $(CI_SYNTH_THREADS) --early build/$*/1_synth.v --out $(CI_OUT)/early_$*

# FLOORPLAN AND SCAN TARGETS
check-floorplan:
	LEVEL=$(LEVEL) DATABASE=$(or $(DATABASE),build/$(LEVEL)/4_place.odb) $(FLOORPLAN_CHECK)

# The bad settings must fail the check, on the utilisation, the routing layer and the chain count.
check-floorplan-bad:
	@mkdir -p $(CI_OUT)
	@LEVEL=tpf_seq DATABASE=build/tpf_seq/4_global.odb SETTINGS=tests/cases/floorplan_bad_settings.tcl \
	    $(FLOORPLAN_CHECK) > $(CI_OUT)/floorplan_bad.out 2>&1; \
	status=$$?; cat $(CI_OUT)/floorplan_bad.out; \
	test $$status -ne 0 && \
	grep -q "check utilisation_setting: FAIL" $(CI_OUT)/floorplan_bad.out && \
	grep -q "check layer_setting: FAIL" $(CI_OUT)/floorplan_bad.out && \
	grep -q "check scan_chains: FAIL (4 good chains of 4 scan inputs, 4 chains on clk, the settings 5)" $(CI_OUT)/floorplan_bad.out

# Each fault of tests/cases/floorplan_faults.tcl, planted in a copy of the sequencer's database,
# must fail the check for its own reason: a cut chain, a chain on two clocks and a plain flop on
# no chain.
FLOORPLAN_FAULTS := cut:scan_chains.*breaks clock:scan_chains.*mixes.clocks loose:scan_coverage.*loose_flop

check-floorplan-faults:
	@mkdir -p $(CI_OUT)
	@for entry in $(FLOORPLAN_FAULTS); do \
	    fault=$${entry%%:*}; \
	    FAULT=$$fault DATABASE=build/tpf_seq/4_global.odb OUTPUT=$(CI_OUT)/floorplan_$$fault.odb \
	        openroad -threads 1 -no_init -no_splash -exit tests/cases/floorplan_faults.tcl > $(CI_OUT)/floorplan_$$fault.out 2>&1 || exit 1; \
	    LEVEL=tpf_seq DATABASE=$(CI_OUT)/floorplan_$$fault.odb $(FLOORPLAN_CHECK) >> $(CI_OUT)/floorplan_$$fault.out 2>&1; \
	    status=$$?; \
	    rm -f $(CI_OUT)/floorplan_$$fault.odb; \
	    grep -E "^fault|FAIL" $(CI_OUT)/floorplan_$$fault.out; \
	    test $$status -ne 0 && grep -q -E "^check $${entry#*:}" $(CI_OUT)/floorplan_$$fault.out || exit 1; \
	done

# The top's partitions moved, turned and the die stretched: channels, orientation and aspect fail.
check-floorplan-partitions:
	@mkdir -p $(CI_OUT)
	@FAULT=partitions DATABASE=build/tpf_top/4_place.odb OUTPUT=$(CI_OUT)/floorplan_partitions.odb \
	    openroad -threads 1 -no_init -no_splash -exit tests/cases/floorplan_faults.tcl > $(CI_OUT)/floorplan_partitions.out 2>&1 || exit 1; \
	LEVEL=tpf_top DATABASE=$(CI_OUT)/floorplan_partitions.odb $(FLOORPLAN_CHECK) >> $(CI_OUT)/floorplan_partitions.out 2>&1; \
	status=$$?; \
	rm -f $(CI_OUT)/floorplan_partitions.odb; \
	grep -E "^fault|FAIL" $(CI_OUT)/floorplan_partitions.out; \
	test $$status -ne 0 && \
	grep -q "check channels: FAIL" $(CI_OUT)/floorplan_partitions.out && \
	grep -q "check bank_orientation: FAIL" $(CI_OUT)/floorplan_partitions.out && \
	grep -q "check aspect: FAIL" $(CI_OUT)/floorplan_partitions.out

ci-floorplan:
	$(MAKE) check-floorplan LEVEL=tpf_seq DATABASE=build/tpf_seq/4_global.odb

ci-floorplan-bad:
	$(MAKE) check-floorplan-bad

ci-floorplan-faults:
	$(MAKE) check-floorplan-faults
