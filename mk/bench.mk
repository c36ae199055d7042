# BENCH
# signoff builds the bench with Verilator, adds its own models of the kit's cells and SRAMs,
# and runs every run named in design.json.
BENCH_OUT := build/bench/so
BENCH_THREADS := 4

.PHONY: bench

bench:
	@mkdir -p build/bench
	-@signoff run signoff/tpf_top.toml -j $(BENCH_THREADS) --only design,bench --out $(BENCH_OUT) > build/bench/signoff.log 2>&1
	@for log in $(BENCH_OUT)/bench/run.*.log; do \
	    run=$${log##*/run.}; \
	    printf '%-22s %s\n' "$${run%.log}" "$$(grep -h -E '^BENCH (PASS|FAIL)' $$log | tail -n 1)"; \
	done
	@grep -h '^FIGURE' '$(BENCH_OUT)/bench/run.test=workload.log'
	@grep -E '^(PASS|FAIL) +(design|bench) ' build/bench/signoff.log
	@grep -q -E '^PASS +bench ' build/bench/signoff.log
