# SIGN-OFF
# Every level from its RTL to GDS and views, the partitions side by side and then the top,
# then the sign-off command on each level and the project's own checks. The top's run reads
# the partitions' runs from their default folders, so these runs keep the default --out.
SIGNOFF_THREADS := 4

.PHONY: signoff signoff-build signoff-runs signoff-checks backend-partition-%

# The runs and the checks go on after a failure, so that every miss is known.
signoff: signoff-build
	@failed=0; \
	$(MAKE) signoff-runs || failed=1; \
	$(MAKE) signoff-checks || failed=1; \
	test $$failed -eq 0

backend-partition-%:
	$(MAKE) backend LEVEL=$*

signoff-build:
	$(MAKE) -j2 backend-partition-tpf_bank backend-partition-tpf_seq
	$(MAKE) backend LEVEL=tpf_top

signoff-runs:
	@failed=0; \
	for level in tpf_bank tpf_seq tpf_top; do \
	    signoff run signoff/$$level.toml -j $(SIGNOFF_THREADS) > build/signoff_$$level.log 2>&1 || failed=1; \
	    tail -n 1 build/signoff_$$level.log; \
	    grep -q "^SIGNOFF PASS" build/signoff_$$level.log || failed=1; \
	done; \
	test $$failed -eq 0

# Every check runs, and the target fails at the end if any failed. The partitions' layout
# checks come before the top's, which reads their figures.
signoff-checks:
	@failed=0; \
	$(MAKE) four-state || failed=1; \
	for level in tpf_bank tpf_seq tpf_top; do \
	    $(MAKE) scan-shift LEVEL=$$level SCAN_STAGE=final || failed=1; \
	    $(MAKE) check-floorplan LEVEL=$$level DATABASE=build/$$level/final.odb || failed=1; \
	    $(MAKE) check-layout LEVEL=$$level || failed=1; \
	done; \
	$(MAKE) flat-timing || failed=1; \
	test $$failed -eq 0
