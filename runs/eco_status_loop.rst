Release 1.2: the status loop by ECO
===================================

Cause
-----

Release 1.1 synchronized CORE_STATUS's four bits one at a time, so a read
while a job started or ended could return BUSY and READY both set or both
clear for one ``apb_clk`` cycle (interface, section Requests that meet). The
loop bench shows it: on release 1.1's RTL, with the random synchronizer model
on, every run reads words that the core never held::

    coherence: ... core_status never held that word

Release 1.2 sends the whole CORE_STATUS word across as one (specification,
section Status loop), as an ECO on release 1.1's routed layout. Release 1.1's
sources, constraints and scripts did not change; the RTL change is
``eco/status_loop.patch``, the loop's bench ``eco/status_loop_bench.patch``,
the shift constraints' change ``eco/constraints.patch``, and the layout change
``eco/spare_leaves.tcl``, ``eco/status_loop.tcl`` and ``eco/finish.tcl``
(Eldfell-CE layout flow, section ECO of release 1.2).

The first loop and why it failed
--------------------------------

The first loop of this release was started by the APB side and carried BUSY
and READY alone, up to 8 ``apb_clk`` cycles old, while BANK0_SEEN and
BANK1_SEEN stayed per-bit levels that also ended a bank's release. The locked
testbench's ``banks`` run failed on it::

    CORE_STATUS after the release with the clock stopped: read of 0x084 gave 0x00000002, expected 0x00000000

Bank 1 is released with the core clock stopped, so its six cycles run out
first. After the restart the core's BANK1_SEEN falls, READY falls one ``clk``
later, and the per-bit level ends the release two ``apb_clk`` edges after the
core's change, before any pair sent after READY falls can arrive (design
review, DR-23). A fresher pair cannot cure that, so the revised loop makes
the whole word coherent and ends a release on the word that the APB side has
loaded. Its spare flops also had tied clocks, which the check of the
constraints refused (DR-26).

The revised loop
----------------

The core forms the word with BANKb_SEEN one cycle late, as READY is, so every
bit changes in the same cycle. It sends the word whenever it differs from the
last one sent, with one send in flight at a time: a held word, a toggle into
``apb_clk`` and the APB side's taken level back. The APB side loads the held
word when the synchronized toggle changes. Either reset clears the APB side's
word, and when the clear ends the APB side inverts a refresh, which the core
answers with its current word. No answer is discarded (DR-25).

The loop's bench (Eldfell-CE verification, section Status loop of release
1.2) passed its ten runs on the patched RTL with and without the model, 40
further seeded runs as well, and its five runs with the model failed on
release 1.1. The locked testbench passed all 12 runs on the patched RTL in the
simulator before the ECO was built. Each of the eight planted loop faults
failed the loop bench: the ``in-flight`` check caught a send before the taken
level matched and a held word that changed in flight, ``reset word`` a missing
refresh and a missing clear at either reset, ``DR-23`` a release on the
per-bit level, ``reset read`` a read without ``apb_slverr`` in a core reset, and
``deadlock`` a release that never ends.

The ECO
-------

The stage renames CORE_STATUS's eight synchronizer flops in place to the APB
side's registers, adds 14 flops and 51 gates under the synthesized copy's
register names, moves the two release loads of BANK0_SEEN and BANK1_SEEN to
the loaded word, sweeps 8 inverters and 18 hold buffers that fed only the old
inputs, places 288 spare cells in 24 clusters with their flops on clock
leaves, and repairs the new and changed ends. Figures from the ECO stage at
4511dde, the same as the release run's (see The run):

========================================  ===============
Change                                    Count
========================================  ===============
loop cells added (14 flops, 51 gates)     65
flops renamed in place                    8
start cells removed                       26
spare cells (24 clusters of 12)           288
hold buffers of the repair                69
nets routed again (stage)                 221
chain 3 length                            2,647 to 2,661
========================================  ===============

Sign-off's frozen check on that layout (``signoff run --only`` of
crossings, frozen, goals, slack and the other logic and timing checks, in
``build/signoff/only_logic_timing``) counted 430 cells added, 34 removed (the
34 names of its ``except`` list), none resized or moved, and 281 nets routed
again, within the goals of 480, 40, 0, 0 and 300.

Spare cells
-----------

The 288 spare cells stand in 24 clusters on a 6 by 4 grid (42 um pitch), each
of two NAND2, two NOR2, one AOI22, one OAI22, two INV, one BUF, one XOR2 and
one scan flop, every input but the flop's clock on the cluster's own TIELO
(flow document, section Spare cells). ``eco/spare_leaves.tcl`` hung each
spare flop from the nearest leaf of its domain with room and slack, read on
release 1.1's parasitics. Two clusters beside the APB registers took
``apb_clk`` leaves (12.3 and 17.5 um away), the others ``clk`` leaves, 22 of
the 24 within 31 um and the farthest 34.6 and 38.4 um. The first try took
ungated leaves only, which drive few flops, and left half the clusters 60 to
180 um from their leaf. With gated leaves a floor of 40 ps of setup still left
one cluster 90.8 um from its leaf; the floor of 28 ps, above release 1.1's
22.8 ps with room for a leaf's extra delay, brought every cluster within
38.4 um, the tightest leaf at 28.2 ps. ``make eco-unclocked`` reads 0 unclocked
register clock pins in both modes on the ECO's layout, against 24 in each on
the first loop's layout.

Timing and power against release 1.1
------------------------------------

==========================================  ==================  ==================
Figure                                      release 1.1         release 1.2
==========================================  ==================  ==================
standard cells (final netlist)              118,298             118,694
hold buffers                                6,190               6,241
  pass-through inputs                       651                 651
  scan links                                1,221               1,237
  between registers                         3,511               3,546
  other                                     807                 807
flops (clock-gating census)                 20,150              20,188
clock gating                                99.17%              99.09%
SLVT share                                  6.04%               6.02%
flow setup / hold (extracted)               +20.8 / +8.4 ps     +20.8 / +8.4 ps
sign-off setup / hold                       +22.8 / +4.9 ps     +22.8 / +4.9 ps
scan chains                                 8 x 2,647           7 x 2,647, 2,661
power, full load (TT, routed, bench)        30.457 mW           30.506 mW
partial / idle ratio                        0.517 / 0.093       0.517 / 0.094
==========================================  ==================  ==================

Sign-off setup on the ECO's layout is 22.816 ps and hold 4.922 ps (release
1.1: 22.793 and 4.899), from the ``--only`` run below. Power comes from the
own checks' routed power runs in the release run. The ECO adds 0.049 mW at
full load; its share among the loop, the spare flops' clock pins and the
hold buffers was not broken down. Sign-off hold stays on
release 1.1's end, ``pt_in_data[106]`` at FF, and the new ends lie above it.
The spare flops count as gated flops where their leaf is behind a gate, which
is why the gating share moves little.

Sign-off checks before the release run
--------------------------------------

Three ``signoff run --only`` runs of ``signoff/eldfell_ce_eco.toml``, each with
its own ``--out``, judged the ECO's layout as built at 4511dde (byte for byte
the release run's, see The run) with every check but the timing audit (sdc,
clocks, constrained, exceptions), which only a whole run makes:

==========================  =====================================================
``--out`` folder            checks and items passed
==========================  =====================================================
``only_logic_timing``       size 2/2, placement 4/4, structure 7/7, crossings
                            10/10, grid 7/7, frozen 6/6, equiv 6/6, electrical
                            13/13, parasitics 3/3, slack 36/36, corners 11/11
``only_function``           lock 3/3, design 14/14, bench 16/16, coverage 7/7,
                            frozen 6/6, gatesim 24/24, mutants 2/2, faults 8/8
``only_layout``             macros 7/7, lvs 7/7, routing 6/6, power 4/4, ir 2/2,
                            rtl 7/7, drc 3/3
==========================  =====================================================

Each run's goals check lacked one figure that another run measures
(``bench_chunk_cycles`` in the first, ``die_area_um2`` in the second), and
passed the other six items; over the two runs all seven goals lie within their
bounds. The faults run planted the first eight loop faults; the ninth,
``refresh_seen_stuck``, was added after it for mutant 94 and caught by the loop
bench in a run of its own. Lines from the reports::

    PASS  crossings    10 of 10 items passed, 232 s
    PASS  frozen       6 of 6 items passed, 343 s
    PASS  slack        36 of 36 items passed, 936 s
    figures: synth_cells=1.0413e+05 die_area_um2=45628 core_area_um2=43765 cell_area_um2=18232 period_ns=0.889 setup_slack_ns=0.022816 hold_slack_ns=0.004922
    PASS  mutants      2 of 2 items passed, 1166 s
    PASS  faults       8 of 8 items passed, 234 s
    PASS  ir           2 of 2 items passed, 2480 s
    PASS  drc          3 of 3 items passed, 4007 s
            note: the deck ran on 98 of the die's 486 windows; --seed draws others

Coverage reached 100% of lines and branches, mutants 93.3% of the whole set
and 85.0% of the control set (survivors 1, 2, 94, 96 and 103), the static
drop 1.82% (12.7 mV) on the worse rail, and sign-off's power 70.789 mW with
the SRAMs (41.745 mW of it the SRAMs' figure).

The run
-------

The release run was one ``make signoff SIGNOFF_FLAGS=--release
ECO_SIGNOFF_FLAGS=--record`` from a clean checkout of abf0122 with an empty
build folder, left alone until it ended. It rebuilt release 1.1's layout
(byte for byte the DEF of the development build), applied the ECO (its DEF
and netlist byte for byte those of the 4511dde build), and ran both sign-offs
side by side with three jobs each, with the own checks on both layouts.
Release 1.1's layout ran with ``--release`` against release 1.1's record in
``runs/signoff.csv``, which its byte-identical layout wrote in release 1.1,
and the ECO's with ``--record``, since ``signoff`` refuses to record in a
release-bar run. A first release run from bf48a5c had stopped before its
sign-offs, at the check of the ECO's hand-off views (see What failed on the
way).

==============================  ==========  ==========  ===========================
Sign-off                        start       end         timing audit
==============================  ==========  ==========  ===========================
ECO, ``--record``               04:11:45    06:36:32    04:43 to 06:33, 110 of 145
                                                        minutes
release 1.1, ``--release``      04:11:45    06:47:48    04:53 to 06:47, 114 of 156
                                                        minutes
==============================  ==========  ==========  ===========================

Times are UTC on 2026-12-22, the build before them took 41 minutes (03:30
to 04:11). The ECO's run ended::

    PASS  frozen       6 of 6 items passed, 861 s
    PASS  slack        36 of 36 items passed, 1904 s
    PASS  crossings    10 of 10 items passed, 2320 s
    PASS  bench        16 of 16 items passed, 2380 s
    PASS  gatesim      24 of 24 items passed, 5381 s
    PASS  mutants      2 of 2 items passed, 7340 s
    PASS  exceptions   3 of 3 items passed, 8461 s
    PASS  constrained  19 of 19 items passed, 8462 s
    PASS  sdc          23 of 23 items passed, 8463 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       9 of 9 items passed, 222 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_chunk_cycles=4509 synth_cells=1.0413e+05 die_area_um2=45628 core_area_um2=43765 cell_area_um2=18232 wire_length_um=9.5203e+05 power_mw=70.789 period_ns=0.889 setup_slack_ns=0.022816 hold_slack_ns=0.004922 timed_endpoints=88694 exceptions=12 excepted_endpoints=1753 max_delays_ns=0.889
    SIGNOFF PASS eldfell_ce_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

Its 14 figures are in ``runs/signoff.csv``. The exceptions check noted the
shift hold cut of the loop as partly inside one clock; its proof is in the
record Excepted endpoints of release 1.1, section The shift hold cuts of
release 1.2. Every own check of ``make signoff`` passed on both layouts: scan
shift 8 of 8, the reset check, SLVT share (6.04% and 6.02%), clock gating
(99.17% and 99.09%), the hold-buffer census, the routed power ratios, the
equivalence checker on both final netlists, no unclocked register pin on the
ECO's layout, and the loop bench (ten runs pass on the patched RTL, the five
runs with the model fail on release 1.1).

Release 1.1's run ended::

    PASS  sdc          23 of 23 items passed, 9361 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS eldfell_ce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check compared its figures with release 1.1's rows in
``runs/signoff.csv``, which the same layout wrote in release 1.1, so release
1.1's release bars pass on this build. ``make signoff`` then checked the
hand-off views of each layout against its sign-off run (0 failed for each)
and ended at 06:48:42, 3 hours 18 minutes after it began. The two sign-offs
side by side took 145 and 156 minutes, of which the timing audit, which runs
the functional and the shift mode one after the other on one thread, took
110 and 114.

Release bars of both configurations
-----------------------------------

The ECO's release bars need its record rows, which the release run wrote
into ``runs/signoff.csv``, so they followed in a run of their own. Since then
the specification's lock also holds the four-lane derivative's limits, and a
checkout without an equal copy fails sign-off's lock check, so abf0122 itself
can no longer pass. Commit e306a1f adds that copy and changes nothing else
that the build or sign-off reads. ``git diff --stat abf0122 e306a1f``::

    README.md                       |  68 ++++++++++---------
    doc/flow.rst                    |  14 ++--
    doc/release_notes.rst           |  97 ++++++++++++++-------------
    doc/verification.rst            |  62 ++++++++---------
    runs/eco_status_loop.rst        | 144 +++++++++++++++++++++++++++++++++++++---
    runs/exceptions.rst             |  23 +++++++
    runs/runs.rst                   |   3 +-
    runs/signoff.csv                |  14 ++++
    signoff/eldfell_ce4.limits.toml | 113 +++++++++++++++++++++++++++++++
    tools/README.rst                |   4 ++
    10 files changed, 415 insertions(+), 127 deletions(-)

Nothing under ``rtl/``, ``tb/``, ``tests/``, ``constraints/``, ``eco/``,
``flow/``, ``scripts/`` or ``signoff/`` (the new limits aside), the Makefile or
its includes differs. ``runs/signoff.csv`` gained the ECO's record rows.

The run was one ``make signoff SIGNOFF_FLAGS=--release
ECO_SIGNOFF_FLAGS=--release`` from a clean checkout of e306a1f with an empty
build folder, started at 15:32:52 on 2026-12-22 and left alone until it
ended at 18:41:02 (exit 0). The build took 30 minutes on this machine, and
both sign-offs ran side by side with three jobs each:

==============================  ==========  ==========  ===========================
Sign-off                        start       end         timing audit
==============================  ==========  ==========  ===========================
ECO, ``--release``              16:02:51    18:36:30    16:39 to 18:30, 112 of 154
                                                        minutes
release 1.1, ``--release``      16:02:51    18:40:18    16:49 to 18:40, 111 of 157
                                                        minutes
==============================  ==========  ==========  ===========================

The ECO's run ended::

    PASS  exceptions   3 of 3 items passed, 8878 s
    PASS  constrained  19 of 19 items passed, 8880 s
    PASS  clocks       16 of 16 items passed, 8880 s
    PASS  sdc          23 of 23 items passed, 8882 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       9 of 9 items passed, 336 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_chunk_cycles=4509 synth_cells=1.0413e+05 die_area_um2=45628 core_area_um2=43765 cell_area_um2=18232 wire_length_um=9.5203e+05 power_mw=70.789 period_ns=0.889 setup_slack_ns=0.022816 hold_slack_ns=0.004922 timed_endpoints=88694 exceptions=12 excepted_endpoints=1753 max_delays_ns=0.889
    SIGNOFF PASS eldfell_ce_eco: 31 passed; not applicable: antenna, rebuilt, levels

and release 1.1's::

    PASS  exceptions   3 of 3 items passed, 9443 s
    PASS  constrained  19 of 19 items passed, 9444 s
    PASS  sdc          23 of 23 items passed, 9446 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_chunk_cycles=4509 synth_cells=1.0381e+05 die_area_um2=45628 core_area_um2=43765 cell_area_um2=18183 wire_length_um=9.5085e+05 power_mw=70.744 period_ns=0.889 setup_slack_ns=0.022793 hold_slack_ns=0.004899 timed_endpoints=88638 exceptions=11 excepted_endpoints=1744 max_delays_ns=0.889
    SIGNOFF PASS eldfell_ce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO's figures equal those of its recorded run digit for digit, and its
record check compared all 16 with the rows that run wrote. Both
configurations therefore pass their release bars from one clean checkout.

The machine of the abf0122 release run had been replaced, and its build was
not kept. To show that this run built what that one did, abf0122 was checked
out clean again and built to GDS on this machine (``make backend eco-gds``,
build only) and compared with the release run's build (sha256, first 16
digits):

=============================  ================  ================  ==============
File                           abf0122           e306a1f           Result
=============================  ================  ================  ==============
release 1.1 ``6_final.def``    0f841f261e3659aa  0f841f261e3659aa  equal
release 1.1 ``6_final.v``      7e78f83c023684e2  7e78f83c023684e2  equal
release 1.1 ``6_final.gds``    4635d442d3373720  272819651148420f  geometry equal
ECO ``6_final.def``            d094de91cd4e5626  d094de91cd4e5626  equal
ECO ``6_final.v``              e5a2f4490b141837  e5a2f4490b141837  equal
ECO ``6_final.gds``            3ba82c7d3bdb9ee6  7c144a04dd721102  geometry equal
=============================  ================  ================  ==============

A GDS stream carries its write time, so the GDS files differ in bytes.
``scripts/gds_compare.py`` compares them cell by cell, shapes, instances and
layers, and found both pairs equal (it fails on a copy with one shape moved
by one unit). The figures of the abf0122 release run quoted above (setup
+22.816 ps, hold +4.922 ps, 118,694 cells and the rest) are those of this
run. Every own check of ``make signoff`` passed on both layouts: scan shift 8
of 8 on each, the reset check, SLVT share (6.04% and 6.02%), clock gating
(99.17% and 99.09%), the hold-buffer census, the routed power ratios (partial
0.517, idle 0.094 and 0.093), the equivalence checker on both final
netlists, no unclocked register pin on the ECO's layout, the loop bench (ten
runs pass on the patched RTL, the five runs with the model fail on release
1.1), and the hand-off views of each layout against its sign-off run (0
failed each).

What failed on the way
----------------------

- The first loop failed the locked ``banks`` run (above).
- The first release run, from bf48a5c, stopped at the check of the ECO's
  hand-off views before any sign-off began. Release 1.1's hand-off script
  writes each mode's constraints from ``constraints/``, so the ECO's shift
  constraints named release 1.1's removed CORE_STATUS synchronizers (one fault
  on reading them back) and lacked the loop's hold cuts (flat shift hold
  -70.4 ps). The ECO's views now come from a copy of the script patched by
  ``eco/handoff.patch``, which reads the ECO's constraints (0 failed, shift
  hold +13.7 ps), and the release run started again from abf0122.
- The first build of the revised ECO stage read the spare cluster list into
  the variable that held the chain file's header, so the chain file of the
  ECO started with the cluster list's header, and the scan shift refused it.
- The first mapping renamed BANKb_SEEN's two ``core_status`` flops to
  ``commit_seen_late`` and put new ``core_status`` flops beside them, which the
  frozen check would read as two moved start cells. The flops now keep their
  names and places and take D from new ``commit_seen_late`` flops.
- Spare leaves: see Spare cells.

What went unchecked
-------------------

- The loop bench's in-flight and reset-word checks rest on the bound
  checkers' record of sends. The cleared word 0 is accepted for a few cycles
  after each clear, and the release's duration is not held to its bound.
- No mutant of the drawn set is known to lie in the loop's lines; the planted
  faults stand in for the loop.
- The ECO's release bars were not run in the release run itself. They
  passed in the later run from e306a1f (section Release bars of both
  configurations).
- No test of the hand-off views inside a top.
