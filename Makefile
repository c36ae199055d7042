LEVEL ?= tpf_seq
THREADS := 8
PARTITIONS := tpf_bank tpf_seq
OUT := build/$(LEVEL)
# A bank reads only its own files, so that a change elsewhere in the RTL does not rebuild it.
BANK_RTL_FILES := $(sort $(wildcard rtl/tpf_bank*.sv) rtl/tpf_sram_256x128.sv rtl/tpf_clock_gate.sv)
ifeq ($(LEVEL),tpf_bank)
RTL_FILES ?= $(BANK_RTL_FILES)
else
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
endif
LEVEL_SETTINGS := flow/settings/$(LEVEL).tcl
FUNC_SDC := constraints/$(LEVEL)_func.sdc
SHIFT_SDC := constraints/$(LEVEL)_shift.sdc

export LEVEL THREADS RTL_FILES

LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(LEF_DIR)/fakeram_256x128.lef $(LEF_DIR)/fakeregfile_64x64.lef

YOSYS := yosys
OPENROAD := openroad -threads $(THREADS) -no_init -no_splash -exit

# A stage is redone when the content of its inputs changes, not their dates. Each stage has a
# stamp holding the hashes of its inputs, of its own section of the level's settings and of any
# option given on the command line; the stamp is rewritten only when one of them differs.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); \
	   awk '/^# [A-Z ]+$$/ {keep = ($$0 == "# $(1)")} keep' $(LEVEL_SETTINGS) | sha256sum | sed 's|-$$|$(LEVEL_SETTINGS) $(1)|'; \
	   $(if $(2),echo '$(2)';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F) changed"; fi
endef

ifeq ($(LEVEL),tpf_top)
PARTITION_LEFS := $(foreach level,$(PARTITIONS),build/$(level)/views/$(level).lef)
VIEWS := $(PARTITION_LEFS) $(foreach level,$(PARTITIONS),build/$(level)/views/$(level)_slow.lib build/$(level)/views/$(level)_fast.lib)
LEFS += $(PARTITION_LEFS)
else
PARTITION_LEFS :=
VIEWS :=
endif

.PHONY: synth floorplan pdn global place abstract place-all ci-flow checks clean-level FORCE

synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
pdn: $(OUT)/3_pdn.odb
global: $(OUT)/4_global.odb
place: $(OUT)/4_place.odb
abstract: $(OUT)/views/$(LEVEL).lef

# SYNTHESIS
$(OUT)/stamps/synth.sum: $(RTL_FILES) flow/synth.tcl flow/libraries.tcl FORCE
	$(call stamp,SYNTHESIS)

$(OUT)/1_synth.v: $(OUT)/stamps/synth.sum
	@mkdir -p $(OUT)/logs
	$(YOSYS) -c flow/synth.tcl > $(OUT)/logs/1_synth.log 2>&1 || (tail -20 $(OUT)/logs/1_synth.log; exit 1)
	@cat $(OUT)/reports/synth_cells.rpt

# FLOORPLAN
$(OUT)/stamps/floorplan.sum: $(OUT)/1_synth.v flow/floorplan.tcl flow/libraries.tcl $(PARTITION_LEFS) FORCE
	$(call stamp,FLOORPLAN)

$(OUT)/2_floorplan.odb: $(OUT)/stamps/floorplan.sum
	$(OPENROAD) flow/floorplan.tcl > $(OUT)/logs/2_floorplan.log 2>&1 || (tail -20 $(OUT)/logs/2_floorplan.log; exit 1)

# POWER GRID
$(OUT)/stamps/pdn.sum: $(OUT)/2_floorplan.odb flow/pdn.tcl flow/libraries.tcl FORCE
	$(call stamp,POWER GRID)

$(OUT)/3_pdn.odb: $(OUT)/stamps/pdn.sum
	$(OPENROAD) flow/pdn.tcl > $(OUT)/logs/3_pdn.log 2>&1 || (tail -20 $(OUT)/logs/3_pdn.log; exit 1)

# PLACEMENT
# Global placement with the scan swap and stitching, then repair and detailed placement.
$(OUT)/stamps/global.sum: $(OUT)/3_pdn.odb flow/place.tcl flow/libraries.tcl $(FUNC_SDC) $(VIEWS) FORCE
	$(call stamp,PLACEMENT)

$(OUT)/4_global.odb: $(OUT)/stamps/global.sum
	PLACE_STEP=global $(OPENROAD) flow/place.tcl > $(OUT)/logs/4_global.log 2>&1 || (tail -20 $(OUT)/logs/4_global.log; exit 1)

$(OUT)/stamps/place.sum: $(OUT)/4_global.odb flow/place.tcl flow/libraries.tcl flow/layout_image.py $(FUNC_SDC) $(VIEWS) FORCE
	$(call stamp,PLACEMENT)

$(OUT)/4_place.odb: $(OUT)/stamps/place.sum
	PLACE_STEP=detail $(OPENROAD) flow/place.tcl > $(OUT)/logs/4_place.log 2>&1 || (tail -20 $(OUT)/logs/4_place.log; exit 1)
	$(PYTHON_EXE) flow/layout_image.py $(OUT)/4_place.def $(OUT)/reports/4_place.png $(LEFS)
	@cat $(OUT)/reports/place_summary.rpt

# PARTITION VIEWS
# One session for each corner, so that every view keeps its own clock-to-output. The placed
# views let the top start; views from the clock tree and from the final database replace them.
define write_views
	for corner in slow fast typical; do \
	    VIEW_SOURCE=$(1) CORNER=$$corner $(OPENROAD) flow/views.tcl > $(OUT)/logs/views_$(1)_$$corner.log 2>&1 || { tail -20 $(OUT)/logs/views_$(1)_$$corner.log; exit 1; }; \
	done
endef

$(OUT)/stamps/abstract.sum: $(OUT)/4_place.odb flow/views.tcl flow/libraries.tcl $(FUNC_SDC) FORCE
	$(call stamp,PLACEMENT)

$(OUT)/views/$(LEVEL).lef: $(OUT)/stamps/abstract.sum
	$(call write_views,4_place)

# ALL LEVELS
# At most two OpenROAD runs at once: the partitions side by side, then the top.
place-all:
	$(MAKE) -j2 partition-tpf_bank partition-tpf_seq
	$(MAKE) place LEVEL=tpf_top

partition-%:
	$(MAKE) place abstract LEVEL=$*

# CI
# The main partition through global placement, then its constraints, macros and supplies.
ci-flow:
	$(MAKE) global LEVEL=tpf_seq
	for mode in func shift; do \
	    LEVEL=tpf_seq MODE=$$mode $(OPENROAD) flow/checks.tcl > build/tpf_seq/logs/ci_checks_$$mode.log 2>&1; \
	    status=$$?; grep "^checks:" build/tpf_seq/logs/ci_checks_$$mode.log; \
	    [ $$status -eq 0 ] || exit 1; \
	done

# The same checks on any level's database.
checks:
	for mode in func shift; do \
	    MODE=$$mode $(OPENROAD) flow/checks.tcl > $(OUT)/logs/checks_$$mode.log 2>&1; \
	    status=$$?; grep "^checks:" $(OUT)/logs/checks_$$mode.log; \
	    [ $$status -eq 0 ] || exit 1; \
	done

clean-level:
	rm -rf $(OUT)/stamps $(OUT)/*.odb $(OUT)/1_synth.v

include mk/bench.mk
include mk/ci.mk
include mk/backend.mk
include mk/checks.mk
include mk/signoff.mk
include mk/layout_checks.mk
include mk/flat_timing.mk
