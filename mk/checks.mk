# FOUR-STATE AND SCAN SHIFT CHECKS
# Both print a PASS or FAIL line and fail the target on FAIL. Each bad-input target passes only
# when its check fails for the fault that was put in.
CHECKS_OUT := build/checks
PYTHON ?= python3

.PHONY: four-state four-state-bad scan-shift scan-shift-bad

four-state:
	$(PYTHON) scripts/four_state.py --out $(CHECKS_OUT)/four_state

# The read port's hold register without its reset (tests/cases/four_state_hold_without_reset.patch)
# must leave both read readies unknown.
four-state-bad:
	@mkdir -p $(CHECKS_OUT)
	@$(PYTHON) scripts/four_state.py --bad --out $(CHECKS_OUT)/four_state_bad > $(CHECKS_OUT)/four_state_bad.out 2>&1; \
	status=$$?; cat $(CHECKS_OUT)/four_state_bad.out; \
	test $$status -ne 0 && \
	grep -q "^four-state: FAIL, .*mu0_rd_ready mu0_rsp_valid mu1_rd_ready" $(CHECKS_OUT)/four_state_bad.out

SCAN_STAGE ?= 4_place

scan-shift:
	$(PYTHON) scripts/scan_shift.py --level $(LEVEL) --stage $(SCAN_STAGE) --out $(CHECKS_OUT)/scan_shift

# A scan flop whose SI is tied low must break its chain.
scan-shift-bad:
	@mkdir -p $(CHECKS_OUT)
	@$(PYTHON) scripts/scan_shift.py --level $(LEVEL) --cut --out $(CHECKS_OUT)/scan_shift > $(CHECKS_OUT)/scan_shift_bad.out 2>&1; \
	status=$$?; cat $(CHECKS_OUT)/scan_shift_bad.out; \
	test $$status -ne 0 && \
	grep -q "^scan-shift: chain [0-9]* (clk) is broken" $(CHECKS_OUT)/scan_shift_bad.out
