# Tool invocations for the Eldfell-CE build

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

# Versions, for the signatures of the steps that they run
TOOL_VERSIONS := $(shell $(GATESYN) --version 2>/dev/null | head -1; $(LAYPNR) -version 2>/dev/null | head -1; $(EQCHECK) --version 2>/dev/null | head -1)

# Synthesis: $(1) output folder, $(2) top, $(3) RTL files, $(4) SDC
define synthesize
@mkdir -p $(1)
@SYNTH_OUT=$(1) SYNTH_TOP=$(2) SYNTH_RTL="$(3)" SYNTH_SDC=$(4) SYNTH_THREADS=$(THREADS) \
  $(GATESYN) tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }
@grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(1)/synth_results.txt
endef

# Layout stage: $(1) script, $(2) log, $(3) further variables
define layout
@mkdir -p $(dir $(2))
@$(3) FLOW_BUILD=$(FLOW) $(LAYPNR) -threads $(THREADS) -no_init -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
@grep -E '^(floorplan|scan|tapcell|pdn|place|macros|supply|constraints|report): ' $(2) || true
endef

# Equivalence of a netlist with the RTL: $(1) work folder, $(2) netlist, $(3) top, $(4) RTL files,
# $(5) synthesis stages, $(6) libraries
# The checker refuses links and inputs in its own folder, so it runs in the real
# folder with its inputs one level below.
define equivalence
@rm -rf $(1) && mkdir -p $(1)/in
@cp $(2) $(1)/in/netlist.v
@cp -r $(5) $(1)/in/stages
@$(GATESYN) ref --top $(3) --names slang $(foreach lib,$(6),--lib $(lib)) -o $(1)/in/reference.v $(4) > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
@{ echo "input_paths:"; \
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
  echo "verilog_design1_top: '$(3)'"; \
  echo "verilog_design2_top: '$(3)'"; \
  echo "liberty_files: [$$(echo $(strip $(6)) | sed 's/ /, /g')]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: [clk, apb_clk]"; \
  echo "constants: {scan_en: 0}"; \
  echo "control_rule: off"; \
  echo "hints: ['in/stages']"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: 1800"; \
  echo "report_json: report.json"; \
  echo "log_file: eqcheck.log"; } > $(1)/job.yaml
@cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
  if [ $$status -ne 0 ]; then echo "equivalence: FAIL (exit $$status)"; exit 1; fi; echo "equivalence: PASS"
endef
