Hand-off views against sign-off
===============================

The hand-off check compares the abstract, the netlist and the three timing
models of Eldfell-CE with the final DEF, and reads them back in OpenROAD. It
now also compares them with the figures of a whole sign-off run of the same
layout, where both state the same thing. This record first gives the run on
the present layout, then the run on the closing layout of release 1.1, then
the first runs on the views of the layout of commit 47666c2 against its last
whole sign-off run, which found the fault of the read-back in shift and saw
the check fail on planted faults.

Present layout
--------------

The views' parasitics are extracted as sign-off's timing extracts the layout:
``flow/handoff_extract.tcl`` reads the final DEF in OpenROAD with the kit's
LEFs, gives each via the cut resistance of the platform's RC settings, and
extracts with the platform's rules. ``make signoff SIGNOFF_FLAGS=--record`` at
commit 777b48b (2026-12-24, 15:39 to 17:53 UTC) wrote the views of the
three-lane layout, ran the whole sign-off (SIGNOFF PASS, ``build/signoff/eldfell_ce``)
and then compared the views with it. The hand-off SPEF and sign-off's
``parasitics/TT.spef`` were compared with ``cmp`` after their first four lines
(title, design, date, vendor): equal. Both carry 153.4 pF of wire capacitance.
Every item passed; the slack and latency lines were::

   PASS signoff: build/signoff/eldfell_ce is a run of eldfell_ce, verdict PASS
   PASS signoff: func tt worst setup 166.5 ps against 167.6, hold 10.9 ps against 10.9, within 5 ps
   PASS signoff: func tt clk latency at 21197 registers 177.6 187.3 208.2 ps, sign-off 21197 at 177.6 187.3 208.2, within 10 ps
   PASS signoff: shift tt worst setup 1306.1 ps against 1306.1, hold 10.9 ps against 10.9, within 5 ps
   PASS signoff: lib tt clk rise insertion 155.7 to 200.2 ps, sign-off 20838 registers 177.6 to 202.9 ps, mean 187.0
   check: 0 failed

The other items (die and model areas, ports, APB clock latency in both modes,
the lockup latches' falling edge, and insertion at the slow and fast corners)
passed as well. The remaining 1.1 ps in functional setup was not traced; the
read-back times the views' netlist with the views' constraints, where sign-off
times the layout with the committed ones.

Closing layout
--------------

``make handoff-check-signoff`` compared the views of the closing layout (built
by ``make signoff`` from a clean checkout of commit fc4277e) with the closing
whole sign-off run of that layout (SIGNOFF PASS). The read-back now reads the
clock gates' libraries without the condition ``(ENA) + (!ENA * SE)``, so in
shift the timer clocks all 20,827 ``clk`` registers, and every item passed::

   PASS signoff: build/signoff/eldfell_ce is a run of eldfell_ce, verdict PASS
   PASS signoff: die 260.388 x 175.230 um, lef 260.388 x 175.230 um
   PASS signoff: 1389 signal ports against 1389 signal pins in the lef, 0 differ []
   PASS signoff: func tt worst setup 159.3 ps against 162.0, hold 11.8 ps against 11.5, within 5 ps
   PASS signoff: func tt clk latency at 20827 registers 220.9 232.3 247.2 ps, sign-off 20827 at 228.2 235.5 250.2, within 10 ps
   PASS signoff: shift tt worst setup 1318.3 ps against 1322.7, hold 11.8 ps against 11.5, within 5 ps
   PASS signoff: lib ss clk insertion 250.0 to 338.4 ps, sign-off registers 308.4 to 343.6 ps, mean 319.2
   PASS signoff: lib ff clk insertion 152.6 to 201.0 ps, sign-off registers 182.1 to 202.6 ps, mean 189.8
   check: 0 failed

The other eight items (die area, APB clock latency in both modes, insertion of
both clocks at the other corners) passed as well. The check of the views
against the final DEF, which ``make handoff`` runs, passed with 0 failed.

Layout of commit 47666c2
------------------------

The views of the layout of commit 47666c2 (``build/flow``, ``build/handoff``)
were compared with its last whole sign-off run (``build/signoff/eldfell_ce3``),
whose inputs carry the same hashes as ``build/flow/6_final.def`` and
``6_final.gds``.

What is compared
~~~~~~~~~~~~~~~~

The comparison runs when the check is given a sign-off folder
(``--signoff``). A missing ``report.json``, timing file or figure fails it.

====================================  ==========================================================  ==============
Item                                  Sign-off source                                             Tolerance
====================================  ==========================================================  ==============
die width and height                  ``die_width_um``, ``die_height_um`` in ``report.json``      0.0005 um
die area in each model                ``die_area_um2``                                            0.001 um2
signal ports, names and directions    ``port`` rows of ``timing/func/TT/sta.tsv``                 exact
worst setup and hold, each mode       ``setup_slack_MODE_TT_ns``, ``hold_slack_MODE_TT_ns``       5 ps
register latency, each mode, clock    ``sink`` rows of ``timing/MODE/TT/sta.tsv``                 10 ps
model insertion, each corner, clock   ``sink`` rows of ``timing/func/CORNER/sta.tsv``             see below
====================================  ==========================================================  ==============

The slacks and register latencies are compared at the typical corner only,
because the read-back times the views flat at that corner. A register's
latency is taken as sign-off takes it: halfway between the early and late
rising arrival at its clock pin, with the SRAMs and clock gates left out. The
read-back now prints the least, mean and largest latency of each clock in this
way, and the register counts must match.

On the layout of commit 47666c2 the views carried the router's own
extraction, and the slacks differed from sign-off's by 3.3 ps (setup) and
1.2 ps (hold), the latencies by 1.4 to 6.5 ps, at most 3% of a 210 ps latency.
The views now carry sign-off's extraction (section Present layout). The
tolerances (5 ps on slack, 10 ps on latency) stay far below what a rebuilt
tree or a changed repair would move.

A model states one insertion range for each clock (early end to late end, read
at 20 ps transition). Sign-off's mean register latency must fall inside it, its
earliest register no more than 10 ps before the early end, and the late end
must be within 8% of sign-off's latest register. The late end is a late,
derated arrival (5%) where sign-off's latency is the midpoint, and the early
end includes the SRAM branches, which are clocked 20 ps ahead of the
registers and are no registers to sign-off.

The abstract's pins are now also compared shape by shape with the DEF (layer
and rectangle of every signal pin), which the earlier checks of layers and
directions did not cover.

You run the comparison after the sign-off run with::

   make handoff-check-signoff

which reads ``build/signoff/$(TOP)`` (``HANDOFF_SIGNOFF`` overrides it) and
writes ``build/handoff/check_signoff.txt``.

Run on the final layout
~~~~~~~~~~~~~~~~~~~~~~~

The read-back sessions and the check were run outside the build folders, as
``handoff.mk`` runs them::

   HANDOFF_OUT=build/handoff HANDOFF_TOP=eldfell_ce HANDOFF_CORNERS="ss tt ff" HANDOFF_MODE=func \
     openroad -threads 1 -no_init -no_splash -exit flow/handoff_check.tcl > WORK/readback_func.log
   (the same with HANDOFF_MODE=shift)
   python3 scripts/check_handoff.py --def build/flow/6_final.def --views build/handoff --top eldfell_ce \
     --corners ss tt ff --modes func shift --readback WORK/readback_func.log WORK/readback_shift.log \
     --setup-only rst_n apb_rst_n --unused 'apb_addr[0]' 'apb_addr[1]' --signoff build/signoff/eldfell_ce3

Without ``--signoff`` every item passes (``check: 0 failed``), the new pin
shapes included. With it, 13 of the 16 sign-off items pass and the shift mode
fails::

   PASS signoff: die 260.388 x 175.230 um, lef 260.388 x 175.230 um
   PASS signoff: die area 45627.789 um2, lib areas ff 45627.789, ss 45627.789, tt 45627.789
   PASS signoff: 1389 signal ports against 1389 signal pins in the lef, 0 differ []
   PASS signoff: func tt worst setup 165.9 ps against 169.2, hold 8.4 ps against 9.6, within 5 ps
   PASS signoff: func tt clk latency at 20827 registers 197.1 206.7 220.8 ps, sign-off 20827 at 203.5 210.6 225.1, within 10 ps
   FAIL signoff: shift tt worst setup 4564.1 ps against 1336.2, hold 14.8 ps against 9.6, within 5 ps
   FAIL signoff: shift tt clk latency at 1172 registers 200.2 208.4 211.1 ps, sign-off 20827 at 203.5 210.6 225.1, within 10 ps
   PASS signoff: lib tt clk insertion 167.9 to 222.8 ps, sign-off registers 203.5 to 225.1 ps, mean 210.6
   check: 3 failed

=========  ==================  ==================  ===============  ===============
Corner     Model insertion     Model insertion     Sign-off clk     Sign-off
           clk (ps)            apb_clk (ps)        (ps)             apb_clk (ps)
=========  ==================  ==================  ===============  ===============
ss         222.8 to 304.4      293.1 to 356.9      275.6 to 306.5   303.0 to 342.4
tt         167.9 to 222.8      217.5 to 252.4      203.5 to 225.1   222.6 to 239.1
ff         135.7 to 179.9      172.4 to 196.0      162.0 to 181.2   175.5 to 186.0
=========  ==================  ==================  ===============  ===============

Cause of the shift mismatch
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the shift read-back the clocks reach only 1,172 of 20,827 ``clk``
registers and 24 of 355 ``apb_clk`` registers, and the APB ports are
unconstrained (``apb_rdata[0]`` shows as an output port of the unconstrained
group, and no path starts at ``apb_addr[2]``). Sign-off's worst shift setup path
is exactly that path, ``apb_addr[2]`` to ``apb_rdata[0]`` at 1,336 ps.

The clock gate's ``CLK`` to ``GCLK`` arc in the kit's sequential Liberty
carries ``when : "(ENA) + (!ENA * SE)"``, and sign-off reads copies of the
same files in which that line is empty. That is the one difference found
between the two sessions' libraries, and it is the likely cause: with
``scan_en`` held at 1 the read-back's clocks stop at the gates, while
sign-off's pass. The reference registers that the shift budgets count from sit
behind gates, so with no clock arriving there the port delays are dropped too.
A probe on ``u_apb_regs.g_bank[1].layer_mask[2]$_DFFE_PP_/CLK`` gave
``arrival -INF`` in the read-back and 230.8 ps in sign-off. Whether the timer
drops the arc because of the condition was not confirmed with a read-back on
edited files.

The functional mode is not affected (``scan_en`` is held at 0 there). The
timing models are written with ``scan_en`` free, and whether they lost arcs
through the gates was not checked. A top that times the shift mode with the
kit's files can be expected to see the same unclocked registers. The next step
is a read-back with the gate arc's condition removed, as sign-off reads it,
and a note to the SoC. It was not made here, so the three shift items stay as
listed misses.

Planted faults
~~~~~~~~~~~~~~

Each fault was made in a copy of the views (links to ``build/handoff`` with one
file changed), and the check was run with the read-back logs of the real views
and the same sign-off folder. The read-back sessions were not rerun on the
copies.

==========================================  ==========================================================================  ====
Fault                                       First failing line                                                          Exit
==========================================  ==========================================================================  ====
``pt_in_data[5]`` moved 1 um up in the LEF  ``FAIL lef: signal pin shapes where the DEF places them, 1 differ``          1
                                            ``pt_in_data[5] [('M6', 0.0, 8.104, 0.5, 8.136)] against [('M6', 0.0,``
                                            ``7.104, 0.5, 7.136)]``
``eldfell_ce_ff.lib`` missing               ``FAIL lib ff: .../eldfell_ce_ff.lib cannot be read ([Errno 2] ...)``        1
sign-off folder missing                     ``FAIL signoff: build/signoff/no_such_run/report.json cannot be read``       1
==========================================  ==========================================================================  ====

The missing model also fails the corner order of clock-to-output, the die
area of the models (``lib areas ss 45627.789, tt 45627.789``) and both FF
insertion items (``lib ff clk insertion nan to nan ps``), eight items in all.
The moved pin fails nothing else, because its count, layer and direction are
unchanged. Both runs also show the three shift items above.

Not checked
~~~~~~~~~~~

- The slow and fast corners are compared through the models' insertion only,
  since the read-back times the views at the typical corner.
- Sign-off's clock check timed out in that run, so ``clock_latency_ns`` and
  ``clock_skew_ns`` are not in its figures, and the latencies come from the
  timing runs' register rows instead.
- The GDS is compared with the DEF only, as before.
