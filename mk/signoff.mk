# SIGN-OFF
# Every level from its RTL to GDS and views, the partitions side by side and then the top,
# then the sign-off command on each level and the project's own checks. The top's run reads
# the partitions' runs from their default folders, so these runs keep the default --out.
SIGNOFF_THREADS := 4

.PHONY: signoff signoff-build signoff-runs signoff-checks backend-partition-%

signoff: signoff-build signoff-runs signoff-checks

backend-partition-%:
	$(MAKE) backend LEVEL=$*

signoff-build:
	$(MAKE) -j2 backend-partition-tpf_bank backend-partition-tpf_seq
	$(MAKE) backend LEVEL=tpf_top

signoff-runs:
	-signoff run signoff/tpf_bank.toml -j $(SIGNOFF_THREADS) > build/signoff_tpf_bank.log 2>&1
	-signoff run signoff/tpf_seq.toml -j $(SIGNOFF_THREADS) > build/signoff_tpf_seq.log 2>&1
	-signoff run signoff/tpf_top.toml -j $(SIGNOFF_THREADS) > build/signoff_tpf_top.log 2>&1
	@tail -n 1 build/signoff_tpf_bank.log build/signoff_tpf_seq.log build/signoff_tpf_top.log

signoff-checks:
	$(MAKE) four-state
	for level in tpf_bank tpf_seq tpf_top; do \
	    $(MAKE) scan-shift LEVEL=$$level SCAN_STAGE=final || exit 1; \
	    $(MAKE) check-floorplan LEVEL=$$level DATABASE=build/$$level/final.odb || exit 1; \
	done
