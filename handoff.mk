# Eldfell-CE hand-off views for the SoC
# Included by the Makefile, whose FLOW, TOP, LAYOUT_COMMON, sign, layout and
# TOOL_VERSIONS it uses.

HANDOFF_FINAL ?= $(FLOW)
HANDOFF ?= build/handoff
HANDOFF_SCRIPT ?= flow/handoff.tcl
HANDOFF_CONSTRAINTS ?= constraints
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_THREADS := 2
PYTHON_EXE ?= python3

HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib)
HANDOFF_SHARED := $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(TOP)_$(mode).sdc)
HANDOFF_VIEWS := $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).spef $(HANDOFF_SHARED) $(HANDOFF_LIBS)

# Run the hand-off sessions on two threads, without passing that on to the
# back-end stages that they may rebuild
$(HANDOFF_VIEWS): private THREADS := $(HANDOFF_THREADS)

$(HANDOFF)/handoff.sig: FORCE
	$(call sign,$(LAYOUT_COMMON) $(HANDOFF_CONSTRAINTS)/func.sdc $(HANDOFF_CONSTRAINTS)/shift.sdc \
	  constraints/handoff.sdc $(HANDOFF_SCRIPT),$(TOOL_VERSIONS))

# Parasitics of the final layout, extracted by OpenROAD from its DEF as
# sign-off's timing extracts it, so that the views time the wires that sign-off
# times
$(HANDOFF)/extract.sig: FORCE
	$(call sign,flow/settings.tcl flow/handoff_extract.tcl,$(shell openroad -version 2>/dev/null | head -1))

$(HANDOFF)/$(TOP).spef: $(HANDOFF_FINAL)/6_final.def $(HANDOFF)/extract.sig
	@echo "handoff: parasitics"
	@mkdir -p $(HANDOFF)/logs
	@HANDOFF_FINAL=$(HANDOFF_FINAL) HANDOFF_SPEF=$@.new \
	  openroad -threads $(HANDOFF_THREADS) -no_init -no_splash -exit flow/handoff_extract.tcl \
	  > $(HANDOFF)/logs/extract.log 2>&1 || { tail -20 $(HANDOFF)/logs/extract.log; exit 1; }
	@grep -E '^handoff: ' $(HANDOFF)/logs/extract.log
	@grep -q '^handoff: wrote' $(HANDOFF)/logs/extract.log && test -s $@.new || { echo "handoff: no parasitics written"; exit 1; }
	@mv $@.new $@

# Typical corner, with the views that are the same at every corner
$(HANDOFF)/$(TOP)_tt.lib $(HANDOFF_SHARED) &: $(HANDOFF_FINAL)/6_final.odb $(HANDOFF)/$(TOP).spef $(HANDOFF)/handoff.sig
	@echo "handoff: typical corner, abstract, netlist and constraints"
	$(call layout,$(HANDOFF_SCRIPT),$(HANDOFF)/logs/tt.log,HANDOFF_CORNER=tt HANDOFF_SHARED=1 HANDOFF_FINAL=$(HANDOFF_FINAL) \
	  HANDOFF_OUT=$(HANDOFF) HANDOFF_CONSTRAINTS=$(HANDOFF_CONSTRAINTS))
	@grep -E '^handoff: ' $(HANDOFF)/logs/tt.log

# Slow and fast corners, each in a session of its own
$(HANDOFF)/$(TOP)_%.lib: $(HANDOFF_FINAL)/6_final.odb $(HANDOFF)/$(TOP).spef $(HANDOFF)/handoff.sig
	@echo "handoff: $* corner"
	$(call layout,$(HANDOFF_SCRIPT),$(HANDOFF)/logs/$*.log,HANDOFF_CORNER=$* HANDOFF_FINAL=$(HANDOFF_FINAL) \
	  HANDOFF_OUT=$(HANDOFF) HANDOFF_CONSTRAINTS=$(HANDOFF_CONSTRAINTS))
	@grep -E '^handoff: ' $(HANDOFF)/logs/$*.log

# The GDS as the back end merged it
$(HANDOFF)/$(TOP).gds: $(HANDOFF_FINAL)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# Views against the final layout, each mode timed flat on them, and each
# Liberty read back
# The resets assert asynchronously and the constraints cut their hold checks,
# so their models carry setup checks only. The two low address bits are not
# connected, since every register is a whole word.
$(HANDOFF)/check.sig: FORCE
	$(call sign,scripts/check_handoff.py flow/handoff_check.tcl flow/settings.tcl,)

$(HANDOFF)/check.txt: $(HANDOFF_VIEWS) $(HANDOFF_FINAL)/6_final.def $(HANDOFF)/check.sig
	@echo "handoff: checks of the views"
	@rm -f $@
	@for mode in $(HANDOFF_MODES); do \
	  HANDOFF_OUT=$(HANDOFF) HANDOFF_TOP=$(TOP) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_MODE=$$mode \
	    openroad -threads $(HANDOFF_THREADS) -no_init -no_splash -exit flow/handoff_check.tcl \
	    > $(HANDOFF)/logs/readback_$$mode.log 2>&1 || { tail -20 $(HANDOFF)/logs/readback_$$mode.log; exit 1; }; \
	done
	@$(PYTHON_EXE) scripts/check_handoff.py $(HANDOFF_CHECK_ARGUMENTS) > $@.new || { cat $@.new; exit 1; }
	@grep -E '^(FAIL|figure|check)' $@.new
	@mv $@.new $@

# Views against the whole sign-off run of the same layout
# The sign-off run comes after the views, so this check has a target of its own
# for the end of the sign-off recipe. A missing run or figure fails it.
HANDOFF_SIGNOFF ?= build/signoff/$(TOP)
HANDOFF_CHECK_ARGUMENTS = --def $(HANDOFF_FINAL)/6_final.def --views $(HANDOFF) --top $(TOP) \
  --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) \
  --readback $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/logs/readback_$(mode).log) \
  --setup-only rst_n apb_rst_n --unused 'apb_addr[0]' 'apb_addr[1]'

$(HANDOFF)/check_signoff.txt: $(HANDOFF)/check.txt FORCE
	@echo "handoff: views against the sign-off run in $(HANDOFF_SIGNOFF)"
	@$(PYTHON_EXE) scripts/check_handoff.py $(HANDOFF_CHECK_ARGUMENTS) --signoff $(HANDOFF_SIGNOFF) > $@.new \
	  || { grep -E '^(FAIL|check)' $@.new; exit 1; }
	@grep -E '^(FAIL|check)|^PASS signoff' $@.new
	@mv $@.new $@

.PHONY: handoff handoff-check-signoff

handoff: $(HANDOFF_VIEWS) $(HANDOFF)/check.txt
handoff-check-signoff: $(HANDOFF)/check_signoff.txt
