Repairs at a core clock stop and in a core reset
================================================

Three defects of release 1.2's RTL were seen at the ports of both
``eldfell_ce`` and ``eldfell_ce4``. The first two gave estimates of a
configuration that software had never committed, with ``est_error`` 0.

Causes
------

- A bank released with the core clock stopped freed while the clock was
  stopped. The APB side ended a release on the loaded CORE_STATUS word once it
  showed BANKb_SEEN 0, but with ``clk`` stopped one to four edges after the
  COMMIT that word had been formed before the core saw the commit, which was
  still in ``u_commit_sync``. After the restart ``commit_seen`` read 1 for a
  cycle or two and the job's first beat copied ``bank_cfg``, which software had
  already rewritten.
- An APB reset that began and ended with ``clk`` stopped never reached the
  core, whose view of it was a ``sync_2ff`` clocked by ``clk``. The stale
  ``commit_seen`` and ``accept_allowed`` let the first beat after the restart
  copy the uncommitted fields, and the loop's core side, never cleared, later
  sent a word with BANK0_SEEN 1 for the bank that the reset freed.
- ``pilot_ready`` was a register cleared by the synchronized reset, so it fell
  one edge after ``rst`` asserted, and a beat was taken at the third edge after
  ``rst_n`` fell. ``est_valid``, behind the shared gate, stayed high for up to
  two more edges.

Fix
---

The RTL change is commit c06d9f0 (Eldfell-CE specification, sections Clocks,
resets and test, and Status loop):

- Each RELEASE steps the refresh level, never while the last step is
  unanswered. The core returns the refresh level that it answered as an echo
  with each word, and takes the refresh two cycles after its synchronizer, as
  many as a commit level takes to reach the word. A release ends after its six
  cycles once a word that echoes its step shows the bank unseen.
- The core's view of the APB reset is ``reset_sync``, whose two flops the pin
  clears at once, and it gates the commit levels (``commit_valid``) that the
  copy, READY and BANKb_SEEN use.
- ``pilot_ready`` and ``est_valid`` are their registers gated by the
  synchronized core reset.

The new checks, each run on both RTLs (commit a1d850c's testbenches; the RTL
of release 1.2 is the tree at commit 1ef9763):

==================================  =====================================  =============================
check                               release 1.2's RTL                      repaired RTL
==================================  =====================================  =============================
``ready in reset``, main testbench  fails 25 times (13 with pilot_ready,   38 resets, both low from
``core_reset`` run                  12 with est_valid high in cycle 2)     cycle 2
``stale release``, loop bench       13 failures a run; STATE reads free    pass; STATE reads releasing
``restart`` runs                    8 ``apb_clk`` cycles after RELEASE     through every stop
                                    with the clock stopped
``APB reset unseen``, loop bench    4 failures a run (BANK0_SEEN 1 read    pass
``restart`` runs                    3.8 cycles after the restart), and
                                    DR-23 4
==================================  =====================================  =============================

Each check is also planted back as a ``[[fault]]`` of
``signoff/eldfell_ce.toml`` (``stale_release``, ``apb_reset_unseen``,
``ready_in_reset``). The register file's unit test was rewritten for the loop
(commit 1adef24) and fails on a copy whose release ends on the loaded word
alone.

Layouts
-------

The change needs new RTL in both layouts, so both were laid out anew by the
ordinary flow from one checkout of commit c06d9f0's sources (the layout
inputs did not change after it), the three-lane block on four threads and
the derivative on eight, side by side. Release 1.2's ECO on release 1.1's
layout is retired; its scripts stay in ``eco/`` and run at commit 27e8337.
Figures at the slow corner in the functional mode, on the typical-only SRAM
view, so they are estimates:

=========================  =======================  ==================  =======================  ==================
figure                     three lanes, release     three lanes, now    four lanes, second       four lanes, now
                           1.2 (ECO)                                    build (4ece189)
=========================  =======================  ==================  =======================  ==================
synthesized cells          104,134                  103,074             136,715                  131,995
placed WNS (CI's path)     not run                  -28.5 ps            -33.9 ps                 -67.0 ps
global route WNS / hold    not run                  +18.3 / +6.6 ps     not recorded             +11.1 / +6.6 ps
flow final setup / hold    +20.8 / +8.4 ps          +20.8 / +6.2 ps     +20.2 / +6.3 ps          +8.4 / +6.3 ps
final cells                118,694                  118,965             154,325                  149,413
router violations          0                        0                   0                        0
=========================  =======================  ==================  =======================  ==================

The derivative's final setup is lower than its second build's. Its worst
path runs inside lane 2, from ``residual_word[66]`` to
``u_estimator.channels[217]`` (29 cells, 794.6 ps of data), with the capture
clock 53.8 ps earlier than the launch clock; recovery ended 9.0 ps against its
21.5 ps guard. Its placed WNS of -67.0 ps misses the 44.4 ps (5% of the
period) that the derivative's placement was held to, and the three-lane
placement reads -28.5 ps. The derivative's lane path groups on that placement
(``make ce4-lane-paths``) read tap reads +96.5 ps and enables +73.5 ps at
worst, against +126.0 and +103.3 ps on its second build, so the long wires
still need no register stage.

Own checks
----------

=========================  =======================================  =======================================
check                      three lanes                              four lanes
=========================  =======================================  =======================================
equivalence, placed        equivalent                               equivalent
equivalence, routed        equivalent                               equivalent
scan shift                 8 of 8 chains of 2,649 to 2,650 flops    8 of 8 chains of 3,324 to 3,325 flops
SLVT share                 8.15% (9,694 of 118,965)                 7.91% (11,822 of 149,413)
clock gating               99.06% (19,983 of 20,172)                99.25% (25,381 of 25,574)
reset check (X)            PASS, 1,908 samples known                PASS, 1,908 samples known
routed power, full load    31.433 mW                                36.859 mW
partial / idle ratio       0.522 / 0.097                            0.455 / 0.083
floorplan check            0 failed                                 0 failed
hand-off views             written, their checks 0 failed           not written
=========================  =======================================  =======================================

The clock gating check passed over flops with an asynchronous clear until
commit 7f9f2c8. Both figures above are from the check of that commit, with the
two flops of ``u_apb_reset_to_core`` counted as ungated.

Sign-off
--------

Both whole runs started at 05:50:44 from the tree at commit a1d850c, side by
side (``signoff run signoff/eldfell_ce.toml -j 3 --out build/signoff/eldfell_ce
--record``, and the same for ``signoff/eldfell_ce4.toml`` with ``-j 4``). The
three-lane run ended at 08:49 (audit 9,826 s of the run)::

    figures: bench_chunk_cycles=4509 synth_cells=1.0307e+05 die_area_um2=45628 core_area_um2=43765 cell_area_um2=18349 wire_length_um=9.5818e+05 power_mw=71.709 period_ns=0.889 setup_slack_ns=0.027538 hold_slack_ns=0.003093 timed_endpoints=88745 exceptions=12 excepted_endpoints=1804 max_delays_ns=0.889
    SIGNOFF PASS eldfell_ce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The derivative's ended at 08:36::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row eldfell_ce4:record: remove the row
            note: 14 figures were written to runs/signoff.csv, not compared
    figures: bench_chunk_cycles=2446 synth_cells=1.3199e+05 die_area_um2=59051 core_area_um2=56929 cell_area_um2=23009 wire_length_um=1.204e+06 power_mw=91.033 period_ns=0.889 setup_slack_ns=0.018919 hold_slack_ns=0.006185 timed_endpoints=1.1096e+05 exceptions=20 excepted_endpoints=1808 max_delays_ns=0.
    SIGNOFF FAIL eldfell_ce4 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

Every other check of the derivative passed (slack 39 of 39, drc, lvs, gatesim
24 of 24, mutants 96.7% and 85.0%, faults 3 of 3, the timing audit). The
pending row of its first record was left in place from before, and with the
rows now written it no longer applies; ``signoff/pending`` is removed, and a
``--only record`` run cannot judge the check alone (it has no figures). The
derivative needs one more whole run.

=========================  ==========================  ==========================
figure                     three lanes (release 1.2)   three lanes (repaired)
=========================  ==========================  ==========================
sign-off setup / hold      +22.8 / +4.9 ps             +27.5 / +3.1 ps
excepted endpoints         1,753 under 12 exceptions   1,804 under 12 exceptions
power (sign-off)           70.789 mW                   71.709 mW
IR drop, worse rail        1.82%                       1.83%
mutants                    93.3% and 85.0%             86.7% and 90.0%
faults                     9 of 9                      13 of 13
=========================  ==========================  ==========================

The derivative read +21.2 / +5.5 ps on its second build and +18.9 / +6.2 ps
now, with 1,808 excepted endpoints under 20 exceptions (1,779 before, the
answered echo added) and 1.14% IR drop. The exceptions check noted shift line
73, which now also cuts ``status_answered``; the proof of release 1.2's cut
holds for it unchanged, since it is a scan flop that captures SI in shift
(run record Excepted endpoints of release 1.1, section The shift hold cuts of
release 1.2). The hand-off views of the three-lane layout pass their checks
against the layout and against this run (``make handoff``,
``make handoff-check-signoff``: 0 failed). CI (``.ci/run``) passed from a
clean clone of commit 0ba3c76 in 1,369 s while the runs were ending.

New mutant survivors of this draw: 11 in the three-lane run, 16, 96 and 107
in the derivative's; they were not answered.

Left open
---------

- The loop bench's ``restart`` run is listed with the plain synchronizer
  only. With the random model on it fails on the repaired RTL (``in-flight``)
  on every seed tried, because the model takes its extra edge at the first
  edge after a stop for an input that settled long before. A model that takes
  it only for an input that changed in the last period passes all six seeds;
  it was a probe and is not in the tree. The core side's clear after an APB
  reset inside a stop lasts exactly the two edges of ``reset_sync``, as many
  as the taken level's synchronizer needs, so it has no margin over an
  extra edge on a settled input.
- The loop bench's own check of the handshakes in a core reset keeps the
  older bound of three cycles; the main testbench holds the new bound.
- The release bound with another request outstanding (14 cycles) is derived,
  not produced by any run.
- While the fault patches were first tried, scratch copies that linked the
  shared build folder copied a patched ``seq_ctrl.sv`` into ``build/ce4/src``
  during the derivative's clock tree step. The synthesis had run before, and
  the routed netlist is equivalent to the clean copy of the RTL, so the
  layout is not affected.
