Area and power recovery
=======================

Release 1.0 was signed off on the layout that ``make signoff`` built from a
clean checkout of commit fc4277e (record Whole sign-off runs). It carried
11,181 hold buffers, 9% of its 124,575 cells, and its clock network took
15.7% of the full-load standard-cell power. This record reads the causes on
that layout, gives the change made at each cause, and compares release 1.0
with release 1.1. The RTL, the constraints, the uncertainties, the derates,
the port budgets and the repair margins did not change.

Unless a line names another database, the readings come from the release 1.0
final layout (``6_final.odb`` with ``6_final.spef``) timed in a router session
at both corners of both modes, as ``flow/finish.tcl`` times it.

Scan links
----------

The chains were stitched after the first global placement, in placement
order, before the clock trees existed. Each of the 21,174 links (flop to the
next scan input, flop to lockup latch, latch to flop) was timed in the
``shift_fast`` scene, with its launch and capture clock branches and the hold
buffers on it:

==========================================  ======  ===========  ============
Cause                                       Links   Links with   Hold buffers
                                                    buffers
==========================================  ======  ===========  ============
neighbours behind different clock gates     10,841  3,078        3,609
one gate, different leaves                  1,722   20           20
change of clock domain (APB, lockups)       361     352          2,846
one leaf (clock-to-output race)             8,250   6            6
==========================================  ======  ===========  ============

The walk finds 6,481 buffers, and the census 6,479, since it sorts each buffer
by its first source and loads.

Links across clock gates need no large skew to fail. The nominal arrival
difference on the repaired links was -4.8, 0.9 and 6.9 ps at the 5th, 50th and
95th percentile. The 5% derates act on the whole clock path, and the
reconvergence credit covers only the part that the two flops share: about
28 ps behind one leaf, 4.7 to 7.9 ps behind different gates. Without their
buffers these links would have had 6.1 ps of hold slack (median), against the
8 ps margin of the tree stage, so most took one buffer of 12 to 17 ps.

In shift, ``apb_clk`` has 150 ps of hold uncertainty, so every link into an
APB flop needed about 114 ps of delay and took seven to nine buffers. The race
behind one leaf costs nothing: SDFHx1's clock-to-QN at the fast corner (26 to
38 ps) is well above its scan-input hold time (7 to 10 ps) plus 8 ps.

``flow/scan_restitch.tcl`` now orders each chain again once the trees are
built, before the repair. It takes the nearest unit left, with a unit behind
another clock gate counted 10 um further away, and keeps each chain's flops,
its first and last core flop and its synchronizer pairs. Each APB unit hangs
behind the nearest core flop of its chain through a lockup latch clocked by
that flop's clock, so the latch input is timed on ``clk`` with its 8 ps, and
the APB flop reads the latch half a shift cycle late. On the placement of
release 1.0 this gave 618 changes of clock gate against 10,841, and 54.5 mm of
links against 31.3 mm. A first version that ordered the flops leaf by leaf
made 77.5 mm of links and was replaced.

Rebuilt from the release 1.0 stitched placement with the flow otherwise
unchanged, the layout carried 1,081 scan-link hold buffers in place of 6,479,
and 346 lockup latches in place of 6. The functional paths took 1,094 more
buffers (3,980 between registers), because scan buffers placed right after a
flop had padded its functional paths too. The 346 links from an APB unit to
the next core flop carry 528 buffers that they do not need on the extracted
layout; the cause was not found.

Pass-through inputs
-------------------

Every ``pt_in`` bit had one to five hold buffers, 1,240 in all, and the
extracted layout showed half their delay as spare: the buffer step, and a
global-route clock estimate about 10 ps later than the routed clock (record
Power breakdown and hold buffers of the final layout). The recovery stage
(``flow/recover.tcl``) takes them out and pads hold again on the extracted
wires, to the 6 ps hold guard and only at the ends under it. The minimum input
delay of 0 and the 8 ps uncertainty stand. On the release 1.0 routing this
left 931 buffers on the pass-through inputs (28 that the removal refused stayed), with hold at 6.1 ps.
Padded to that guard, the pass-through inputs of the first build of release
1.1 missed hold at sign-off (section Builds of release 1.1), so they are now
padded to 14 ps (flow document, section Guard bands).

Thresholds and cell sizes
-------------------------

The guard bands come from the spread between the flow's slack and sign-off's
on the release 1.0 layout (``make slack-spread``, derived in the flow
document, section Guard bands): 20 ps for setup and 6 ps for hold. The
recovery stage raises the threshold of logic cells whose paths have setup
slack above the guard, in passes at 80, 40 and 20 ps above it, and restores
the changed cells of any path that falls under it. On the release 1.0 routing
the passes raised 9,850, 11,823 and 5,211 cells and restored 25 and 442. The
SLVT share fell from 10.4% to 6.1% and the combinational leakage at the slow
corner from 0.840 to 0.498 mW, with setup at 20.0 ps. A fourth pass at 10 ps
raised 1,530 cells and restored 1,489, and was dropped.

The first version ran the swaps inside the incremental global route of the
pass-through repair. That session takes the wires off every net whose pins
change, and it counted a swap as a change: 47,912 nets lost their wires and
were routed again, and setup came out at 16.8 ps. The swaps now run outside
it, and no net loses its wires.

Downsizing was tried in the same stage, in passes at 60, 30 and 15 ps above
the guard, with a cell restored when its path fell under the guard or it broke
a slew or load limit. It downsized 3,829, 1,545 and 1,275 cells. Already after
the first pass the worst path read -14.8 ps with none of its own cells
downsized, since the resized cells' neighbours had lost their wires and were
timed on estimates, so restoring the cells of failing paths could not bring it
back. Routed (16,018 nets again) and extracted, the layout missed setup by
27.0 ps (TNS -879.1 ps) on a lane 2 smoother path through a 20-load net. A
routed database gives a change of footprint no room that the guard can
follow, so downsizing was left out of the release.

Clock network
-------------

The trees were built with a skew bound of 20 ps. The builder keeps its own
reserve of about 49 ps for what cells, legalizing and routing may add within
that bound, as its log says, so the bound left it nothing: it split the leaves
small and padded branches. The ``clk`` tree had 1,309 buffers and 996 leaves
of 20.9 registers on average, where the slew limit (a ``BUFx12f`` leaf gives a
50 ps edge into about 42 fF) allows about 45 registers a leaf, or about 510
leaves. A register saw 8 to 11 cells from the port where about 6 serve, and
122 buffers drove a single pin. Four of those sat on the worst setup path
(lane 2, from ``stage_valid[4]``), which launched 57.6 ps after it captured.

The builder was run alone on the stitched placement with one option changed
at a time:

=================================================  ==========  ======  ======  ===============
Trial                                              ``clk``     Leaves  Depth   Latency (ps)
                                                   buffers
=================================================  ==========  ======  ======  ===============
release 1.0 options (``-max_skew 20``)             1,309       996     8-11    344.5 to 356.3
clock wires at M5's resistance                     1,309       996     8-11    344.5 to 356.2
``BUFx12f`` and ``BUFx16f`` only                   1,228       908     7-10    316.6 to 329.7
sink clusters of 64 within 100 um                  1,254       948     6-9     323.2 to 336.9
``-max_slew 65``                                   1,291       1,013   5-9     329.3 to 344.6
buffers 120 um apart                               1,314       996     8-11    337.1 to 348.9
``-max_skew`` 40, 60 or 0                          830         690     5-8     272.3 to 290.0
=================================================  ==========  ======  ======  ===============

The builder and the parasitic estimate price clock nets by their routing
layers, so the clock wire setting changed nothing. Larger buffers, larger
clusters and a longer buffer distance moved the tree by a few percent. Bounds
of 40, 60 and 0 ps gave one tree. ``flow/cts.tcl`` now builds both trees with a
bound of 0, which the builder takes as no skew on purpose, as the port budgets
and the SRAM branches need. Rebuilt from the release 1.0 stitched placement
with the flow otherwise unchanged, the clock network took 4.217 mW in the
workload run against 5.030, with 202.4 um2 of clock buffers against 317.4,
and the registers' slow arrival fell from 278.5 to 364.6 ps to 214.6 to
289.0 ps. The global-route repair of that build raised 9,970 cells to a faster
threshold against 1,043, which took back most of the gain in standard-cell
power (31.822 against 31.966 mW) until the recovery stage raised them again.

Builds of release 1.1
---------------------

Each build ran ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout
with an empty build folder.

First build (commit f31291b). The recovery passes raised 8,738, 12,122 and
4,616 cells (0, 18 and 496 restored), took the 1,224 hold buffers off the
pass-through inputs and padded hold again to the 6 ps guard, which left 448.
The final layout had 118,095 cells, 6.0% SLVT, flow setup +18.9 ps and hold
+6.2 ps, and the scan shift of all eight chains passed. The whole sign-off run
ended in SIGNOFF FAIL on one check, ``slack`` (34 of 36 items)::

   fail hold/func/FF: -0.003169 ns (at least 0), pt_in_data[154] to u_pass_through.stage_data[154]$_DFF_P_/D; 39 of 42916 endpoints miss, by 0.04284 ns in all
   fail hold/shift/FF: -0.001715 ns (at least 0), pt_in_data[154] to u_pass_through.stage_data[154]$_DFF_P_/D; 13 of 43608 endpoints miss, by 0.0104 ns in all

Every end that missed was a first-stage flop of the pass-through inputs, and
sign-off's setup was +23.5 ps. ``flow/endpoint_slack.tcl`` and
``scripts/slack_spread.py`` on this layout showed why (flow document, section
Guard bands): sign-off takes another reference register for the input budgets
than the flow's two-corner session, 4.9 ps earlier at the fast corner, and
the inputs' hold read up to 13.2 ps below the flow's. The same build also
showed the flow's setup falling from 20.0 ps after the recovery stage to
18.9 ps on the final layout, from the capacitance that the fill adds.

Second build (commit cd899eb) added the fill allowance of 1.5 ps: setup read
21.5 ps after the recovery stage and 20.9 ps on the final layout. It was
stopped in its sign-off run, since its pass-through inputs were repaired as
in the first build.

Third build (commit 918449f) pads the pass-through inputs to a guard of
14 ps. The recovery stage left 651 buffers on them, with 14.1 ps of hold in
the flow. Its whole sign-off run ended in SIGNOFF PASS with 28 checks passed::

   SIGNOFF PASS eldfell_ce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and every own check of ``make signoff`` passed but the comparison of the
hand-off views with that run, which failed three items::

   FAIL signoff: func tt clk latency at 21170 registers 175.4 186.9 202.6 ps, sign-off 21170 at 179.2 190.1 212.6, within 10 ps
   FAIL signoff: lib ss apb_clk insertion 250.6 to 297.9 ps, sign-off registers 253.5 to 262.0 ps, mean 259.9
   FAIL signoff: lib tt apb_clk insertion 185.7 to 212.0 ps, sign-off registers 186.0 to 194.6 ps, mean 192.4

The comparison, not the views, was at fault. Sign-off times each register at
its active edge, which is the falling one for the low-transparent lockup
latches, and the latest ``clk`` sinks are now such latches. The read-back
timed them at the rising edge, and the comparison held the models' falling
insertion against ``apb_clk``'s rising-edge registers. Commit 3333b87 times
the latches at their falling edge and compares each edge's insertion with
its own sinks. ``make handoff-check-signoff`` at commit 6ba47ee, on the same
layout and sign-off run, then passed every item::

   PASS signoff: func tt clk latency at 21170 registers 175.4 187.0 210.2 ps, sign-off 21170 at 179.2 190.1 212.6, within 10 ps
   PASS signoff: lib ss apb_clk rise insertion 250.6 to 268.6 ps, sign-off 352 registers 253.5 to 262.0 ps, mean 259.9
   PASS signoff: lib ss clk fall insertion 204.4 to 269.9 ps, sign-off 346 latches 249.0 to 284.6 ps, mean 268.8

No commit after 918449f changes an input of the layout, so ``make signoff``
at a later commit rebuilds the same layout. With the record of this run
committed (6ba47ee), the run with the release bars on the same layout ended
in SIGNOFF PASS::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS eldfell_ce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

This is the release build, and the table below gives its figures.

Release 1.0 against release 1.1
-------------------------------

Release 1.0 is the layout that ``make signoff`` built from a clean checkout
of commit fc4277e, and release 1.1 the one that it built from commit
918449f. Each column comes from that build, its whole sign-off run and the
routed power runs of the same ``make signoff``. Hold buffers are counted by
``scripts/hold_buffers.py`` on the final netlist and DEF. For release 1.1 the
census ran on the layout that ``make signoff`` rebuilt from a clean checkout
of da36c6a, whose netlist and DEF are identical to those of the 918449f
build. Power is at the typical corner on the workload, partial and idle runs
of the testbench.

==========================================  =====================  =====================
Figure                                      Release 1.0            Release 1.1
==========================================  =====================  =====================
cells after routing                         124,575                118,298
standard-cell area (sign-off)               18,774.7 um2           18,183 um2
hold buffers                                11,181                 6,190
hold buffers, pass-through inputs           1,240                  651
hold buffers, scan links                    6,479                  1,221
hold buffers, between registers             2,886                  3,511
hold buffers, other                         576                    807
lockup latches                              6                      346
SLVT share                                  10.36%                 6.04%
setup at SS, flow / sign-off                +20.1 / +28.1 ps       +20.8 / +22.8 ps
hold at FF, flow / sign-off                 +5.8 / +6.1 ps         +8.4 / +4.9 ps
standard-cell power, full load              31.966 mW              30.457 mW
partial load, ratio to full                 16.268 mW, 0.509       15.737 mW, 0.517
idle, ratio to full                         2.986 mW, 0.093        2.847 mW, 0.093
standard-cell leakage, full load            0.188 mW               0.112 mW
clock network, full load                    5.030 mW               4.197 mW
pass-through bus, full load                 8.613 mW               8.519 mW
static drop, VDD / VSS                      1.57% / 1.68%          1.43% / 1.82%
DRC beyond a stock block's (98 windows)     none                   none
global-route overflow                       0                      0
wire length (sign-off)                      932,034 um             950,847 um
==========================================  =====================  =====================

The cells fell by 6,277 and the hold buffers by 4,991. The scan links gave
the most (5,258 buffers), the pass-through inputs 589, while the buffers
between registers and on the ports rose by 856. On release 1.0 the scan-link
buffers stood right after their flops and padded those flops' functional
paths as well, as the rebuild in section Scan links showed. Leakage fell by
40%, full-load power by 1.5 mW, of which 0.8 mW in the clock network.
Partial-load power fell by only 0.5 mW, because the pass-through bus runs
alike in both runs and is most of the partial load, so the partial ratio
rose from 0.509 to 0.517, within its limit of 0.55.

Sign-off reads setup 5.3 ps and hold 1.2 ps lower than on release 1.0,
while the flow reads both higher. The threshold swaps brought many paths
down towards the setup guard, so more of them can be the worst at sign-off.
That is an inference, and the paths were not compared one by one. The hold
figure is on the pass-through inputs, which the recovery stage pads to its
14 ps guard, and sign-off read them 9.2 ps lower than the flow. A guard of
about 15.5 ps would give back release 1.0's 6.1 ps, and was not built.

Not run
-------

- ``make slack-spread`` was run on the first build of release 1.1 only, not
  on the release build.
- ``make signoff`` was not run whole again after the hand-off comparison was
  corrected; that comparison was run alone on the release build.
- The partial builds above (one change each on the release 1.0 placement)
  were not taken through a whole sign-off run; only the release 1.1 layout
  was.
