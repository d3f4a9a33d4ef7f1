Eldfell-CE4: first pass to GDS
==============================

The four-lane derivative ``eldfell_ce4`` was taken from its first synthesis
through placement, scan, clock trees, routing, recovery and fill to GDS with
release 1.1's scripts, which derive every position from the SRAMs they find.
Only the derivative's settings (``ce4/settings.tcl``), its constraints
(release 1.2's, patched by ``ce4/hierarchy.patch`` and
``ce4/constraints.patch``) and its build folder differ. The first build used
release 1.2's constraints with the instance names under ``u_core``
(commit b25ccd5 with the settings of 832a7e5). The second used the narrowed
exceptions of commit 4ece189. Figures are at the slow corner in the
functional mode unless named, and rest on the typical-only SRAM view, so they
are estimates.

First synthesis and outline
---------------------------

The first synthesis gave 133,283 cells, of which 26,592 are registers, and
30,515.4 um2 by Liberty area. The floorplan measures cells by footprint,
19,507.9 um2 with 11,235.8 um2 of SRAMs, 30,743.7 um2 in all, and the outline
is a 3:2 rectangle at 54% of that (Eldfell-CE specification, section
Four-lane derivative):

=======================  ==============================================
Figure                   Value
=======================  ==============================================
core                     292.032 x 194.940 um (5,408 sites, 722 rows)
die                      296.352 x 199.260 um (59,051.1 um2)
starting utilization     54.0%
strips                   6.156 um west, 6.316 um east
lane gaps                4 x 36.450 um
=======================  ==============================================

A first try with the synthesis report's area (291.114 x 194.130 um) read
54.4% at the floorplan and was replaced by the outline above. With the
narrowed exceptions, synthesis maps the same RTL to 136,715 cells and
30,826.1 um2 (Liberty), and the same outline starts at 54.5%, within the
floorplan check's 1%. The RTL did not change, so the outline stands.

Placement
---------

==========================================  ===========  ===========
Figure                                      First build  Second build
==========================================  ===========  ===========
standard cells without taps                 145,117      148,626
utilization after placement                 59.0%        59.6%
setup WNS                                   -47.3 ps     -33.9 ps
setup TNS                                   -216.9 ps    -547.6 ps
worst lane tap read to ``est_out``          +153.5 ps    +126.0 ps
worst sequencer enable into a lane          +115.2 ps    +103.3 ps
worst ``est_out`` drain read into a lane    +339.8 ps    +327.2 ps
==========================================  ===========  ===========

The lane path groups come from ``make ce4-lane-paths`` (``flow/lane_paths.tcl``),
which groups, for each lane, the tap-word registers to ``est_out``, ``est_out``
to the lane and the sequencer to the lane. The longest wires of review
finding DR-28 keep more than 100 ps, so they call for no register stage and
the derivative has no RTL patch. The misses lie inside the lanes, in the
estimator to smoother adders::

   Startpoint: u_core.g_lane[3].u_lane.u_estimator.raw[74]$_DFF_P_
   Endpoint:   u_core.g_lane[3].u_lane.u_smoother.low_part[24]$_DFF_P_
      31   31.1  121.3   45.4  144.3 ^ rebuffer7653/Y (BUFx3_ASAP7_75t_SL)
       1    0.9   27.9  137.6  281.9 ^ _189144_/Y (AO32x1_ASAP7_75t_R)
                             -47.3   slack (VIOLATED)

These are the same logic as at three lanes with a fanout-31 select and small
RVT cells, which no timing repair at placement touches. The first build
missed the gate of 5% of the period (44.4 ps) by 2.9 ps. A setup repair at
global placement was tried once on that build: it swapped 35,540 thresholds
and sized 43,812 cells, and the legalizer then moved a repair buffer of the
pass-through bus away from its wire, so the placed WNS fell to -312.6 ps on
``u_pass_through.out_data[176]``. The try was dropped. The second build
reads -33.9 ps, 3.8% of the period.

Back end of the first build
---------------------------

==================================  ========  ========  =======  ========  =====  ========
Stage                               Setup     Hold FF   Cells    Overflow  DRC    SLVT
==================================  ========  ========  =======  ========  =====  ========
clock tree (``4_1_cts``)            +16.7 ps  +1.1 ps   152,313  n/a       n/a    9.4%
global route (``5_1_grt``)          +16.4 ps  +7.2 ps   152,737  0         n/a    16.2%
recovery (``5_3_after``)            +21.5 ps  +6.2 ps   152,405  0         0      n/a
final (``6_final``)                 +20.9 ps  +6.2 ps   152,405  0         0      7.8%
==================================  ========  ========  =======  ========  =====  ========

The second build, with the narrowed exceptions, went the same way with one
difference: after the clock tree it read -39.9 ps, which the global-route
stage repaired:

==================================  ========  ========  =======  ========  =====  ========
Stage                               Setup     Hold FF   Cells    Overflow  DRC    SLVT
==================================  ========  ========  =======  ========  =====  ========
clock tree (``4_1_cts``)            -39.9 ps  +0.9 ps   154,585  n/a       n/a    9.3%
global route (``5_1_grt``)          +13.3 ps  +3.9 ps   154,522  0         n/a    9.6%
recovery (``5_3_after``)            +20.2 ps  +6.3 ps   154,325  0         0      5.5%
final (``6_final``)                 +20.2 ps  +6.3 ps   154,325  0         0      5.5%
==================================  ========  ========  =======  ========  =====  ========

Its global route used 20.5% of the tracks, with the tightest spot at
(201.8, 2.3) um beside lane 2's tap SRAM at 119% and 1.8% of the die above
100%. Recovery ended at +20.2 ps, 1.3 ps under its floor of the guard and the
fill allowance, because the route left less than the guard to give back. The
worst final setup path is the APB read from ``apb_addr[2]`` to
``apb_rdata[7]``, and the worst hold path a lane smoother's ``word_comb`` to
``mul_channel[1]`` (+6.3 ps at FF).

The scan stage stitched eight chains of 3,324 flops each, restitched along
the clock trees with 353 lockup latches. The trees reach 23,976 registers
behind the lane gates at 271.0 to 297.8 ps (slow), ``apb_clk`` meets ``clk``
within 3.5 ps, and the eight SRAM clock pins hang on register leaves 11 to 25
ps ahead of their writers (fast). Global routing ended without overflow,
with 21.1% of the tracks used and M6 the fullest at 33.7%. Its tightest spot
was at (132.2, 38.8) um, 119% of what detailed routing can fill, and 2.2% of
the die stood above 100%. The router left 0 markers and 0 wiring faults. The
recovery stage padded the 513 pass-through inputs to the derivative's 15.2 ps
guard (1,817 hold buffers replaced) and reached 16.1 ps there. The worst
final paths are a lane's smoother to its power register (setup +20.9 ps) and
``residual_word`` to the canceller (hold +6.2 ps at FF).

Own checks
----------

==========================  ==========================================  ==========================================
Check                       First build                                 Second build
==========================  ==========================================  ==========================================
scan shift                  8 of 8 chains of 3,324 flops, PASS          8 of 8 chains of 3,324 flops, PASS
equivalence, routed         equivalent, scan held off                   equivalent, scan held off
reset check (netlist)       PASS, 1,908 samples known                   PASS, 1,908 samples known
reset check (RTL)           PASS                                        PASS
SLVT share                  7.83% (11,931 of 152,405)                   5.53% (8,537 of 154,325)
clock gating                99.28% (25,381 of 25,566 flops)             99.28% (25,381 of 25,566 flops)
floorplan check             0 failed                                    0 failed, start 54.5%
routed power                37.649 mW, partial 0.457, idle 0.078        36.824 mW, partial 0.453, idle 0.083
pass-through hold buffers   n/a                                         1,632 on 513 bits, 2 to 4 a bit
==========================  ==========================================  ==========================================

The power runs are the four-lane cases of ``tests/cases/lanes4`` on the
routed netlist with its parasitics, the partial run on two of four lanes.

.. image:: floorplan_view_ce4.png

Sign-off
--------

On the first build, a run of sign-off's slack, electrical and clocks checks
alone (``--only``, one job) passed slack 36 of 36 and electrical 13 of 13. It
was stopped before its clocks check to free memory for the second build's
whole run.

The first whole run on the second build, started at 18:20 with three jobs
beside the two release-bar runs, was killed by the kernel for memory at about
18:50, when a mistaken ``make -n signoff`` (which executes its recursive
recipe) started two more sign-off runs. The whole run was started again alone
at 19:16:56 with eight jobs (``signoff run signoff/eldfell_ce4.toml -j 8``, the
layout of commit 4ece189) and ended at 21:19:22. Its timing audit ran both
modes side by side from 19:50 to 21:16, 86 of 122 minutes. It ended::

    PASS  slack        36 of 36 items passed, 2015 s
    PASS  gatesim      24 of 24 items passed, 2467 s
    PASS  drc          3 of 3 items passed, 3528 s
    PASS  mutants      2 of 2 items passed, 3580 s
    PASS  rtl          7 of 7 items passed, 4317 s
    PASS  exceptions   3 of 3 items passed, 7161 s
    PASS  clocks       16 of 16 items passed, 7162 s
    PASS  constrained  19 of 19 items passed, 7162 s
    PASS  sdc          23 of 23 items passed, 7164 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       3 of 3 items passed, 178 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for eldfell_ce4: run once with --record, and commit it
    figures: bench_chunk_cycles=2446 synth_cells=1.3671e+05 die_area_um2=59051 core_area_um2=56929 cell_area_um2=23517 wire_length_um=1.1946e+06 power_mw=90.981 period_ns=0.889 setup_slack_ns=0.021214 hold_slack_ns=0.005526 timed_endpoints=1.1092e+05 exceptions=20 excepted_endpoints=1779 max_delays_ns=0.889
    SIGNOFF FAIL eldfell_ce4 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

Every check that judges the design passed: lock, design, bench, coverage,
mutants, gate-level runs, equivalence, RTL, structure, crossings, placement,
macros, grid, routing, power, static drop, DRC, LVS, corners, parasitics,
slack, clocks, electrical, the timing audit, the goal of 7,500 cycles and the
three loop faults. Sign-off reads setup +21.2 ps and hold +5.5 ps, against
the flow's +20.2 and +6.3 ps, and 1,779 excepted endpoints under 20
exceptions, as the early runs on the clock-tree layout counted. The only
miss is the record check, which has no row of the derivative to compare
with until a run with ``--record`` writes them. It stands in
``signoff/pending``. The derivative is therefore not signed off.

Not run
-------

- No hand-off views of the derivative.
