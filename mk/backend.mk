# BACK END
# Clock tree, routing and finish per partition, on the root Makefile's stamps: a stage is
# redone when the content of its inputs or of its settings section changes.
FILL_GDS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STREAM_LEFS := $(foreach lef,$(LEFS),--lef $(lef))
STREAM_GDS := $(foreach gds,$(FILL_GDS),--gds $(gds))
BACKEND_SCRIPTS := flow/libraries.tcl flow/stage_report.tcl

.PHONY: cts route finish gds views backend

cts: $(OUT)/5_cts.odb
route: $(OUT)/6_route.odb
finish: $(OUT)/final.odb
gds: $(OUT)/final.gds
views: $(OUT)/views/routed.sum
backend: gds views

# CLOCK TREE
$(OUT)/stamps/cts.sum: $(OUT)/4_place.odb flow/cts.tcl $(BACKEND_SCRIPTS) $(FUNC_SDC) FORCE
	$(call stamp,CLOCK TREE)

$(OUT)/5_cts.odb: $(OUT)/stamps/cts.sum
	$(OPENROAD) flow/cts.tcl > $(OUT)/logs/5_cts.log 2>&1 || (tail -20 $(OUT)/logs/5_cts.log; exit 1)
	@cat $(OUT)/reports/cts_summary.rpt

# ROUTING
$(OUT)/stamps/route.sum: $(OUT)/5_cts.odb flow/route.tcl $(BACKEND_SCRIPTS) $(FUNC_SDC) FORCE
	$(call stamp,ROUTING)

$(OUT)/6_route.odb: $(OUT)/stamps/route.sum
	$(OPENROAD) flow/route.tcl > $(OUT)/logs/6_route.log 2>&1 || (tail -20 $(OUT)/logs/6_route.log; exit 1)
	@cat $(OUT)/reports/route_summary.rpt

# FINISH
# Fill, the final database, DEF, netlist and parasitics in one session.
$(OUT)/stamps/finish.sum: $(OUT)/6_route.odb flow/finish.tcl $(BACKEND_SCRIPTS) $(FUNC_SDC) FORCE
	$(call stamp,FINISH)

$(OUT)/final.odb: $(OUT)/stamps/finish.sum
	$(OPENROAD) flow/finish.tcl > $(OUT)/logs/7_finish.log 2>&1 || (tail -20 $(OUT)/logs/7_finish.log; exit 1)
	@cat $(OUT)/reports/final_summary.rpt

# The SRAM and register-file macros have no layout in the kit and stand as black boxes.
$(OUT)/stamps/gds.sum: $(OUT)/final.odb flow/stream.py FORCE
	$(call stamp,FINISH)

$(OUT)/final.gds: $(OUT)/stamps/gds.sum
	$(PYTHON_EXE) flow/stream.py --def $(OUT)/final.def --top $(LEVEL) \
	    --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $(STREAM_LEFS) $(STREAM_GDS) \
	    --allow-empty '^fake(ram|regfile)_' --out $@ > $(OUT)/logs/8_stream.log 2>&1 || (tail -20 $(OUT)/logs/8_stream.log; exit 1)

# ROUTED VIEWS
# They replace the placed views of the same names. routed.sum records the database that
# they come from; 'make abstract' writes placed views again only when placement changes.
$(OUT)/stamps/views.sum: $(OUT)/final.odb flow/views.tcl flow/libraries.tcl $(FUNC_SDC) FORCE
	$(call stamp,FINISH)

$(OUT)/views/routed.sum: $(OUT)/stamps/views.sum
	for corner in slow fast typical; do \
	    CORNER=$$corner $(OPENROAD) flow/views.tcl > $(OUT)/logs/9_views_$$corner.log 2>&1 || { tail -20 $(OUT)/logs/9_views_$$corner.log; exit 1; }; \
	done
	cp $< $@
