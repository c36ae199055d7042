# LAYOUT CHECKS
# SLVT share, clock insertion and skew at every level, and at the top the M7 mesh tracks and the
# partitions' clock arrival. A partition's run writes the figures that the top's run reads, so
# the partitions are checked before the top.
LAYOUT_OUT := build/layout_checks
LAYOUT_FIGURES ?= $(LAYOUT_OUT)
LAYOUT_CHECK := openroad -threads 2 -no_init -no_splash -exit
LAYOUT_DATABASE_tpf_bank ?= build/tpf_bank/final.odb
LAYOUT_SPEF_tpf_bank ?= build/tpf_bank/final.spef
LAYOUT_DATABASE_tpf_top ?= build/tpf_top/final.odb
LAYOUT_SPEF_tpf_top ?= build/tpf_top/final.spef

.PHONY: check-layout check-layout-bad

# With DATABASE alone the timing uses estimated parasitics, and SPEF names an extraction to read.
check-layout:
	@mkdir -p $(LAYOUT_OUT)
	LEVEL=$(LEVEL) $(if $(DATABASE),DATABASE=$(DATABASE)) $(if $(SPEF),SPEF=$(SPEF)) \
	    FIGURES=$(LAYOUT_FIGURES)/$(LEVEL).txt PARTITION_FIGURES=$(LAYOUT_FIGURES) \
	    $(LAYOUT_CHECK) scripts/check_layout.tcl

# Each fault of tests/cases/layout_faults.tcl, planted in memory in a copy of a bank's or the
# top's database, must fail its own check with the reason given here (dots stand for spaces).
# The faulted runs write their figures apart, so the partitions' own figures stay as they are.
LAYOUT_FAULTS := \
    slvt:tpf_bank:slvt_share:SLVT.of \
    tree:tpf_bank:clock_insertion:1.on.the.clock.port \
    skew:tpf_bank:clock_skew:clocked.by.skew_fault \
    mesh:tpf_top:m7_reservation:mesh_fault.from \
    supply:tpf_top:m7_supply:track.3.of.twelve \
    partition:tpf_top:partition_skew:u_bank0.clocked.by.partition_fault

check-layout-bad:
	@mkdir -p $(LAYOUT_OUT)/faults
	@for entry in $(LAYOUT_FAULTS); do \
	    set -- $$(echo $$entry | tr : " "); \
	    fault=$$1; level=$$2; check=$$3; reason=$$4; \
	    case $$level in \
	        tpf_bank) database=$(LAYOUT_DATABASE_tpf_bank); spef=$(LAYOUT_SPEF_tpf_bank) ;; \
	        tpf_top) database=$(LAYOUT_DATABASE_tpf_top); spef=$(LAYOUT_SPEF_tpf_top) ;; \
	    esac; \
	    FAULT=$$fault LEVEL=$$level DATABASE=$$database SPEF=$$spef \
	        FIGURES=$(LAYOUT_OUT)/faults/$$fault.txt PARTITION_FIGURES=$(LAYOUT_FIGURES) \
	        $(LAYOUT_CHECK) tests/cases/layout_faults.tcl > $(LAYOUT_OUT)/faults/$$fault.out 2>&1; \
	    status=$$?; \
	    grep -E "^fault|FAIL" $(LAYOUT_OUT)/faults/$$fault.out; \
	    test $$status -ne 0 && grep -q -E "^check $$check: FAIL \(.*$$reason" $(LAYOUT_OUT)/faults/$$fault.out || exit 1; \
	done
