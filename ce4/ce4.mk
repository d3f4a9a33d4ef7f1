# Eldfell-CE4: the four-lane derivative
# Included by the Makefile. Its sources are release 1.2's patched copy, the
# four-lane top and the derivative's own patches; its flow runs the same
# stages as release 1.1's in a build folder of its own, with its own settings.

CE4 := build/ce4
CE4_SRC := $(CE4)/src
CE4_FLOW := $(CE4)/flow
CE4_PATCHES :=
CE4_DESIGN := ce4/design.json
CE4_CONFIG := signoff/eldfell_ce4.toml
CE4_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CE4_DESIGN)"))["files"]))' 2>/dev/null)

# Copy of release 1.2's sources with the four-lane top
$(CE4)/src.sig: $(ECO_SRC)/applied FORCE
	$(call sign,$(ECO_RTL) $(ECO_SRC)/constraints/func.sdc $(ECO_SHIFT_SDC) ce4/eldfell_ce4.sv $(CE4_PATCHES),)

$(CE4_SRC)/applied: $(CE4)/src.sig
	@echo "ce4: copying release 1.2's sources with the four-lane top"
	@rm -rf $(CE4_SRC) && mkdir -p $(CE4_SRC)
	@cp -r $(ECO_SRC)/rtl $(ECO_SRC)/constraints $(ECO_SRC)/tb $(CE4_SRC)/
	@cp ce4/eldfell_ce4.sv $(CE4_SRC)/rtl/
	@for patch in $(CE4_PATCHES); do patch -s -p1 -d $(CE4_SRC) < $$patch || exit 1; done
	@touch $@

$(CE4_RTL): $(CE4_SRC)/applied ;

# Flow steps of the derivative, run by make with its own design, folder and settings
# The derivative's layout runs on eight threads.
CE4_THREADS := 8
CE4_MAKE := LAYOUT_SETTINGS=ce4/settings.tcl $(MAKE) --no-print-directory DESIGN_JSON=$(CE4_DESIGN) FLOW=$(CE4_FLOW) \
  SIGNOFF_CONFIG=$(CE4_CONFIG) FUNC_SDC=$(CE4_SRC)/constraints/func.sdc LAYOUT_INPUTS=$(CE4_SRC)/constraints/shift.sdc \
  THREADS=$(CE4_THREADS)

CE4_STEPS := synth floorplan place equivalence signoff-early check-floorplan stitch cts groute droute recover eco final \
  gds scan-shift backend equivalence-final final-picture layout-picture signoff-between
CE4_TARGETS := $(addprefix ce4-,$(CE4_STEPS))

.PHONY: ce4-source $(CE4_TARGETS)

ce4-source: $(CE4_SRC)/applied

$(CE4_TARGETS): ce4-source
	@$(CE4_MAKE) $(patsubst ce4-%,%,$@)
