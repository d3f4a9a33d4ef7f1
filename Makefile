# Eldfell-CE build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

THREADS := 4
DESIGN_JSON ?= design.json
SIGNOFF_CONFIG ?= signoff/eldfell_ce.toml
FLOW ?= build/flow
PLATFORM := $(FLOW_HOME)/platforms/asap7
FUNC_SDC ?= constraints/func.sdc

include tools/tools.mk

# Design sources, as the design description lists them
design_field = $(shell python3 -c 'import json; value = json.load(open("$(DESIGN_JSON)"))["$(1)"]; print(" ".join(value) if isinstance(value, list) else value)' 2>/dev/null)
TOP := $(call design_field,top)
RTL := $(call design_field,files)

# Slow corner libraries, the SRAM last
SLOW_LIBS := $(foreach threshold,RVT LVT SLVT,\
  $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(threshold)_SS_nldm_*.lib.gz)) \
  $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(threshold)_SS_nldm_*.lib)) \
  $(PLATFORM)/lib/NLDM/fakeram_256x128.lib

LAYOUT_COMMON := flow/settings.tcl flow/common.tcl $(FUNC_SDC) $(LAYOUT_SETTINGS) $(LAYOUT_INPUTS)

# Refresh a signature only when the contents that it covers change
# A step depends on signatures, never on the dates of the checkout.
define sign
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $(@F)"; fi
endef

.PHONY: FORCE
FORCE:

# Synthesis
$(FLOW)/synth.sig: FORCE
	@test -n "$(TOP)" -a -n "$(RTL)" || { echo "design: $(DESIGN_JSON) is missing or names no top and files"; exit 1; }
	$(call sign,$(RTL) tools/synth.tcl tools/tools.mk $(FUNC_SDC),$(TOP) $(TOOL_VERSIONS))

$(FLOW)/synth/synth.v: $(FLOW)/synth.sig
	@echo "synthesis: $(TOP) from $(words $(RTL)) files"
	$(call synthesize,$(FLOW)/synth,$(TOP),$(RTL),$(FUNC_SDC))

# Layout stages: name, script, input
define stage
$(FLOW)/$(1).sig: FORCE
	$$(call sign,$(LAYOUT_COMMON) flow/$(2).tcl,$(TOOL_VERSIONS))

$(FLOW)/$(1).odb: $(3) $(FLOW)/$(1).sig
	@echo "layout: $(1)"
	$$(call layout,flow/$(2).tcl,$(FLOW)/logs/$(1).log)
endef

$(eval $(call stage,2_1_floorplan,floorplan,$(FLOW)/synth/synth.v))
$(eval $(call stage,2_2_scan,scan,$(FLOW)/2_1_floorplan.odb))
$(eval $(call stage,2_3_tapcell,tapcell,$(FLOW)/2_2_scan.odb))
$(eval $(call stage,2_4_pdn,pdn,$(FLOW)/2_3_tapcell.odb))
$(eval $(call stage,3_1_global,global_place,$(FLOW)/2_4_pdn.odb))
$(eval $(call stage,3_2_detail,detail_place,$(FLOW)/3_1_global.odb))

# Placed timing, area and netlist
$(FLOW)/place.sig: FORCE
	$(call sign,$(LAYOUT_COMMON) flow/report.tcl,$(TOOL_VERSIONS))

$(FLOW)/reports/place.txt: $(FLOW)/3_2_detail.odb $(FLOW)/place.sig
	@echo "report: placement"
	$(call layout,flow/report.tcl,$(FLOW)/logs/3_3_report.log,REPORT_STAGE=3_2_detail REPORT_NAME=place)

# Equivalence of the placed netlist with the RTL
$(FLOW)/equivalence/passed: $(FLOW)/reports/place.txt $(FLOW)/synth.sig
	@echo "equivalence: placed netlist against the RTL"
	$(call equivalence,$(FLOW)/equivalence,$(FLOW)/place.v,$(TOP),$(RTL),$(FLOW)/synth/stages,$(SLOW_LIBS))
	@touch $@

# Equivalence of the routed netlist with the RTL, scan held off
$(FLOW)/equivalence_final/passed: $(FLOW)/6_final.v $(FLOW)/synth.sig
	@echo "equivalence: routed netlist against the RTL"
	$(call equivalence,$(FLOW)/equivalence_final,$(FLOW)/6_final.v,$(TOP),$(RTL),$(FLOW)/synth/stages,$(SLOW_LIBS))
	@touch $@

.PHONY: synth floorplan place equivalence equivalence-final bench loop-bench model-test unit-test own-checks signoff-early check-floorplan lane-paths compare-builds picture ci ci-three ci-four clean-flow

synth: $(FLOW)/synth/synth.v
floorplan: $(FLOW)/2_4_pdn.odb
place: $(FLOW)/reports/place.txt
equivalence: $(FLOW)/equivalence/passed
equivalence-final: $(FLOW)/equivalence_final/passed

# Sign-off checks, each group in a folder of its own
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

# Status loop bench, with the random synchronizer model in place of sync_2ff
LOOP_RUNS := coherence,1,1 coherence,2,0 core_reset,3,1 core_reset,4,0 apb_reset,5,1 apb_reset,6,0 \
  release,7,1 release,8,0 clock_stop,9,1 clock_stop,10,0 restart,11,0 restart,12,0 pair,13,1 pair,14,0
LOOP_MODELS := sim/models/fakeram_256x128.v sim/models/ICGx1_ASAP7_75t_R.v
LOOP_THREADS ?= 3

# Build and run it: $(1) folder, $(2) RTL files, $(3) testbench files, $(4) lane count, $(5) top
define loop_bench
@mkdir -p $(1)
@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(LOOP_THREADS) \
  -DELDFELL_LANES=$(4) -DELDFELL_TOP=$(5) --top-module status_loop_tb --Mdir $(1)/obj -o status_loop_tb \
  $(LOOP_MODELS) $(filter-out %/sync_2ff.sv,$(2)) $(3) \
  > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
@status=0; for run in $(LOOP_RUNS); do \
  IFS=, read test seed model <<< "$$run"; \
  log=$(1)/$$test-$$seed.log; \
  $(1)/obj/status_loop_tb +test=$$test +seed=$$seed +model=$$model +period_ns=0.889 > $$log 2>&1; \
  result=$$(grep -v '^- ' $$log | grep -oE 'BENCH (PASS|FAIL)' | tail -n 1); \
  checks=$$(grep '^failures by check:' $$log | tail -n 1 | sed 's/^failures by check: *//'); \
  printf 'loop bench, %s lanes: %-10s seed %2s, model %s: %s, failures: %s\n' $(4) $$test $$seed $$model \
    "$${result:-no verdict}" "$${checks:-not reported}"; \
  [ "$$result" = "BENCH PASS" ] || status=1; \
done; exit $$status
endef

LOOP_TB := tb/sync_2ff_random.sv tb/status_loop_tb.sv tb/status_loop_checks.sv

loop-bench:
	@echo "loop bench: three lanes"
	$(call loop_bench,build/loop_bench,$(RTL),$(LOOP_TB),3,eldfell_ce)

# Reference model and unit tests
model-test:
	python3 -m pytest -q tests/model

unit-test:
	for test in tests/unit/*/run.sh; do bash $$test || exit 1; done

# Targets that sign-off does not measure, on the placed netlist and the RTL
own-checks: place
	python3 scripts/slvt_share.py $(FLOW)/place.v
	python3 scripts/clock_gating.py $(FLOW)/place.v
	scripts/xprop_check

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/3_2_detail.def

# Floorplan and scan targets of the placed design
check-floorplan: place
	python3 scripts/check_floorplan.py --placed $(FLOW)/3_2_detail.def --start $(FLOW)/2_1_floorplan.def \
	  $(if $(LAYOUT_SETTINGS),--settings flow/settings.tcl --settings $(LAYOUT_SETTINGS))

# Long wires of each lane on the placed layout, as path groups
lane-paths: place
	$(call layout,flow/lane_paths.tcl,$(FLOW)/logs/lane_paths.log,REPORT_STAGE=3_2_detail)
	@grep '^lanes: ' $(FLOW)/logs/lane_paths.log

# Both final layouts against another build's (REFERENCE, its build folder):
# DEF and netlist byte for byte, GDS in geometry, since a stream carries its
# write time
compare-builds:
	@test -n "$(REFERENCE)" || { echo "compare: give REFERENCE, another build folder"; exit 2; }
	@status=0; for layout in flow ce4/flow; do \
	  for file in 6_final.def 6_final.v; do \
	    if cmp -s build/$$layout/$$file $(REFERENCE)/$$layout/$$file; then echo "compare: $$layout/$$file equal byte for byte"; \
	    else echo "compare: $$layout/$$file differs"; status=1; fi; \
	  done; \
	  $(PYTHON_EXE) scripts/gds_compare.py build/$$layout/6_final.gds $(REFERENCE)/$$layout/6_final.gds | tail -n 1 || status=1; \
	done; exit $$status

# Placement picture
picture: place
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW)/3_2_detail.def PICTURE_PNG=runs/placement.png \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(FLOW)/logs/picture.log 2>&1

# The test command: both variants side by side
ci:
	@$(MAKE) --no-print-directory -j 2 --output-sync=target ci-three ci-four

ci-three: model-test unit-test bench loop-bench place equivalence signoff-early check-floorplan own-checks

ci-four: ce4-function ce4-loop-bench ce4-place ce4-equivalence ce4-signoff-early ce4-check-floorplan ce4-lane-paths ce4-placed-checks

clean-flow:
	rm -rf $(FLOW)

# Back end, hand-off views and power runs
include backend.mk
include handoff.mk
include power.mk
include ce4/ce4.mk

# Whole sign-off: every stage to GDS and the hand-off views of the three-lane
# block, the four-lane derivative's layout, both sign-off runs and the
# project's own checks on both routed designs. Every step runs, and the target
# fails if any of them failed. The two sign-off runs go side by side, each in
# its own folder, while the own checks run.
ROUTED_POWER := build/power_routed

# SIGNOFF_FLAGS passes --record or --release to both sign-off runs, and
# CE4_SIGNOFF_FLAGS to the derivative's alone when it differs.
SIGNOFF_FLAGS ?=
CE4_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

signoff: backend handoff synth ce4-backend ce4-synth
	@status=0; mkdir -p build/signoff; \
	signoff run $(SIGNOFF_CONFIG) -j 3 --out build/signoff/$(TOP) $(SIGNOFF_FLAGS) \
	  > build/signoff/$(TOP).log 2>&1 & base_run=$$!; \
	signoff run $(CE4_CONFIG) -j 3 --out $(CE4_SIGNOFF) $(CE4_SIGNOFF_FLAGS) \
	  > build/signoff/eldfell_ce4.log 2>&1 & ce4_run=$$!; \
	echo "signoff: both layouts running, logs in build/signoff"; \
	$(MAKE) --no-print-directory equivalence-final || status=1; \
	python3 scripts/slvt_share.py $(FLOW)/6_final.v || status=1; \
	python3 scripts/clock_gating.py $(FLOW)/6_final.v || status=1; \
	scripts/xprop_check --netlist $(FLOW)/6_final.v || status=1; \
	python3 scripts/hold_buffers.py --netlist $(FLOW)/6_final.v --def $(FLOW)/6_final.def || status=1; \
	$(MAKE) --no-print-directory -j 2 power POWER_BUILD=$(ROUTED_POWER) POWER_NETLIST=$(FLOW)/6_final.v \
	  POWER_SPEF=$(FLOW)/6_final.spef || status=1; \
	$(MAKE) --no-print-directory ce4-own-checks || status=1; \
	wait $$base_run || status=1; \
	tail -n 3 build/signoff/$(TOP).log; \
	wait $$ce4_run || status=1; \
	tail -n 3 build/signoff/eldfell_ce4.log; \
	$(MAKE) --no-print-directory handoff-check-signoff || status=1; \
	exit $$status

.PHONY: signoff
