# Gate-level simulation of the power runs

POWER_SIM_THREADS ?= 2
POWER_WINDOW ?= jobs

# Run one testbench case on the netlist and dump the activity of its window
# The cell models run without their specify blocks, so the simulation has zero
# delay and the dump holds no glitches. The idle window takes the workload's
# length in cycles where its log is there.
$(POWER_BUILD)/sim/%.log: $(POWER_SOURCES) $(POWER_CASES)/%/jobs.txt $(POWER_CASES)/%/in.hex $(POWER_CASES)/%/out.hex
	@echo "power: gate-level $* run"
	@mkdir -p $(@D)
	@printf '%s\n' $(POWER_SOURCES) > $(@D)/$*.f
	@cycles=$$(sed -n 's/^power window jobs: .*ns, \([0-9]*\) cycles.*/\1/p' $(@D)/workload.log 2>/dev/null); \
	$(POPPY) sim -f $(@D)/$*.f --top power_dump --timescale 1ns/1ps -nospecify --threads 1 $(addprefix -D ,$(POWER_DEFINES)) \
	  --build-threads $(POWER_SIM_THREADS) --cache $(@D)/cache-$* \
	  +test=$* +power_dump=$(@D)/$*.vcd +power_window=$(POWER_WINDOW) +power_cycles=$${cycles:-0} > $@.new 2>&1; \
	status=$$?; \
	grep '^power window' $@.new; \
	if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $@.new; then tail -5 $@.new; echo "power: the $* run failed"; exit 1; fi
	@mv $@.new $@
