# BACK END
# Clock tree, routing and finish per partition, on the root Makefile's stamps: a stage is
# redone when the content of its inputs or of its settings section changes.
FILL_GDS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STREAM_LEFS := $(foreach lef,$(LEFS),--lef $(lef))
ifeq ($(LEVEL),tpf_top)
PARTITION_GDS := $(foreach level,$(PARTITIONS),build/$(level)/final.gds)
PARTITION_CTS := flow/cts_partitions.tcl
else
PARTITION_GDS :=
PARTITION_CTS :=
endif
STREAM_GDS := $(foreach gds,$(FILL_GDS) $(PARTITION_GDS),--gds $(gds))
BACKEND_SCRIPTS := flow/libraries.tcl flow/stage_report.tcl

.PHONY: cts cts-views global-route route eco finish gds views backend

cts: $(OUT)/5_cts.odb
cts-views: $(OUT)/views/cts.sum
global-route: $(OUT)/5_global_route.odb
route: $(OUT)/6_route.odb
eco: $(OUT)/6_eco.odb
finish: $(OUT)/final.odb
gds: $(OUT)/final.gds
views: $(OUT)/views/routed.sum
backend: gds views

# CLOCK TREE
$(OUT)/stamps/cts.sum: $(OUT)/4_place.odb flow/cts.tcl $(PARTITION_CTS) $(BACKEND_SCRIPTS) $(FUNC_SDC) FORCE
	$(call stamp,CLOCK TREE)

$(OUT)/5_cts.odb: $(OUT)/stamps/cts.sum
	$(OPENROAD) flow/cts.tcl > $(OUT)/logs/5_cts.log 2>&1 || (tail -20 $(OUT)/logs/5_cts.log; exit 1)
	@cat $(OUT)/reports/cts_summary.rpt

# ROUTING
# Global route and its repair end in a database of their own, where placement and timing
# are judged before the long detailed route starts.
$(OUT)/stamps/global_route.sum: $(OUT)/5_cts.odb flow/global_route.tcl $(BACKEND_SCRIPTS) $(FUNC_SDC) FORCE
	$(call stamp,ROUTING)

$(OUT)/5_global_route.odb: $(OUT)/stamps/global_route.sum
	$(OPENROAD) flow/global_route.tcl > $(OUT)/logs/5_global_route.log 2>&1 || (tail -20 $(OUT)/logs/5_global_route.log; exit 1)
	@cat $(OUT)/reports/grt_summary.rpt

$(OUT)/stamps/route.sum: $(OUT)/5_global_route.odb flow/detail_route.tcl $(BACKEND_SCRIPTS) $(FUNC_SDC) FORCE
	$(call stamp,DETAILED ROUTE)

$(OUT)/6_route.odb: $(OUT)/stamps/route.sum
	$(OPENROAD) flow/detail_route.tcl > $(OUT)/logs/6_route.log 2>&1 || (tail -20 $(OUT)/logs/6_route.log; exit 1)
	@cat $(OUT)/reports/route_summary.rpt

# ECO
# Timing is repaired once more on the extracted routed database, and only the nets that
# change are routed again. SKIP_ECO=1 passes the routed database on unchanged, and says so.
# A stop on DRT-1231 lists the pin's net, and the next of up to five attempts routes it again.
# The list holds while the routed database is the same, so that a later ECO on it does not stop
# on those pins again, each stop costing about 45 minutes on the sequencer.
# A second round starts from the first's database where the first left a miss on its own
# extraction, unless the level repairs hold alone. If the second round stops, the first
# round's database stands, since a round writes its database only once it has routed clean.
SKIP_ECO ?=

$(OUT)/stamps/eco.sum: $(OUT)/6_route.odb flow/eco.tcl $(BACKEND_SCRIPTS) $(FUNC_SDC) FORCE
	$(call stamp,ECO,$(if $(SKIP_ECO),eco skipped))

$(OUT)/6_eco.odb: $(OUT)/stamps/eco.sum
ifeq ($(SKIP_ECO),)
	@mkdir -p $(OUT)/reports
	@if ! sha256sum --status -c $(OUT)/reports/eco_access_route.sha 2>/dev/null; then \
	    rm -f $(OUT)/reports/eco_access_nets.txt; \
	    sha256sum $(OUT)/6_route.odb > $(OUT)/reports/eco_access_route.sha; \
	fi
	for round in 1 2; do \
	    log=$(OUT)/logs/6_eco_round$$round.log; \
	    for attempt in 1 2 3 4 5; do \
	        ECO_ROUND=$$round $(OPENROAD) flow/eco.tcl > $$log 2>&1 && break; \
	        cp $$log $(OUT)/logs/6_eco_round$${round}_attempt$$attempt.log; \
	        if [ $$attempt -eq 5 ] || ! grep -q "DRT-1231" $$log; then \
	            tail -20 $$log; \
	            if [ $$round -eq 1 ]; then exit 1; fi; \
	            echo "eco: round $$round stopped, the first round's database stands"; \
	            break 2; \
	        fi; \
	    done; \
	    cat $(OUT)/reports/eco_summary.rpt; \
	    if grep -q "^eco: timing met\|^eco: hold repaired alone" $$log; then break; fi; \
	done
else
	cp $(OUT)/6_route.odb $@
	echo "eco: skipped, the routed database passes on unchanged" | tee $(OUT)/reports/eco_summary.rpt
endif

# FINISH
# Fill, the final database, DEF, netlist and parasitics in one session.
$(OUT)/stamps/finish.sum: $(OUT)/6_eco.odb flow/finish.tcl $(BACKEND_SCRIPTS) $(FUNC_SDC) FORCE
	$(call stamp,FINISH)

$(OUT)/final.odb: $(OUT)/stamps/finish.sum
	$(OPENROAD) flow/finish.tcl > $(OUT)/logs/7_finish.log 2>&1 || (tail -20 $(OUT)/logs/7_finish.log; exit 1)
	@cat $(OUT)/reports/final_summary.rpt

# The SRAM and register-file macros have no layout in the kit and stand as black boxes.
$(OUT)/stamps/gds.sum: $(OUT)/final.odb flow/stream.py $(PARTITION_GDS) FORCE
	$(call stamp,FINISH)

$(OUT)/final.gds: $(OUT)/stamps/gds.sum
	$(PYTHON_EXE) flow/stream.py --def $(OUT)/final.def --top $(LEVEL) \
	    --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $(STREAM_LEFS) $(STREAM_GDS) \
	    --allow-empty '^fake(ram|regfile)_' --out $@ > $(OUT)/logs/8_stream.log 2>&1 || (tail -20 $(OUT)/logs/8_stream.log; exit 1)

# VIEWS AFTER THE TREE AND AT THE END
# They replace the placed views of the same names, and the sum file records the database
# that they come from.
$(OUT)/stamps/cts_views.sum: $(OUT)/5_cts.odb flow/views.tcl flow/libraries.tcl $(FUNC_SDC) FORCE
	$(call stamp,CLOCK TREE)

$(OUT)/views/cts.sum: $(OUT)/stamps/cts_views.sum
	$(call write_views,5_cts)
	cp $< $@

$(OUT)/stamps/views.sum: $(OUT)/final.odb flow/views.tcl flow/libraries.tcl $(FUNC_SDC) FORCE
	$(call stamp,FINISH)

$(OUT)/views/routed.sum: $(OUT)/stamps/views.sum
	$(call write_views,final)
	cp $< $@
