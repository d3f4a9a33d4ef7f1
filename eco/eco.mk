# Eldfell-CE release 1.2: the status loop as an ECO on release 1.1's layout
# Included by the Makefile, whose FLOW, TOP, sign, layout, synthesize,
# equivalence and SLOW_LIBS it uses. Release 1.1's sources, constraints and
# scripts stay as they are; the change is a patch on a copy of them.

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_FLOW := $(ECO)/flow
ECO_PATCHES := eco/status_loop.patch eco/status_loop_bench.patch eco/constraints.patch eco/handoff.patch
ECO_DESIGN := eco/design.json
ECO_CONFIG := signoff/eldfell_ce_eco.toml
ECO_SHIFT_SDC := $(ECO_SRC)/constraints/shift.sdc
ECO_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))' 2>/dev/null)
BASE_FLOW := $(FLOW)

# Copy of the sources with the patches applied
$(ECO)/src.sig: FORCE
	$(call sign,$(RTL) constraints/func.sdc constraints/shift.sdc flow/handoff.tcl $(ECO_PATCHES),)

$(ECO_SRC)/applied: $(ECO)/src.sig
	@echo "eco: patching a copy of the sources"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/flow
	@cp -r rtl constraints $(ECO_SRC)/
	@cp flow/handoff.tcl $(ECO_SRC)/flow/
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	@touch $@

# The hand-off views of the ECO write its own constraints
ECO_HANDOFF_VARS := HANDOFF_FINAL=$(ECO_FLOW) HANDOFF=$(ECO)/handoff HANDOFF_SCRIPT=$(ECO_SRC)/flow/handoff.tcl \
  HANDOFF_CONSTRAINTS=$(ECO_SRC)/constraints

$(ECO_RTL) $(ECO_SHIFT_SDC) $(ECO_SRC)/flow/handoff.tcl: $(ECO_SRC)/applied ;

# Synthesis of the patched copy, the reference of the equivalence checks
$(ECO_FLOW)/synth.sig: $(ECO_SRC)/applied FORCE
	$(call sign,$(ECO_RTL) tools/synth.tcl tools/tools.mk constraints/func.sdc,$(TOP) $(TOOL_VERSIONS))

$(ECO_FLOW)/synth/synth.v: $(ECO_FLOW)/synth.sig
	@echo "synthesis: $(TOP) with the status loop"
	$(call synthesize,$(ECO_FLOW)/synth,$(TOP),$(ECO_RTL),constraints/func.sdc)

# The ECO on release 1.1's final layout, then fill and final checks
# The stages write into the ECO's folder, so FLOW names it there alone.
ECO_COMMON := $(BACKEND_COMMON) $(ECO_SHIFT_SDC)

# Spare clusters' places and clock leaves, from release 1.1's timing
$(ECO_FLOW)/spare_clusters.sig: FORCE
	$(call sign,$(BACKEND_COMMON) eco/spare_leaves.tcl,$(TOOL_VERSIONS))

$(ECO_FLOW)/spare_clusters.tsv: private FLOW := $(ECO_FLOW)
$(ECO_FLOW)/spare_clusters.tsv: $(BASE_FLOW)/6_final.odb $(ECO_FLOW)/spare_clusters.sig
	@echo "layout: spare clusters"
	$(call layout,eco/spare_leaves.tcl,$(ECO_FLOW)/logs/spare_clusters.log,STAGE_INPUT=$(BASE_FLOW)/6_final.odb \
	  STAGE_SPEF=$(BASE_FLOW)/6_final.spef SPARE_CLUSTERS=$@)
	@grep -E '^spares: .* (on|clusters) ' $(ECO_FLOW)/logs/spare_clusters.log | tail -n 1

$(ECO_FLOW)/7_1_eco.sig: $(ECO_SRC)/applied FORCE
	$(call sign,$(ECO_COMMON) eco/status_loop.tcl,$(TOOL_VERSIONS))

$(ECO_FLOW)/7_1_eco.odb: private FLOW := $(ECO_FLOW)
$(ECO_FLOW)/7_1_eco.odb: $(BASE_FLOW)/6_final.odb $(BASE_FLOW)/scan_chains.tsv $(ECO_FLOW)/spare_clusters.tsv $(ECO_FLOW)/7_1_eco.sig
	@echo "layout: 7_1_eco"
	$(call layout,eco/status_loop.tcl,$(ECO_FLOW)/logs/7_1_eco.log,STAGE_INPUT=$(BASE_FLOW)/6_final.odb \
	  ECO_SHIFT_SDC=$(ECO_SHIFT_SDC) ECO_CHAINS_IN=$(BASE_FLOW)/scan_chains.tsv ECO_CHAINS_OUT=$(ECO_FLOW)/scan_chains.tsv \
	  ECO_SPARE_CLUSTERS=$(ECO_FLOW)/spare_clusters.tsv)
	@grep -E '^(eco|timing): ' $(ECO_FLOW)/logs/7_1_eco.log | grep -v '^eco: removed '

$(ECO_FLOW)/scan_chains.tsv: $(ECO_FLOW)/7_1_eco.odb ;

$(ECO_FLOW)/6_final.sig: $(ECO_SRC)/applied FORCE
	$(call sign,$(ECO_COMMON) eco/finish.tcl,$(TOOL_VERSIONS))

$(ECO_FLOW)/6_final.odb: private FLOW := $(ECO_FLOW)
$(ECO_FLOW)/6_final.odb: $(ECO_FLOW)/7_1_eco.odb $(ECO_FLOW)/6_final.sig
	@echo "layout: final layout of the ECO"
	$(call layout,eco/finish.tcl,$(ECO_FLOW)/logs/6_final.log,STAGE_INPUT=$(ECO_FLOW)/7_1_eco.odb ECO_SHIFT_SDC=$(ECO_SHIFT_SDC))
	@grep -E '^(final|timing): ' $(ECO_FLOW)/logs/6_final.log

$(ECO_FLOW)/6_final.def $(ECO_FLOW)/6_final.v $(ECO_FLOW)/6_final.spef: $(ECO_FLOW)/6_final.odb ;

$(ECO_FLOW)/6_final.gds: $(ECO_FLOW)/6_final.odb $(BASE_FLOW)/gds.sig
	@echo "gds: $(TOP) with the ECO"
	@$(PYTHON_EXE) scripts/merge_gds.py --def $(ECO_FLOW)/6_final.def --top $(TOP) \
	  --tech $(PLATFORM)/KLayout/asap7.lyt $(foreach lef,$(GDS_LEFS),--lef $(lef)) \
	  $(foreach gds,$(GDS_CELLS),--gds $(gds)) --empty fakeram_256x128 --out $@ \
	  > $(ECO_FLOW)/logs/6_gds.log 2>&1 || { tail -20 $(ECO_FLOW)/logs/6_gds.log; exit 1; }
	@tail -1 $(ECO_FLOW)/logs/6_gds.log

# Shift through every chain of the ECO's netlist
$(ECO_FLOW)/scan_shift/passed: $(ECO_FLOW)/6_final.odb $(ECO_FLOW)/scan_chains.tsv $(BASE_FLOW)/scan_shift.sig
	@echo "scan shift: every chain of the ECO's netlist"
	@rm -f $@
	@scripts/scan_shift --netlist $(ECO_FLOW)/6_final.v --chains $(ECO_FLOW)/scan_chains.tsv --top $(TOP) \
	  --work $(ECO_FLOW)/scan_shift
	@touch $@

# Register clock pins that no clock reaches, on the ECO's final layout
$(ECO_FLOW)/unclocked.log: private FLOW := $(ECO_FLOW)
$(ECO_FLOW)/unclocked.log: $(ECO_FLOW)/6_final.odb eco/unclocked.tcl
	@echo "unclocked: register clock pins of the ECO's layout"
	$(call layout,eco/unclocked.tcl,$@.new,UNCLOCKED_INPUT=$(ECO_FLOW)/6_final.odb UNCLOCKED_SHIFT_SDC=$(ECO_SHIFT_SDC))
	@mv $@.new $@ && grep '^unclocked: ' $@

# Equivalence of the ECO's netlist with the patched RTL
$(ECO_FLOW)/equivalence_final/passed: $(ECO_FLOW)/6_final.v $(ECO_FLOW)/synth/synth.v
	@echo "equivalence: the ECO's netlist against the patched RTL"
	$(call equivalence,$(ECO_FLOW)/equivalence_final,$(ECO_FLOW)/6_final.v,$(TOP),$(ECO_RTL),$(ECO_FLOW)/synth/stages,$(SLOW_LIBS))
	@touch $@

# Floorplan view of the ECO's layout
$(ECO_FLOW)/6_floorplan_view.png: $(ECO_FLOW)/6_final.def scripts/layout_picture.py
	python3 scripts/layout_picture.py $< $@ | tee $(ECO_FLOW)/logs/6_floorplan_view.log

.PHONY: eco-bench eco-loop-bench eco-unclocked eco-source eco-synth eco-layout eco-gds eco-scan-shift eco-equivalence eco-handoff eco-picture eco-own-checks eco-handoff-check-signoff eco-signoff

eco-source: $(ECO_SRC)/applied
eco-synth: $(ECO_FLOW)/synth/synth.v
eco-layout: $(ECO_FLOW)/6_final.odb
eco-gds: $(ECO_FLOW)/6_final.gds
eco-scan-shift: $(ECO_FLOW)/scan_shift/passed
eco-equivalence: $(ECO_FLOW)/equivalence_final/passed
eco-picture: $(ECO_FLOW)/6_floorplan_view.png
eco-unclocked: $(ECO_FLOW)/unclocked.log

# Hand-off views of the ECO's layout, with the check against its sign-off run
eco-handoff: $(ECO_FLOW)/6_final.gds $(ECO_SRC)/applied
	@$(MAKE) --no-print-directory handoff $(ECO_HANDOFF_VARS)

# Own checks of the ECO's layout, after its sign-off run
ECO_SIGNOFF := build/signoff/$(TOP)_eco
ECO_POWER := $(ECO)/power_routed

eco-own-checks:
	@status=0; \
	$(MAKE) --no-print-directory eco-unclocked || status=1; \
	$(MAKE) --no-print-directory eco-loop-bench || status=1; \
	$(MAKE) --no-print-directory eco-equivalence || status=1; \
	python3 scripts/slvt_share.py $(ECO_FLOW)/6_final.v || status=1; \
	python3 scripts/clock_gating.py $(ECO_FLOW)/6_final.v || status=1; \
	scripts/xprop_check --netlist $(ECO_FLOW)/6_final.v || status=1; \
	python3 scripts/hold_buffers.py --netlist $(ECO_FLOW)/6_final.v --def $(ECO_FLOW)/6_final.def || status=1; \
	$(MAKE) --no-print-directory -j 2 power POWER_BUILD=$(ECO_POWER) POWER_NETLIST=$(ECO_FLOW)/6_final.v \
	  POWER_SPEF=$(ECO_FLOW)/6_final.spef || status=1; \
	exit $$status

eco-handoff-check-signoff:
	@$(MAKE) --no-print-directory handoff-check-signoff $(ECO_HANDOFF_VARS) HANDOFF_SIGNOFF=$(ECO_SIGNOFF)

# Bench, coverage and mutants of the patched RTL, and the loop's own bench
eco-bench: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function_eco
	@$(MAKE) --no-print-directory eco-loop-bench

# The status loop's bench with the random synchronizer model in place of
# sync_2ff: it passes on the patched RTL, and on release 1.1's RTL its runs
# with the model on must fail, which shows the fault that the loop removes
ECO_LOOP := $(ECO)/loop_bench
ECO_LOOP_RUNS := coherence,1,1 coherence,2,0 core_reset,3,1 core_reset,4,0 apb_reset,5,1 apb_reset,6,0 \
  release,7,1 release,8,0 clock_stop,9,1 clock_stop,10,0
ECO_LOOP_MODELS := sim/models/fakeram_256x128.v sim/models/ICGx1_ASAP7_75t_R.v

# Build and run the bench: $(1) folder, $(2) RTL files, $(3) check file, $(4) PASS or FAIL expected of the model's runs
define loop_bench
@mkdir -p $(1)
@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
  --top-module status_loop_tb --Mdir $(1)/obj -o status_loop_tb $(ECO_LOOP_MODELS) \
  $(filter-out %/sync_2ff.sv,$(2)) $(ECO_SRC)/tb/sync_2ff_random.sv $(ECO_SRC)/tb/status_loop_tb.sv $(3) \
  > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
@status=0; for run in $(ECO_LOOP_RUNS); do \
  IFS=, read test seed model <<< "$$run"; \
  log=$(1)/$$test-$$seed.log; \
  $(1)/obj/status_loop_tb +test=$$test +seed=$$seed +model=$$model +period_ns=0.889 > $$log 2>&1; \
  result=$$(grep -v '^- ' $$log | grep -oE 'BENCH (PASS|FAIL)' | tail -n 1); \
  checks=$$(grep '^failures by check:' $$log | tail -n 1 | sed 's/^failures by check: *//'); \
  printf 'loop bench: %-10s seed %2s, model %s: %s, failures: %s\n' $$test $$seed $$model \
    "$${result:-no verdict}" "$${checks:-not reported}"; \
  expected=PASS; [ $$model = 1 ] && expected=$(4); \
  [ "$$result" = "BENCH $$expected" ] || status=1; \
done; exit $$status
endef

eco-loop-bench: eco-source
	@echo "loop bench: the patched RTL, every run to pass"
	$(call loop_bench,$(ECO_LOOP)/patched,$(ECO_RTL),$(ECO_SRC)/tb/status_loop_checks.sv,PASS)
	@echo "loop bench: release 1.1's RTL, the runs with the model to fail"
	$(call loop_bench,$(ECO_LOOP)/release_1_1,$(RTL),$(ECO_SRC)/tb/status_loop_checks_r11.sv,FAIL)

# The ECO's sign-off run alone, on its layout
# ECO_SIGNOFF_OUT gives a release-bar run a folder apart from the recorded run's.
ECO_SIGNOFF_OUT ?= $(ECO_SIGNOFF)

eco-signoff: eco-gds eco-scan-shift eco-handoff eco-synth
	signoff run $(ECO_CONFIG) -j 4 --out $(ECO_SIGNOFF_OUT) $(ECO_SIGNOFF_FLAGS)
