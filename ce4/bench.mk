# Eldfell-CE4 status loop bench

CE4_LOOP_TB := $(CE4_SRC)/tb/sync_2ff_random.sv $(CE4_SRC)/tb/status_loop_tb.sv $(CE4_SRC)/tb/status_loop_checks.sv

# Every run must pass at four lanes
.PHONY: ce4-loop-bench

ce4-loop-bench: ce4-source
	@echo "loop bench: the derivative at four lanes"
	$(call loop_bench,$(CE4)/loop_bench,$(CE4_RTL),$(CE4_LOOP_TB),4,eldfell_ce4)
