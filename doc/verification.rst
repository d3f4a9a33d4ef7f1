Eldfell-CE verification
=======================

The block is verified against a bit-exact NumPy reference model of the Eldfell-CE specification. The
model's generator writes the stimulus and the expected output of every testbench run into
``tests/cases``, and the self-checking top-level testbench compares every output beat, data and
sideband, with those files.

Testbench runs
--------------

Each run is selected with ``+test=NAME`` and ends with ``BENCH PASS`` or ``BENCH FAIL``. Every run has a
watchdog.

============  ====================================================================================
run           what it shows
============  ====================================================================================
workload      full configuration, jobs back to back, ``est_ready`` high, pass-through traffic on
              every cycle. Prints ``FIGURE chunk_cycles N`` (section Throughput figure).
partial       two lanes, eight layers, one symbol, one round, jobs offered at the workload's interval,
              the same pass-through traffic. The run lasts until the last interval has run out, so
              that a power window over it holds whole intervals.
idle          clocks running, no job, pass-through quiet
stalls        random ``est_ready`` with single-cycle drops, gaps in ``pilot_valid``
core_reset    a core reset alone in mid-traffic, then an access on every port in the first cycle
              after it ends. The pass-through is checked at exactly two cycles through the reset.
              Twelve short resets follow in the passes of a replayed job (section Core resets
              in the passes).
apb_reset     an APB reset alone in mid-traffic, then an access on every port in the first cycle
              after it ends
banks         bank alternation with different slots and masks, a write to a committed bank, a
              release with the core clock stopped, which must stay releasing until it runs
length        jobs one RE short, one RE long and two REs long, a chunk beyond the carrier, a job
              on an uncommitted bank
short_chunk   chunk 17 of a 273-PRB carrier with a nonzero CRB offset, chunk 17 with CRB0 = 410
              (the longest pilot jump), and a one-identity job right after reset
ranking       equal-power identities, a layer just under the threshold, the threshold in a short
              chunk, and a layer that ties the other identity and then sits exactly at the threshold
low_papr      the low-PAPR option with different scrambling IDs per n_SCID
extremes      16-bit samples and 10-bit coefficients at their extremes
============  ====================================================================================

All twelve runs together take under 2 s in Verilator, against the 40 s that sign-off allows.

Throughput figure
-----------------

``FIGURE chunk_cycles N`` is the time in cycles from the first accepted pilot beat of the workload
run's first job to the last accepted estimate beat of its second job. The two jobs run back to back,
16 PRBs, 16 layers, two symbols, two identities and two rounds each, so the figure is the time that
four receive streams of one chunk take at three lanes. The run measures 4,509 cycles, two jobs of
2,253 cycles with 3 cycles between them, against the 7,500 that the requirements allow. The run
fails when it has fewer than two complete jobs to measure.

The run also prints the longest single job, which is no longer the figure.

Core resets in the passes
-------------------------

The ``core_reset`` run replays its complete job with the most passes (4 PRBs, two identities, two
rounds, six passes) twelve times, each time with a core reset of 10 cycles in its passes, and each
time follows it with the same job whole. The resets sit at twelve points spread evenly over the time
from the job's ``pilot_last`` to its drain, measured on the job's first, undisturbed run. Most of them
start and end within one pass, in its reads or its pipeline tail. The whole job is offered in the
cycle in which ``rst_n`` rises, it must be accepted once ``pilot_ready`` rises within 8 cycles, and
every estimate beat is compared with the model's, as for any other job. The job's bank stays
committed through the reset, so no APB access delays the replay.

The replay before them, with a reset of 200 cycles and the register checks during it, stops the job
in its ranking.

Lane start-up
-------------

The lane unit test (``tests/unit/lane/run.sh``, also run by ``make unit-test``) runs a second bench,
``lane_start_tb``, from four arbitrary start states. Each starts with the lane's control flops
forced to random values from a seed and released, every command input idle and ``rst`` low for 24
cycles, then resets the lane and idles for 64 cycles. The run passes when no assertion of the lane
fires and no tap write, residual write or tap fetch happens after the reset. It fails when the random
start raised no such request before the reset, because it would then show nothing. The bench forces
the start state because the simulator starts every register unknown rather than random, and an
unknown request fires no assertion.

The lane's three schedule assertions wait until the synchronized reset has been seen high. With the
lane as it was before that change, every one of the four starts fails on a collision or latency
assertion (run record Mutants answered, section Lane start-up).

Mutants
-------

The sign-off mutant check leaves four survivors. Each changes no output of the block in any cycle under
the interface's rules, so no test can catch it. The argument for each is below, and the run record
Mutants answered gives the twin simulations that back it.

==========================================  ===============================================================
mutant                                      why no output changes
==========================================  ===============================================================
whole set 1, lane 0 estimator, bit 294 of   The multiplier input register shifts the next channel into
``channels`` stuck at 0 in the shift        position 0. Only the fourth shift after a load moves the
                                            damaged copy to position 0, and by then ``mul_valid`` is low,
                                            so the product register does not take it. The next load
                                            replaces all four channels. The copy reaches a product only
                                            when ``scan_en`` opens the gates in the middle of a pass, where
                                            the block has no function to check.
whole set 2, lane 2 canceller gate without  The sequencer sets ``canc_gate_en`` at the first clock edge of
its reset term                              a core reset, so the reset term opens the gate for that one
                                            edge alone. The gated registers (``spread``, ``held``) have no
                                            reset and are written in every cycle of a cancellation pass
                                            before they are used.
control set 95, lane 2 ``pass_active``      ``pass_active`` only holds the lane's phase gates open and
without its reset                           qualifies the tap fetch with ``res_rd``. After a reset in a pass
                                            it stays high until the next pass ends, with ``res_rd`` low until
                                            that pass reads, so it opens gates of registers that are
                                            written before they are used. ``cancel_mode`` is cleared within
                                            the reset.
control set 102, ``next_active`` high for   The shared, generator and lane gates open one cycle early, in
``SETUP``                                   the ``SETUP`` cycle. The lanes of the last job, the generator
                                            and the pilot store are at rest then, and every register of
                                            theirs that the extra edge clocks keeps its value.
==========================================  ===============================================================

Coverage
--------

The runs reach every line and branch of the RTL that coverage counts except the default arm of the
sequencer's state decode. The state register resets to ``IDLE`` and takes only ``next_state``, which is
always one of the eleven named states, so codes 11 to 15 never occur from reset. The arm can be
reached only from a register that starts with such a code before the first reset, and the testbench
judges no output before reset. It needs an exclusion, not a test.

Case files
----------

Every run ``NAME`` has a folder ``tests/cases/NAME`` with three files, written by
``model/gen_cases.py``.

``jobs.txt`` has one job a line, with these fields in decimal, separated by spaces:

======  ================  ===================================================================
field   name              meaning
======  ================  ===================================================================
1       bank              ``pilot_bank``
2       chunk             ``pilot_chunk``
3       tag               ``pilot_tag``
4-11    prbs crb0 slot    bank fields CARRIER and SLOT, in the order of the register table
        first_symbol
        two_symbols
        two_identities
        low_papr
        two_rounds
12-15   nid0_scid0        bank fields NID0 and NID1
        nid0_scid1
        nid1_scid0
        nid1_scid1
16-17   nscid0 nscid1     bank field SCID
18-19   layer_mask        bank field MASK
        lane_mask
20-22   c0 c1 c2          bank field COEF, signed
23      threshold         bank field THRESHOLD
24      in_beats          pilot beats of the job in ``in.hex``, the last one with ``pilot_last``
25      out_beats         expected beats of the job in ``out.hex``
26      event             0 none, 1 core reset during the load (job lost, ``out_beats`` is 0),
                          2 APB reset during the job (the job completes, and the banks must be
                          written again before the next job), 3 the bank is left uncommitted
======  ================  ===================================================================

``in.hex`` has one pilot beat a line, the jobs one after another: ``pilot_last`` in the first hex
digit, then ``pilot_data`` (``8 * LANES`` hex digits).

``out.hex`` has one expected estimate beat a line, 40 hex digits (160 bits):

=========  ==============
bits       field
=========  ==============
127:0      ``est_data``
132:128    ``est_chunk``
136:133    ``est_tag``
139:137    ``est_lane``
145:140    ``est_n``
146        ``est_comb``
147        ``est_identity``
148        ``est_last``
149        ``est_error``
=========  ==============

Status loop of release 1.2
--------------------------

Release 1.2's status loop (specification, section Status loop) has a bench of its own,
``status_loop_tb``, in the release 1.2 patch. It runs jobs so that BUSY and READY change often, polls
CORE_STATUS as a driver would, and watches ``core_status`` and the loop through two bound checkers
(``status_loop_checks.sv``), so that the bench itself touches only ports. Its checks:

- coherence and age: every read returns a BUSY and READY pair that ``core_status`` held in one
  ``clk`` cycle no more than 8 ``apb_clk`` cycles before the read completes;
- resets: core resets of 8 to 12 ``clk`` cycles and APB resets placed at six phases of the loop, no
  pair from before a reset, BUSY 0 and READY 0 until a new pair within 12 ``apb_clk`` cycles of the
  pin's rise, and ``apb_slverr`` with 0 in a core reset;
- the held pair is static at every load from the acknowledge that the APB side uses until the load;
- a bank's STATE never reads free in a poll whose CORE_STATUS reads its BANKb_SEEN as 1, with the
  core clock stopped and restarted in one release of three.

``sync_2ff_random.sv`` replaces ``sync_2ff`` in this bench's build alone. With ``+model=1`` the
loop's two synchronizers, and on release 1.1 the BUSY and READY synchronizers, take one more edge
at random when their input changed just before it; every other synchronizer keeps its timing.

==============  ==========  =================================================
run             model       on release 1.2
==============  ==========  =================================================
coherence 1, 2  on, off     every read coherent and within the age bound
core_reset 3, 4 on, off     resets at every phase, held pair static at loads
apb_reset 5, 6  on, off     the same for APB resets
release 7, 8    on, off     STATE free never with BANKb_SEEN 1
==============  ==========  =================================================

``make eco-loop-bench`` runs the eight runs on the patched RTL, where each must pass, and on release
1.1's RTL, where the four runs with the model must fail: there a read returns BUSY and READY both
set, a pair that the core never held. The bench stays out of sign-off's configurations: sign-off compiles
the design's own ``sync_2ff`` and not the model, and its mutant runs read the RTL through
Yosys, where the bound checkers find no ``apb_regs`` or ``seq_ctrl`` to attach to, so the bench fails
there by its own rule that an unbound checker is a failure.

The locked testbench runs unchanged on the patched RTL. Its ``banks`` run reads CORE_STATUS as 0 as
soon as a release ends after the core clock restarts, and release 1.2 may still read READY from the
first core cycle after the restart, up to 8 ``apb_clk`` cycles old. The run stands open in
``signoff/pending``, and coverage and mutants of the patched RTL run in
``signoff/eldfell_ce_eco_stand_in.toml``, which leaves that run out.
