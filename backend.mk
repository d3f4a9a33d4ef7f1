# Eldfell-CE back end, from the scan chains to the GDS
# Included by the Makefile, whose FLOW, PLATFORM, TOP, LAYOUT_COMMON, sign and
# layout it uses.

BACKEND_COMMON := $(LAYOUT_COMMON) flow/stages.tcl tools/layout_hooks.tcl
STITCH_INPUT ?= $(FLOW)/3_1_global.odb
CTS_INPUT ?= $(FLOW)/3_1_stitch.odb
PYTHON_EXE ?= python3
SIGNOFF_ONLY ?= slack,electrical,clocks

# Back-end stages: name, script, input, further scripts
define backend_stage
$(FLOW)/$(1).sig: FORCE
	$$(call sign,$(BACKEND_COMMON) flow/$(2).tcl $(4),$(TOOL_VERSIONS))

$(FLOW)/$(1).odb: $(3) $(FLOW)/$(1).sig
	@echo "layout: $(1)"
	$$(call layout,flow/$(2).tcl,$(FLOW)/logs/$(1).log,STAGE_INPUT=$(3))
	@grep -E '^(cts|route|recover|eco|final|timing): ' $(FLOW)/logs/$(1).log || true
endef

$(eval $(call backend_stage,3_1_stitch,scan_stitch,$(STITCH_INPUT)))
$(eval $(call backend_stage,4_1_cts,cts,$(CTS_INPUT),flow/scan_restitch.tcl))
$(eval $(call backend_stage,5_1_grt,global_route,$(FLOW)/4_1_cts.odb))
$(eval $(call backend_stage,5_2_route,detail_route,$(FLOW)/5_1_grt.odb))
$(eval $(call backend_stage,5_3_recover,recover,$(FLOW)/5_2_route.odb))
$(eval $(call backend_stage,5_4_eco,eco,$(FLOW)/5_3_recover.odb))
$(eval $(call backend_stage,6_final,finish,$(FLOW)/5_4_eco.odb))

# The final DEF, netlist and parasitics come with the final database
$(FLOW)/6_final.def $(FLOW)/6_final.v $(FLOW)/6_final.spef: $(FLOW)/6_final.odb ;

# The chains come with the database, stitched again along the clock trees
$(FLOW)/scan_chains.tsv: $(FLOW)/4_1_cts.odb

# GDS of the final layout with the kit's cells
# The SRAM has no layout in the kit, so it stays an empty cell.
GDS_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach threshold,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(threshold)_1x_220121a.lef) \
  $(PLATFORM)/lef/fakeram_256x128.lef
GDS_CELLS := $(foreach threshold,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(threshold)_220121a.gds)

$(FLOW)/gds.sig: FORCE
	$(call sign,scripts/merge_gds.py $(GDS_LEFS) $(GDS_CELLS),$(shell $(PYTHON_EXE) -c 'import klayout.db; print(klayout.db.__version__)' 2>/dev/null))

$(FLOW)/6_final.gds: $(FLOW)/6_final.odb $(FLOW)/gds.sig
	@echo "gds: $(TOP)"
	@$(PYTHON_EXE) scripts/merge_gds.py --def $(FLOW)/6_final.def --top $(TOP) \
	  --tech $(PLATFORM)/KLayout/asap7.lyt $(foreach lef,$(GDS_LEFS),--lef $(lef)) \
	  $(foreach gds,$(GDS_CELLS),--gds $(gds)) --empty fakeram_256x128 --out $@ \
	  > $(FLOW)/logs/6_gds.log 2>&1 || { tail -20 $(FLOW)/logs/6_gds.log; exit 1; }
	@tail -1 $(FLOW)/logs/6_gds.log

# Shift through every chain of the routed netlist
$(FLOW)/scan_shift.sig: FORCE
	$(call sign,scripts/scan_shift tools/run_sim.sh,)

$(FLOW)/scan_shift/passed: $(FLOW)/6_final.odb $(FLOW)/scan_chains.tsv $(FLOW)/scan_shift.sig
	@echo "scan shift: every chain of the routed netlist"
	@rm -f $@
	@scripts/scan_shift --netlist $(FLOW)/6_final.v --chains $(FLOW)/scan_chains.tsv --top $(TOP) \
	  --work $(FLOW)/scan_shift
	@touch $@

# Pictures of the final layout: cells and straps, and the bus layer
$(FLOW)/6_final.png: $(FLOW)/6_final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW)/6_final.def PICTURE_PNG=$@ \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(FLOW)/logs/6_picture.log 2>&1

$(FLOW)/6_route.png: $(FLOW)/6_final.odb flow/route_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW)/6_final.def PICTURE_PNG=$@ \
	  openroad -no_init -no_splash -exit flow/route_picture.tcl > $(FLOW)/logs/6_route_picture.log 2>&1

# Floorplan view of the final layout, cells coloured by block
$(FLOW)/6_floorplan_view.png: $(FLOW)/6_final.def scripts/layout_picture.py
	python3 scripts/layout_picture.py $< $@ | tee $(FLOW)/logs/6_floorplan_view.log

layout-picture: $(FLOW)/6_floorplan_view.png

.PHONY: stitch cts groute droute recover eco final gds scan-shift final-picture layout-picture backend signoff-between

stitch: $(FLOW)/3_1_stitch.odb
cts: $(FLOW)/4_1_cts.odb
groute: $(FLOW)/5_1_grt.odb
droute: $(FLOW)/5_2_route.odb
recover: $(FLOW)/5_3_recover.odb
eco: $(FLOW)/5_4_eco.odb
final: $(FLOW)/6_final.odb
gds: $(FLOW)/6_final.gds
scan-shift: $(FLOW)/scan_shift/passed
final-picture: $(FLOW)/6_final.png $(FLOW)/6_route.png
backend: gds scan-shift

# Timing checks of sign-off between layouts, each run in its own folder
signoff-between: gds
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_ONLY) -j 4 --out $(FLOW)/signoff-$(subst $(comma),-,$(SIGNOFF_ONLY))

comma := ,

# Spread between the final stage's endpoint slack and a sign-off run's
SLACK_SIGNOFF ?= build/signoff/$(TOP)

slack-spread: $(FLOW)/6_final.odb
	$(call layout,flow/endpoint_slack.tcl,$(FLOW)/logs/endpoint_slack.log,SLACK_STAGE=$(FLOW)/6_final.odb SLACK_SPEF=$(FLOW)/6_final.spef SLACK_OUT=$(FLOW)/slack)
	$(PYTHON_EXE) scripts/slack_spread.py --flow $(FLOW)/slack --signoff $(SLACK_SIGNOFF)/timing

.PHONY: slack-spread
