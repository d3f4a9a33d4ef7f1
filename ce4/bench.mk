# Eldfell-CE4 status loop bench

CE4_LOOP := $(CE4)/loop_bench
BENCH_THREADS ?= 3
CE4_LOOP_TB := $(CE4_SRC)/tb/sync_2ff_random.sv $(CE4_SRC)/tb/status_loop_tb.sv $(CE4_SRC)/tb/status_loop_checks.sv

# Build and run the bench: $(1) folder, $(2) RTL files, $(3) lane count, $(4) top
define ce4_loop_bench
@mkdir -p $(1)
@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_THREADS) \
  -DELDFELL_LANES=$(3) -DELDFELL_TOP=$(4) --top-module status_loop_tb --Mdir $(1)/obj -o status_loop_tb \
  $(ECO_LOOP_MODELS) $(filter-out %/sync_2ff.sv,$(2)) $(CE4_LOOP_TB) \
  > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
@status=0; for run in $(ECO_LOOP_RUNS); do \
  IFS=, read test seed model <<< "$$run"; \
  log=$(1)/$$test-$$seed.log; \
  $(1)/obj/status_loop_tb +test=$$test +seed=$$seed +model=$$model +period_ns=0.889 > $$log 2>&1; \
  result=$$(grep -v '^- ' $$log | grep -oE 'BENCH (PASS|FAIL)' | tail -n 1); \
  checks=$$(grep '^failures by check:' $$log | tail -n 1 | sed 's/^failures by check: *//'); \
  printf 'loop bench, %s lanes: %-10s seed %2s, model %s: %s, failures: %s\n' $(3) $$test $$seed $$model \
    "$${result:-no verdict}" "$${checks:-not reported}"; \
  [ "$$result" = "BENCH PASS" ] || status=1; \
done; exit $$status
endef

# Every run must pass at four lanes, and on release 1.2's RTL at three
.PHONY: ce4-loop-bench

ce4-loop-bench: ce4-source
	@echo "loop bench: the derivative at four lanes"
	$(call ce4_loop_bench,$(CE4_LOOP)/lanes4,$(CE4_RTL),4,eldfell_ce4)
	@echo "loop bench: release 1.2's RTL at three lanes"
	$(call ce4_loop_bench,$(CE4_LOOP)/lanes3,$(ECO_RTL),3,eldfell_ce)
