# Eldfell-CE4: the four-lane derivative
# Included by the Makefile. Its sources are a copy of the project's with the
# four-lane top and the derivative's own patches; its flow runs the same
# stages as the three-lane block's in a build folder of its own, with its own
# settings.

CE4 := build/ce4
CE4_SRC := $(CE4)/src
CE4_FLOW := $(CE4)/flow
# The top adds the level u_core, so names in the constraints take it too.
# The derivative's exceptions each name their own endpoints.
CE4_PATCHES := ce4/hierarchy.patch ce4/constraints.patch
CE4_DESIGN := ce4/design.json
CE4_CONFIG := signoff/eldfell_ce4.toml
CE4_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CE4_DESIGN)"))["files"]))' 2>/dev/null)

# Copy of the sources with the four-lane top
$(CE4)/src.sig: FORCE
	$(call sign,$(RTL) constraints/func.sdc constraints/shift.sdc $(wildcard tb/*.sv) ce4/eldfell_ce4.sv $(CE4_PATCHES),)

$(CE4_SRC)/applied: $(CE4)/src.sig
	@echo "ce4: copying the sources with the four-lane top"
	@rm -rf $(CE4_SRC) && mkdir -p $(CE4_SRC)
	@cp -r rtl constraints tb $(CE4_SRC)/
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
  gds scan-shift backend equivalence-final final-picture layout-picture signoff-between lane-paths
CE4_TARGETS := $(addprefix ce4-,$(CE4_STEPS))

.PHONY: ce4-source $(CE4_TARGETS)

ce4-source: $(CE4_SRC)/applied

$(CE4_TARGETS): ce4-source
	@$(CE4_MAKE) $(patsubst ce4-%,%,$@)

# Lock, design and bench of the derivative
ce4-function: ce4-source
	signoff run $(CE4_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/function_ce4

# Targets that sign-off does not measure, on the placed netlist and the RTL
ce4-placed-checks: ce4-place
	python3 scripts/slvt_share.py $(CE4_FLOW)/place.v
	python3 scripts/clock_gating.py $(CE4_FLOW)/place.v --within u_core
	scripts/xprop_check --design $(CE4_DESIGN) --top eldfell_ce4 --lanes 4 --build $(CE4)/checks/xprop_rtl

# Power runs of the routed netlist, with the four-lane cases
CE4_POWER_VARS := POWER_BUILD=$(CE4)/power_routed POWER_NETLIST=$(CE4_FLOW)/6_final.v POWER_SPEF=$(CE4_FLOW)/6_final.spef \
  POWER_SDC=$(CE4_SRC)/constraints/func.sdc POWER_CASES=tests/cases/lanes4 POWER_DEFINES="ELDFELL_LANES=4 ELDFELL_TOP=eldfell_ce4"

# Own checks of the derivative's routed layout
ce4-own-checks: ce4-backend
	@status=0; \
	$(CE4_MAKE) equivalence-final || status=1; \
	$(CE4_MAKE) check-floorplan || status=1; \
	python3 scripts/slvt_share.py $(CE4_FLOW)/6_final.v || status=1; \
	python3 scripts/clock_gating.py $(CE4_FLOW)/6_final.v --within u_core || status=1; \
	scripts/xprop_check --netlist $(CE4_FLOW)/6_final.v --top eldfell_ce4 --lanes 4 --build $(CE4)/checks/xprop_netlist || status=1; \
	python3 scripts/hold_buffers.py --netlist $(CE4_FLOW)/6_final.v --def $(CE4_FLOW)/6_final.def || status=1; \
	$(CE4_MAKE) -j 2 power $(CE4_POWER_VARS) || status=1; \
	exit $$status

# The derivative's whole sign-off run
CE4_SIGNOFF := build/signoff/eldfell_ce4
CE4_SIGNOFF_FLAGS ?=

ce4-signoff: ce4-backend ce4-synth
	signoff run $(CE4_CONFIG) -j 4 --out $(CE4_SIGNOFF) $(CE4_SIGNOFF_FLAGS)

.PHONY: ce4-function ce4-placed-checks ce4-own-checks ce4-signoff

include ce4/bench.mk
