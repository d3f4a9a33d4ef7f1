# Eldfell-CE power runs

POWER_BUILD ?= build/power
POWER_NETLIST ?= $(POWER_BUILD)/flow/synth/synth.v
POWER_SPEF ?=
POWER_SDC ?= constraints/func.sdc
POWER_RUNS := workload partial idle
POWER_CASES ?= tests/cases
POWER_DEFINES ?=
POWER_SCOPE := power_dump/bench/dut
POWER_STDCELL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
POWER_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))' 2>/dev/null)
POWER_SOURCES := sim/power_dump.sv $(foreach threshold,R L SL,$(POWER_BUILD)/models/cells_$(threshold).v) \
  sim/models/fakeram_256x128.v $(POWER_NETLIST) $(POWER_BENCH)

include tools/power.mk

.PHONY: power
.SECONDARY: $(foreach run,$(POWER_RUNS),$(POWER_BUILD)/sim/$(run).log)

# Synthesize a netlist of the power runs' own, so that the layout's folder is left alone
ifneq ($(FLOW),$(POWER_BUILD)/flow)
$(POWER_BUILD)/flow/synth/synth.v: FORCE
	@$(MAKE) --no-print-directory FLOW=$(POWER_BUILD)/flow $@
endif

# The kit models its RVT cells only, so the LVT and SLVT cells take the same
# models renamed
$(POWER_BUILD)/models/cells_%.v: $(wildcard $(POWER_STDCELL)/asap7sc7p5t_*_RVT_*.v)
	@mkdir -p $(@D)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

# Idle window as long as the workload's
$(POWER_BUILD)/sim/idle.log: POWER_WINDOW = idle
$(POWER_BUILD)/sim/idle.log: $(POWER_BUILD)/sim/workload.log

# Power of each run, typical corner
$(POWER_BUILD)/reports/%.groups: $(POWER_BUILD)/sim/%.log $(POWER_NETLIST) $(POWER_SDC) $(POWER_SPEF) flow/power.tcl
	@echo "power: report of the $* run"
	@mkdir -p $(@D)
	@POWER_REPORT=$(@D)/$* POWER_NETLIST=$(POWER_NETLIST) POWER_TOP=$(TOP) POWER_SDC=$(POWER_SDC) \
	  POWER_SPEF=$(POWER_SPEF) POWER_SCOPE=$(POWER_SCOPE) POWER_ACTIVITY=$(POWER_BUILD)/sim/$*.vcd \
	  openroad -threads 1 -no_init -no_splash -exit flow/power.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }
	@grep -E '^(power:|Annotated)' $(@D)/$*.log

# Ratios of standard-cell power
power: $(foreach run,$(POWER_RUNS),$(POWER_BUILD)/reports/$(run).groups)
	python3 scripts/power_ratio.py --reports $(POWER_BUILD)/reports --logs $(POWER_BUILD)/sim
