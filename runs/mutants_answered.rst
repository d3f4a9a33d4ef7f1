Mutants answered
================

The sign-off mutant check passed with four survivors, two in the whole set and two in the control
set. Each was rebuilt as a patched copy of the RTL under a scratch folder, never in ``rtl/``, and
each copy passes all twelve testbench runs, the old testbench and the new one alike. None of the
four changes an output of the block under the interface's rules, so no testbench run can catch
them. The reasoning for each is in the Eldfell-CE verification document (section Mutants), and the
twin simulations below back it.

Survivors
---------

=======  =================================================  ===================================================  =========================
mutant   change in the copy                                 what differs                                         verdict
=======  =================================================  ===================================================  =========================
1        ``raw_next[3][2][14] = 1'b0`` after the shift in   the fourth copy of channel 3 in the multiplier       equivalent with
         ``lane_estimator.sv`` (every lane, which covers    input register, which no product takes while         ``scan_en`` low
         lane 0)                                            ``mul_valid`` is high
2        the canceller gate enable without ``| rst``        one clock edge of ``spread`` and ``held`` in the     equivalent
         (every lane, which covers lane 2)                  first cycle of a core reset
95       ``pass_active`` of lane 2 reset only when          gate enables from a core reset in a pass to the      equivalent
         ``LANE_INDEX != 2``, the synchronized reset        end of the next pass
         stuck inactive
102      ``next_active`` compares ``next_state`` with       one early clock edge in ``SETUP`` for the shared     equivalent
         ``IDLE`` twice                                     units and the last job's lanes
=======  =================================================  ===================================================  =========================

Mutant 95 was first built the other way round, with ``pass_active`` of lane 2 held in reset. That copy
fails seven of the eight runs tried (``workload`` first, at job 0 beat 8), which shows that the survivor is the reset
left out, as the sign-off names it (``u_core_reset_sync.stage2`` stuck at 1 holds the reset
inactive).

Twin simulations
----------------

A scratch copy of the testbench holds the RTL and a mutated copy with renamed modules side by side,
drives both from the same inputs, and compares every output at every falling edge of ``clk`` (core
ports and pass-through) and of ``apb_clk`` (APB ports), from time zero. The runs for each of the four
mutants were:

- the twelve runs of the old and of the new testbench
- ``core_reset`` with its 200-cycle reset at 64 places and its load reset at 16 places
- ``core_reset`` with the twelve short resets moved in steps of 4 cycles (13 runs), with 8-cycle resets
  in steps of 2 cycles (25 runs), with 40-cycle resets (4 runs) and with 2-cycle resets, shorter than
  the interface allows (18 runs)
- ``workload``, ``core_reset``, ``stalls`` and ``length`` from random starts in Verilator
  (``+verilator+rand+reset+2``, six seeds with the old testbench and four with the new one, compared
  from the end of the first reset)

No run showed a difference in any cycle for any of the four mutants (212 runs each). A control twin
built from the RTL twice gave the same results, and the twin of the held-reset copy above differed
first in cycle 2304 of ``workload``:

::

    TWIN DIFF core at cycle 2304: pilot_ready 0/0 est_valid 1/1 est_data 0739f6f702ebfcf1.../0758f6f002befc8e...

Mutant 1 does differ once ``scan_en`` rises in a pass. With ``scan_en`` high in one cycle of eight at
random, the ``workload`` twin differed first in cycle 2799, while the RTL itself mismatched the model
in 1,733 beats of the same run. That is the only route, and it lies outside the block's function.

In 29 of the moved-reset runs the last short reset fell into the drain of its job, and the run
failed on the RTL and every twin alike (``estimate beat of job 28 before its pilot_last``), since the
testbench expects no beat from a job that a reset stops. The committed places end before the drain.

Core resets in the passes
-------------------------

The new ``core_reset`` run replays job 1 of its case (4 PRBs, two identities, two rounds) with a
10-cycle core reset at twelve places, each followed by the job whole, offered as ``rst_n`` rises. It
passes on the RTL, and every whole job matches the model. The places, measured from ``pilot_last``,
and the sequencer state that each reset met:

=====  ======  ==========================================
place  cycles  state when the reset reaches the core
=====  ======  ==========================================
1      27      load, the Gold generator still running
2      79      E(0), reads
3      131     E(0), pipeline tail
4      183     E(1), reads
5      235     E(1), pipeline tail
6      287     C(A), reads
7      339     C(A), pipeline tail
8      391     E(B), reads
9      443     C(B), lead before the first read
10     495     C(B), pipeline tail
11     547     E(A), reads
12     599     E(A), pipeline tail
=====  ======  ==========================================

The old replay, with its 200-cycle reset at 9/16 of the passes, reaches the core in the ranking
(``RANK_SCAN``), not in a pass.

A copy of the sequencer whose state register ignores a reset during ``PASS_READ`` passes every run of
the old testbench and fails ``core_reset`` of the new one at the second place, with these first lines:

::

    job 7: core reset 79 cycles after its pilot_last
    MISMATCH at 4517.009 ns, cycle 5081: pilot_ready not high 8 cycles after the core reset
    MISMATCH at 4672.584 ns, cycle 5256: estimate beat of job 8 before its pilot_last

Lane start-up
-------------

``lane_start_tb`` ran from four start seeds on the current lane and on the lane before its
assertions waited for the reset (the parent of commit 228b88b, which added ``reset_seen``), each through
``tests/unit/lane/run.sh --dut``.

====  ================================  ==========  ==========================================================
seed  cycles with a request, of 24      lane now    lane before
====  ================================  ==========  ==========================================================
1     7                                 pass        fail, ``lane 0: tap write meets a tap read`` and
                                                    ``lane 0: tap write of n = x more than 12 cycles after its
                                                    last read``
2     4                                 pass        fail, the same two assertions
3     5                                 pass        fail, the latency assertion alone
4     5                                 pass        fail, the same two assertions
====  ================================  ==========  ==========================================================

The simulator exits with status 1 on the old lane, and the script reports ``lane: 1 passed, 4
failed``. The residual assertion cannot fire here, because ``res_rd`` is an input that the bench holds
low.

Throughput figure
-----------------

``FIGURE chunk_cycles`` now spans the first two jobs of ``workload``: 4,509 cycles, two jobs of 2,253
with 3 cycles between them (the longest single job, the figure before, is 2,253). With a case folder
that holds only the first job, the run fails with
``MISMATCH at 2633.970 ns, cycle 2962: the figure needs two complete jobs at the start of the run``.

Runs
----

========================================  ====================================================
command                                   result
========================================  ====================================================
twelve runs in Verilator                  all ``BENCH PASS``, 1.42 s together, ``core_reset``
                                          the longest at 0.34 s
twelve runs in the simulator              all ``BENCH PASS``, exit 0
``make unit-test``                        every unit test passes, lane 5 of 5
``make bench`` (sign-off lock, design,    PASS, bench runs 1.6 s together, figure
bench, coverage and mutants, 3 jobs)      ``bench_chunk_cycles=4509``, mutants 28 of 30 and 18
                                          of 20 caught, the same four survivors
========================================  ====================================================

The default arm of the sequencer's state decode (``rtl/seq_ctrl.sv``, ``default: begin`` of the
``state`` case) is still the one point that coverage misses, and it needs an exclusion because no
input reaches it. Not run: gate-level simulation of the new runs, which the whole sign-off does.
