# FLAT TIMING
# The top and its five partition instances timed as one netlist, each level with its own
# extracted parasitics, from the levels' sign-off folders. One sta session for each corner and
# mode, three at a time, each on one thread. The table comes from the sessions' summaries,
# and the target fails unless every session passes.
FLAT_OUT := build/flat_timing
FLAT_TOP_OUT ?= build/signoff/tpf_top
FLAT_SEQ_OUT ?= build/signoff/tpf_seq
FLAT_BANK_OUT ?= build/signoff/tpf_bank
FLAT_PARASITICS ?= extracted
FLAT_REPORTS ?= $(FLAT_OUT)/$(FLAT_PARASITICS)
FLAT_SESSIONS := slow_func slow_shift typical_func typical_shift fast_func fast_shift
FLAT_JOBS := 3
FLAT_STA := sta -threads 1 -no_init -no_splash -exit
FLAT_INPUTS = $(foreach folder,$(FLAT_TOP_OUT) $(FLAT_SEQ_OUT) $(FLAT_BANK_OUT), \
    $(folder)/layout/final.v $(foreach corner,SS TT FF,$(folder)/parasitics/$(corner).spef))

.PHONY: flat-timing flat-timing-table flat-timing-placed flat-timing-bad $(addprefix flat-session-,$(FLAT_SESSIONS))

flat-timing:
	@missing=0; \
	for file in $(FLAT_INPUTS); do \
	    [ -r $$file ] || { echo "flat-timing: missing $$file"; missing=1; }; \
	done; \
	[ $$missing -eq 0 ]
	@mkdir -p $(FLAT_REPORTS)
	@rm -f $(FLAT_REPORTS)/*.summary
	@$(MAKE) --no-print-directory -k -j $(FLAT_JOBS) $(addprefix flat-session-,$(FLAT_SESSIONS)); \
	$(MAKE) --no-print-directory flat-timing-table

$(addprefix flat-session-,$(FLAT_SESSIONS)): flat-session-%:
	@mkdir -p $(FLAT_REPORTS)
	@CORNER=$(firstword $(subst _, ,$*)) MODE=$(lastword $(subst _, ,$*)) PARASITICS=$(FLAT_PARASITICS) \
	    TOP_OUT=$(FLAT_TOP_OUT) SEQ_OUT=$(FLAT_SEQ_OUT) BANK_OUT=$(FLAT_BANK_OUT) FLAT_REPORTS=$(FLAT_REPORTS) \
	    $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_REPORTS)/$*.log 2>&1; \
	status=$$?; \
	grep "^flat-timing" $(FLAT_REPORTS)/$*.log | tail -n 1; \
	if [ $$status -ne 0 ] && ! grep -q "^flat-timing .*: FAIL" $(FLAT_REPORTS)/$*.log; then tail -n 5 $(FLAT_REPORTS)/$*.log; fi; \
	exit $$status

flat-timing-table:
	@awk -v kind=$(FLAT_PARASITICS) -v sessions_expected=$(words $(FLAT_SESSIONS)) -f scripts/flat_timing_table.awk \
	    $(wildcard $(addprefix $(FLAT_REPORTS)/,$(addsuffix .summary,$(FLAT_SESSIONS))))

# PLACED DATABASES
# The same sessions on netlists written from the placed databases, with parasitics estimated
# from placement and ideal clocks, in folders laid out like the sign-off runs' own. They look
# at the paths between the levels before routing, and are never a sign-off result. The
# databases are read as they stand: nothing here asks the flow's rules to rebuild them.
FLAT_PLACED := $(FLAT_OUT)/placed
FLAT_PLACED_LEVELS := $(addprefix flat-placed-,tpf_top tpf_seq tpf_bank)

.PHONY: $(FLAT_PLACED_LEVELS)

$(FLAT_PLACED_LEVELS): flat-placed-%:
	@[ -r build/$*/4_place.odb ] || { echo "flat-timing: missing build/$*/4_place.odb"; exit 1; }
	@netlist=$(FLAT_PLACED)/$*/layout/final.v; \
	if [ ! $$netlist -nt build/$*/4_place.odb ] || [ scripts/flat_timing_placed.tcl -nt $$netlist ]; then \
	    mkdir -p $(FLAT_PLACED); \
	    echo "flat-timing: writing $$netlist from build/$*/4_place.odb"; \
	    LEVEL=$* PLACED_OUT=$(FLAT_PLACED) openroad -threads 1 -no_init -no_splash -exit scripts/flat_timing_placed.tcl \
	        > $(FLAT_PLACED)/$*.log 2>&1 || { tail -20 $(FLAT_PLACED)/$*.log; exit 1; }; \
	fi

flat-timing-placed:
	@$(MAKE) --no-print-directory -j $(FLAT_JOBS) $(FLAT_PLACED_LEVELS)
	@$(MAKE) --no-print-directory flat-timing FLAT_PARASITICS=estimated FLAT_TOP_OUT=$(FLAT_PLACED)/tpf_top \
	    FLAT_SEQ_OUT=$(FLAT_PLACED)/tpf_seq FLAT_BANK_OUT=$(FLAT_PLACED)/tpf_bank

# FLOW EXTRACTION
# The same sessions on each level's final netlist and the flow's own extraction, for a level
# that has no sign-off run yet. The flow extracts with the kit's one set of RC rules, so every
# corner reads the same file, as sign-off's own parasitics do.
FLAT_FLOW := $(FLAT_OUT)/flow
FLAT_FLOW_LEVELS := $(addprefix flat-flow-,tpf_top tpf_seq tpf_bank)

.PHONY: flat-timing-flow $(FLAT_FLOW_LEVELS)

$(FLAT_FLOW_LEVELS): flat-flow-%:
	@for file in build/$*/final.v build/$*/final.spef; do \
	    [ -r $$file ] || { echo "flat-timing: missing $$file"; exit 1; }; \
	done
	@mkdir -p $(FLAT_FLOW)/$*/layout $(FLAT_FLOW)/$*/parasitics
	@ln -sfn $(CURDIR)/build/$*/final.v $(FLAT_FLOW)/$*/layout/final.v
	@for corner in SS TT FF; do \
	    ln -sfn $(CURDIR)/build/$*/final.spef $(FLAT_FLOW)/$*/parasitics/$$corner.spef; \
	done

flat-timing-flow: $(FLAT_FLOW_LEVELS)
	@$(MAKE) --no-print-directory flat-timing FLAT_REPORTS=$(FLAT_OUT)/flow_reports FLAT_TOP_OUT=$(FLAT_FLOW)/tpf_top \
	    FLAT_SEQ_OUT=$(FLAT_FLOW)/tpf_seq FLAT_BANK_OUT=$(FLAT_FLOW)/tpf_bank

# BAD INPUTS
# Each fault goes into a copy of the placed levels' folders and must fail for its own reason:
# the bank's parasitics missing at one corner, seen by the target and by the script; the
# bank's module renamed; the sequencer's parasitics cut after 1,000 nets, which must leave
# thousands of nets without parasitics.
FLAT_BAD := $(FLAT_OUT)/bad
FLAT_BAD_RUN = $(MAKE) --no-print-directory FLAT_PARASITICS=estimated FLAT_TOP_OUT=$(FLAT_BAD)/$(1)/tpf_top \
    FLAT_SEQ_OUT=$(FLAT_BAD)/$(1)/tpf_seq FLAT_BANK_OUT=$(FLAT_BAD)/$(1)/tpf_bank FLAT_REPORTS=$(FLAT_BAD)/$(1)/reports

flat-timing-bad:
	@$(MAKE) --no-print-directory -j $(FLAT_JOBS) $(FLAT_PLACED_LEVELS)
	@rm -rf $(FLAT_BAD)
	@for fault in missing renamed cut; do \
	    for level in tpf_top tpf_seq tpf_bank; do \
	        mkdir -p $(FLAT_BAD)/$$fault/$$level/layout $(FLAT_BAD)/$$fault/$$level/parasitics; \
	        cp $(FLAT_PLACED)/$$level/layout/final.v $(FLAT_BAD)/$$fault/$$level/layout/final.v; \
	        for corner in SS TT FF; do \
	            ln -s $(CURDIR)/$(FLAT_PLACED)/$$level/parasitics/SS.spef $(FLAT_BAD)/$$fault/$$level/parasitics/$$corner.spef; \
	        done; \
	    done; \
	done
	@rm $(FLAT_BAD)/missing/tpf_bank/parasitics/SS.spef
	@sed -i 's/^module tpf_bank /module tpf_bank_old /' $(FLAT_BAD)/renamed/tpf_bank/layout/final.v
	@rm $(FLAT_BAD)/cut/tpf_seq/parasitics/SS.spef
	@awk '/^\*D_NET/ && ++nets > 1000 { exit } { print }' $(FLAT_PLACED)/tpf_seq/parasitics/SS.spef \
	    > $(FLAT_BAD)/cut/tpf_seq/parasitics/SS.spef

	@$(call FLAT_BAD_RUN,missing) flat-timing > $(FLAT_BAD)/missing_target.out 2>&1; \
	status=$$?; cat $(FLAT_BAD)/missing_target.out; \
	test $$status -ne 0 && grep -q "^flat-timing: missing $(FLAT_BAD)/missing/tpf_bank/parasitics/SS.spef" $(FLAT_BAD)/missing_target.out

	@$(call FLAT_BAD_RUN,missing) flat-session-slow_func > $(FLAT_BAD)/missing_script.out 2>&1; \
	status=$$?; cat $(FLAT_BAD)/missing_script.out; \
	test $$status -ne 0 && grep -q "^flat-timing slow func: FAIL, missing $(FLAT_BAD)/missing/tpf_bank/parasitics/SS.spef" $(FLAT_BAD)/missing_script.out

	@$(call FLAT_BAD_RUN,renamed) flat-session-slow_func > $(FLAT_BAD)/renamed.out 2>&1; \
	status=$$?; cat $(FLAT_BAD)/renamed.out; \
	test $$status -ne 0 && grep -q "^flat-timing slow func: FAIL, tpf_top does not link: module tpf_bank not found" $(FLAT_BAD)/renamed.out

	@$(call FLAT_BAD_RUN,cut) flat-session-slow_func > $(FLAT_BAD)/cut.out 2>&1; \
	status=$$?; cat $(FLAT_BAD)/cut.out; \
	test $$status -ne 0 && grep -q -E "^flat-timing slow func: FAIL, [0-9]{4,} nets without parasitics" $(FLAT_BAD)/cut.out
