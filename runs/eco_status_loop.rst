Release 1.2: the status loop by ECO
===================================

Cause
-----

Release 1.1 synchronized CORE_STATUS's BUSY and READY one bit at a time, so a
read while a job started or ended could return both set or both clear for one
``apb_clk`` cycle (interface, section Requests that meet). The loop bench
shows it: on release 1.1's RTL, with the random synchronizer model on, every
run read pairs that the core never held::

    CORE_STATUS BUSY 1 READY 1: core_status held no such pair in the last 32 apb_clk cycles

Release 1.2 crosses the pair through a request and acknowledge loop
(specification, section Status loop), as an ECO on release 1.1's routed
layout. Release 1.1's sources, constraints and scripts did not change; the
loop and its bench are ``eco/status_loop.patch``, the shift constraints'
addition ``eco/constraints.patch``, and the layout change ``eco/status_loop.tcl``
and ``eco/finish.tcl`` (Eldfell-CE layout flow, section ECO of release 1.2).

The loop, three tries
---------------------

The loop bench's in-flight check (design review, DR-18) decided the design.
Each try was synthesized, built as an ECO and run through the bench:

==================================  ==========================================================
Try                                 Bench
==================================  ==========================================================
both sides cleared by either        ``core_reset`` and ``apb_reset`` fail: a short core reset
reset, first pair discarded         clears the held pair while an answer is in flight
held pair kept through a clear      ``core_reset`` fails: the core's cleared acknowledge looks
                                    like an answer to the APB side, which has not yet seen the
                                    reset, and the loop runs with two answers in flight, one
                                    round a cycle, until the next reset
core reset pauses the core side,    every run passes, 240 seeds and periods of 0.7, 0.889 and
APB reset clears its acknowledge,   1.2 ns; oldest pair read 7.71 ``apb_clk`` cycles with the
APB side settles three cycles       model on, 5.72 with it off
==================================  ==========================================================

The third try is release 1.2. It departs from the plan's "either reset clears
both sides": a core reset clears the APB side and only pauses the core side,
because the core learns of its reset two ``clk`` cycles after the pin and the
APB side two or three ``apb_clk`` cycles after it, and anything that the core
clears in between reaches the APB side as an answer.

The ECO
-------

The stage renames BUSY and READY's synchronizer flops in place to the
acknowledge synchronizer and the read pair, adds 9 flops and 31 gates under
the synthesized copy's register names, sweeps 3 inverters and 9 hold buffers
that fed only the old inputs, places 288 spare cells in 24 clusters, and
repairs the new ends. Figures from the ECO stage of the ``make signoff`` run
below:

========================================  ===============
Change                                    Count
========================================  ===============
loop cells added (9 flops, 31 gates)      40
flops renamed in place                    4
start cells removed                       12
spare cells (24 clusters of 12)           288
hold buffers of the repair                74
nets routed again (stage)                 162
chain 3 length                            2,647 to 2,656
========================================  ===============

Spare cells
-----------

The 288 spare cells stand in 24 clusters on a 6 by 4 grid (42 um pitch), each
of two NAND2, two NOR2, one AOI22, one OAI22, two INV, one BUF, one XOR2 and
one scan flop, every input on the cluster's own TIELO (flow document, section
Spare cells). Their clock pins tied low leave 24 unclocked register pins, which
sign-off's check of the constraints refuses (``signoff/pending``). A trial that
clocked them from the nearest core clock leaf took setup after routing from
20.8 to 17.7 ps, and the repair then left a hold buffer with no free site, so
the clocks stay tied.

What failed on the way
----------------------

- The first ECO took ``rst`` for the loop's clear from the root of its buffer
  tree. The new branch slowed the tree, six core ends fell to 8.7 ps of setup,
  and the repair downsized two tree inverters. The stage now takes the copy of
  a net with a pin nearest the new gate.
- The first chain insertion put the core flops behind the first stage of a
  reset synchronizer, and the chain file missed the two APB flops, so chain 3
  failed the scan shift (60 of 128 bits wrong). Links next to synchronizers are
  now skipped, and the chain file follows the renamed flops.
- The first sign-off timing of the ECO read 4.5 ps of hold at the new chain
  link into the core, under release 1.1's 4.9 ps. The new and changed ends are
  now repaired with 2 ps more hold uncertainty.
- The locked testbench's ``banks`` run fails on the patched RTL: it reads
  CORE_STATUS as 0 as soon as a release ends after the core clock restarts,
  and the pair still holds READY from the first core cycle after the restart
  (read ``0x00000002``). The release 1.2 specification allows a pair up to 8
  ``apb_clk`` cycles old, so the locked item misstates it. The run, and
  coverage and mutants, which need every run to pass, stand open in
  ``signoff/pending``; ``signoff/eldfell_ce_eco_stand_in.toml`` measures
  coverage and mutants without that run.
- Sign-off compiles the design's own ``sync_2ff`` for extra benches and reads
  the RTL through Yosys for mutants, where the loop bench's bound checkers do
  not attach, so the loop bench runs as ``make eco-loop-bench`` only.

The run
-------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of 93777a2 with
an empty build folder, the checkout brought to 3f33ac5 before the ECO stage
and the sign-off runs began (documents, the pending list and the sign-off
configurations only), rebuilt release 1.1's layout, applied the ECO, and ran
both sign-offs side by side with three jobs each and the own checks on both
layouts. Release 1.1's layout came out as before: its DEF and netlist equal
those of the 918449f build, which an earlier rebuild from da36c6a had shown
byte for byte.

When this record was written, every check of both runs had ended but the
timing audit (sdc, clocks, constrained, exceptions):

==============================  ===========================  ===========================
Check                           release 1.1's layout         release 1.2's layout
==============================  ===========================  ===========================
lock, design, size, placement   pass                         pass
structure, crossings            7 of 7, 7 of 7               7 of 7, 10 of 10
frozen                          n/a                          6 of 6
equiv, rtl                      6 of 6, 7 of 7               6 of 6, 7 of 7
slack, corners, electrical      36, 11, 13 of as many        36, 11, 13 of as many
grid, ir, power, routing        pass                         pass
drc, lvs, macros, parasitics    pass                         pass
bench                           16 of 16                     15 of 16, ``banks`` open
coverage, mutants               pass                         open (need every run)
gatesim                         24 of 24                     22 of 24, ``banks`` open
timing audit                    running                      running
==============================  ===========================  ===========================

The ECO's frozen check kept ports, placement, pins, pin order and outline,
with 406 cells added, 16 removed (the 16 names of its ``except`` list), none
resized or moved, and 202 nets routed again. Its ``rtl`` check compared the
ECO's netlist with the patched RTL and its ``equiv`` check with the synthesized
copy; the equivalence checker proved the ECO's netlist equal to the patched RTL
with scan held off (``make eco-equivalence``). The stand-in run gave coverage 7
of 7 and mutants 2 of 2 on the patched RTL without the ``banks`` run, with
survivors 1, 2 and 12 of the whole set and 95 and 102 of the control set, none
in the loop's lines. The loop bench passed its 8 runs on release 1.2, and its 4
runs with the model failed on release 1.1 as they must.

Release 1.1 against release 1.2, each from this run:

==========================================  ==================  ==================
Figure                                      release 1.1         release 1.2
==========================================  ==================  ==================
standard cells (final netlist)              118,298             118,688
cell footprints, taps included              26,168.1 um2        26,213.7 um2
hold buffers                                6,190               6,255
  pass-through inputs                       651                 651
  scan links                                1,221               1,250
  between registers                         3,511               3,547
  other                                     807                 807
flops (clock-gating census)                 20,150              20,183
clock gating                                99.17%              99.01%
SLVT share                                  6.04%               6.02%
flow setup / hold (extracted)               +20.8 / +8.4 ps     +20.8 / +8.4 ps
sign-off setup / hold                       +22.8 / +4.9 ps    +22.8 / +4.9 ps
power, full load (TT, routed, bench)        30.457 mW           30.472 mW
partial / idle ratio                        0.517 / 0.093       0.517 / 0.094
static drop, VDD / VSS                      1.43% / 1.82%               1.43% / 1.82%
scan chains                                 8 x 2,647           7 x 2,647, 2,656
==========================================  ==================  ==================

Sign-off hold on the ECO's layout stands at release 1.1's, on the same end
(``pt_in_data[106]`` to its first-stage flop at FF); the new ends lie above
it. Both runs' slack checks passed; the sign-off figures in the table come from
release 1.1's record and, for the ECO, from a run of the slack check alone on
the layout built at 6b629ed, which is byte for byte the one of this run.

What went unchecked
-------------------

- The loop bench's runs with the random synchronizer model run outside
  sign-off, and the locked ``banks`` run, coverage and mutants of the ECO stand
  open (see above).
- Release bars were not run on either configuration for this release, and the
  timing audit had not ended when it landed, so neither run is recorded in
  ``runs/signoff.csv``.
- No mutant of the drawn set lies in the loop's new lines, so none of them was
  tried against the loop bench.
- The hand-off views of the ECO's layout were built and checked against its
  final layout (0 failed), but not yet against its sign-off run, which the run
  makes after both sign-offs end, and not timed inside a top.

Footprint areas are from ``scripts/layout_picture.py`` on each final DEF, which
sums the cells' LEF sizes; sign-off's figure for release 1.1 is 18,183 um2.
