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
              Twelve short resets follow in the passes of a replayed job, and 24 in its load and
              drain (section Core resets in the passes).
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

Then the same job is replayed 24 more times in pairs, the first of each pair with a 10-cycle core
reset at one of twelve beats of its 96-beat load, with ``pilot_valid`` high in every cycle, or at one
of twelve points of its drain, where ``est_valid`` is high. Cycle n of a reset begins at the n-th
``clk`` edge after ``rst_n`` falls, and ``pilot_ready`` and ``est_valid`` must be low from cycle 2 on
(``ready in reset``), so that no beat is taken or sent at the third edge or later. The estimate
beats that leave before a reset in the drain are counted as the job's. Over the run's 38 resets both
are low from cycle 2 at the latest. The fault ``ready_in_reset`` shows the check failing (section
Status loop bench).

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

Register file unit test
-----------------------

The unit test of ``apb_regs`` (``tests/unit/apb_regs/run.sh``, also run by ``make unit-test``) drives
the register file alone at 3, 4 and 5 lanes with two seeds, against a model of the core's side of
the status loop. It compares the loop's registers with the specification's table in every cycle and
ends each release by the rule of section Status loop, found from the record of the core's sends: the
step made for the release, the first arrival that echoes it, and the loaded word. Its pair case
releases both banks in consecutive accesses, with and without a word in flight, either bank first,
and holds the first release to 6 or 10 cycles and the second to 14 (``pair bound``). On the present
RTL the first release takes 6 cycles and the second 8 without a word in flight and 9 with one. The
model has no synchronizer that takes an extra edge, so the 10 and 14 cycle bounds are not approached
here. On the register file before the mend and with ``release_held_by_other_bank`` planted, all six
runs fail, on the pair bound and on a release held after its answer.

Mutants
-------

The sign-off mutant check leaves five survivors. Four change no output of the block in any cycle under
the interface's rules, so no test of the main testbench can catch them. The argument for each is
below, and the run record Mutants answered gives the twin simulations that back it. The fifth,
whole set 29, makes the refresh wanted in every cycle outside the first after a clear, so the loop
asks the core for a fresh word whenever the last one is answered. Every word and release still
keeps the interface's bounds at the ports, and the unit test of ``apb_regs``, which compares
``status_refresh`` with the specification's register table in every cycle, catches it; the
configuration plants it as the fault ``refresh_always_wanted``.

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

Status loop bench
-----------------

The status loop (specification, section Status loop) has a testbench of its own, ``status_loop_tb``
in ``tb/``. It runs jobs so that the CORE_STATUS word changes often, polls CORE_STATUS and the banks'
CTRL as a driver would, stops the core clock, and resets either domain at chosen phases of a send.
Bound checkers record every word that ``core_status`` held and every send and load of the loop
(``status_loop_checks.sv``), so that the bench itself drives and reads only ports. Each failure
carries a tag, and each run ends with its failures by tag:

================  =================================================================================
tag               check
================  =================================================================================
coherence         every read returns a word that ``core_status`` held in one ``clk`` cycle, and READY
                  1 never comes with both BANKb_SEEN 0
age               the word read is no older than 7P + 3p (37.7 ns), or 9P + 4p (48.6 ns) with the model
freshness         a word that the core has held for F cycles (8, or 10 with the model) is what every
                  read returns
DR-23             after a bank's STATE reads free, no read returns READY 1 or that bank's BANKb_SEEN 1
                  until it is committed again, with the core clock running and stopped
DR-24             a bank released during a clock stop stays releasing until, after the restart, a
                  word that shows its release has been loaded
stale release     with the core clock stopped 0 to 4 edges after a COMMIT and the bank released, STATE
                  reads releasing throughout the stop, a SLOT write is refused, and the job offered
                  at the restart carries the committed slot's estimates or is empty
APB reset unseen  after an APB reset inside a clock stop, idle or 0 to 10 edges into a job, no read
                  returns BANK0_SEEN 1 until the bank is committed again, and a job offered at the
                  restart with the core idle is empty or waits for the COMMIT
reset word        after every core and APB reset the word read comes to the core's within 10
                  ``apb_clk`` cycles of the clear's end (12 with the model), and no word from before
                  the reset is read after the clear
reset read        a CORE_STATUS read during a core reset completes with ``apb_slverr`` and 0
in-flight         ``status_held`` never changes between a toggle's change and the APB side's load or
                  pass of that level (outside an APB reset)
release bound     a bank released with both clocks running reads free within 10 ``apb_clk`` cycles of
                  its RELEASE write (outside the pair run)
pair bound        of two banks released in consecutive accesses, the first reads free within 6
                  ``apb_clk`` cycles of its RELEASE, or 10 with a word in flight at the RELEASE or
                  with the model, and the second within 14
pair state        a CTRL read in a pair reads releasing or free
pair stimulus     the pair run's job starts 8 to 12 ``clk`` cycles before the first RELEASE, and the
                  two RELEASE writes are back to back
sent word         every CORE_STATUS read outside a core reset returns the word that the loads due by
                  then leave, from the bench's record of sends
send rule         every send carries a word that differs from the held one or answers a refresh
deadlock          every release ends and every read completes within its poll limit
jobs, apb         every job's estimates and every APB response, as the main testbench checks them
================  =================================================================================

Here P is the ``apb_clk`` period and p the ``clk`` period. The age, freshness and reset-word windows
count only time with the core clock running. The first two cycles of an APB reset may read 0, which
the specification allows, and the bench counts those reads. The restart run takes its estimates from
job 1 of ``tests/cases/apb_reset`` (slot 7, first symbol 2, two symbols, two identities, two rounds,
96 beats), since its own case files would be new locked files.

``sync_2ff_random.sv`` replaces ``sync_2ff`` in this bench's build alone. With ``+model=1`` the
loop's three synchronizers take one more edge at random when their input changed just before it.
Every other synchronizer keeps its timing, because the main testbench's reset checks rely on it.

A release is timed only while both clocks run and no reset came in the ten ``apb_clk`` cycles
before it (twelve with the model). With the core clock stopped a release lasts until the word that
answers it arrives, and after a clear until the first word after it does, so those releases are
counted but not timed. For the sent word, the APB side takes a send at the third ``apb_clk`` edge
after the toggle changes, or at the fourth with the model. A read returns the word of the last send
that is surely loaded since the latest clear, or of a later send that may already be loaded. It
returns 0 only while no send is surely loaded since the clear.

``make loop-bench`` builds the bench at three lanes on the tree's RTL and runs fourteen runs, and
``make ce4-loop-bench`` runs the same fourteen at four lanes on the derivative's copy. Every run must
pass. The runs of commit 02edca9, in ``apb_clk`` cycles (reads checked against the record of sends,
of them the reads of a word 0 that the core sent, and the largest age read; in the release runs the
latest STATE read that still found a bank releasing, limit 10; in the pair runs the latest read that
still found the first bank and the second bank releasing):

==============  =====  ================================  ================================
run, seed       model  three lanes                       four lanes
==============  =====  ================================  ================================
coherence 1     on     pass, 3,836 reads, age 7.59       pass, 3,864 reads, age 7.51
coherence 2     off    pass, 3,818 reads, age 5.68       pass, 3,818 reads, age 5.68
core_reset 3    on     pass, 5,029 reads, age 7.60       pass, 4,971 reads, age 7.43
core_reset 4    off    pass, 4,974 reads, age 5.79       pass, 4,974 reads, age 5.79
apb_reset 5     on     pass, 4,485 (194 of 0), 7.27      pass, 4,412 (204 of 0), 7.64
apb_reset 6     off    pass, 4,418 (233 of 0), 5.64      pass, 4,418 (233 of 0), 5.64
release 7       on     pass, 5,636 reads, release 7.0    pass, 5,527 reads, release 7.0
release 8       off    pass, 5,562 reads, release 7.0    pass, 5,562 reads, release 7.0
clock_stop 9    on     pass, 5,169 reads, age 7.57       pass, 5,245 reads, age 7.75
clock_stop 10   off    pass, 5,007 reads, age 5.80       pass, 5,007 reads, age 5.80
restart 11      off    pass, 136 reads, age 2.84         pass, 136 reads, age 2.67
restart 12      off    pass, 136 reads, age 2.67         pass, 136 reads, age 2.84
pair 13         on     pass, 1,064 reads, 8.0 / 12.0     pass, 1,048 reads, 8.0 / 12.0
pair 14         off    pass, 967 reads, 6.0 / 8.0        pass, 967 reads, 6.0 / 8.0
==============  =====  ================================  ================================

The pair run makes about 210 pairs, at least 12 of each kind (bank 0 or bank 1 first, a word in
flight at the first RELEASE or not), and counts a pair by the condition that held at the first
RELEASE's edge. It reads the first bank's CTRL back to back until it reads free, then the second
bank's, so its figures move in steps of two cycles. With the model, a first release with no word in
flight lasts up to 8 cycles, because the refresh synchronizer can take an extra edge that the
commit synchronizer does not, and the core then sends the changed word before it answers the
refresh. The second release reached 12 of its 14 cycles with the model. On the RTL before the mend
the first release ran to 8 cycles with no word in flight and 12 with one, and both pair runs fail.

In the restart run's five releases, the job at the restart was empty when the clock stopped 0 or 1
edges after the COMMIT and copied the committed bank at 2 to 4.

The loop bench reaches sign-off through the ``[[fault]]`` entries of ``signoff/eldfell_ce.toml``
and ``signoff/eldfell_ce4.toml``. Each plants one fault in a copy of the sources, and the named
command must fail on it with the named word:

==========================  ====================================================================  ===========================
fault                       deliberate bug                                                        caught by
==========================  ====================================================================  ===========================
send_before_taken           the core sends before the APB side has taken its toggle level         in-flight
held_changes_in_flight      the held word follows ``core_status`` while a send is in flight       in-flight
no_refresh                  no refresh after a clear                                              reset word
no_clear_apb_reset          the word is not cleared in an APB reset                               reset word
no_clear_core_reset         the word is not cleared in a core reset                               reset word
release_on_level            a release ends on a per-bit synchronized BANKb_SEEN level             DR-23
no_slverr_core_reset        a read in a core reset completes without ``apb_slverr``               reset read
release_stuck               a bank counts as seen whenever a word is loaded                       deadlock
refresh_seen_stuck          the core's late refresh reads 1                                       reset word
stale_release               a release ends on any loaded word that shows the bank unseen          stale release
apb_reset_unseen            the core's view of the APB reset asserts only through its             APB reset unseen
                            synchronizer
ready_in_reset              ``pilot_ready`` is its register alone, high in the first cycle of     ready in reset (main
                            the synchronized core reset                                           testbench)
refresh_always_wanted       the refresh is wanted in every cycle, as drawn mutant 29 makes it     ``status_refresh`` (unit
                                                                                                  test of ``apb_regs``)
release_count_seen          a release counts its six cycles only while the bank is not seen       release bound (four lanes)
first_load_dropped          the APB side passes on, unloaded, a toggle level that arrives in      sent word (four lanes)
                            the first cycle after a clear
resend_unchanged            the core sends whenever no send is in flight                          send rule (four lanes)
release_held_by_other_bank  a release ends only while the shared refresh is closed, so a later    pair bound (three and
                            RELEASE of the other bank holds it                                    four lanes)
==========================  ====================================================================  ===========================

Known weaknesses of the bench: the reset-word check relies on the bound checkers' record of sends,
and accepts the cleared word 0 for up to 11 cycles after a clear (13 with the model) and for three
cycles after an APB reset pin falls. Outside the pair run the release bound is 10 cycles, the
interface's bound with a word in flight. The pair run holds the 14-cycle bound of a release made
while another request is outstanding. A STATE read comes about every four ``apb_clk`` cycles in a
release outside the pair run, so a release that overruns its bound by less than that can pass
unseen once. The STATUS register is not checked. The
restart run is in the list with the plain synchronizer only: with ``+model=1`` it fails on the
repaired RTL (in-flight) on every seed tried, because the model takes its extra edge at the first
edge after a clock stop for an input that settled long before, which a synchronizer does not do.
The core side's clear after an APB reset inside a stop lasts the two edges of ``reset_sync``, as
many as the taken level's synchronizer takes, so it has no margin over a synchronizer that took an
extra edge on a settled input. The loop bench's own core-reset check of the handshakes keeps the
older bound of three cycles.

Four-lane bench
---------------

The testbench serves both the three-lane block and the four-lane derivative ``eldfell_ce4``. Two
defines choose the variant, and their defaults give the three-lane bench with its runs, checks and
printed lines as they were:

=================  ==============  ===============  =============================================
define             default         ``eldfell_ce4``  what follows from it
=================  ==============  ===============  =============================================
``ELDFELL_LANES``  3               4                ``LANES``, the width of ``pilot_data``, the
                                                    PARAMS and LANE_MASK checks, the case folder,
                                                    the jobs that the figure spans and the partial
                                                    run's interval
``ELDFELL_TOP``    ``eldfell_ce``  ``eldfell_ce4``  the module instantiated as ``dut``
=================  ==============  ===============  =============================================

The derivative's design description (``ce4/design.json``) passes both defines to sign-off's bench
and names its case folder. The bench reads ``tests/cases`` at three lanes and ``tests/cases/lanesN``
at any other lane count (``+cases=DIR`` still overrides it). You write the four-lane cases with::

    python3 model/gen_cases.py --lanes 4

which takes the same runs and seeds as the three-lane cases and leaves those as they are. Three of
the runs end with jobs of their own at four lanes (section Mutants at four lanes).

At four lanes one job carries four streams of one chunk, so ``FIGURE chunk_cycles`` runs from the
first accepted pilot beat of the workload run's first job to that job's last accepted estimate
beat. It measures 2,446 cycles against the 7,500 allowed. That is 193 cycles more than a
three-lane job: the drain sends 768 beats instead of 576, and the ranking sums one more lane. The
workload run still offers its three jobs back to back, 2,449 cycles apart. At three lanes the figure
spans the first two jobs, as before (4,509 cycles).

The partial run enables lanes 0 and 1 of the four and offers its jobs at the workload run's
interval, which the bench takes as 1,677 cycles plus 193 for each lane (2,256 at three lanes and
2,449 at four). All twelve runs pass at four lanes in sign-off's bench check (16 of 16 items), with
about 2 s of simulation together.

With the defines at their defaults, every run prints the same lines as with the bench before the
defines, ``FIGURE chunk_cycles 4509`` among them.

The status loop bench takes the same two defines (section Status loop bench).

Mutants at four lanes
~~~~~~~~~~~~~~~~~~~~~

The derivative's mutant check draws its own mutants from the four-lane RTL. Its first run left six
survivors. Three of them changed an output that no four-lane job reached, and the four-lane cases
now end with jobs that catch them (Four-lane testbench cases). The three-lane cases are locked,
so those jobs are written at the other lane counts only. With them the check catches 30 of 30 of
the whole set and 17 of 20 of the control set, and coverage passes 7 of 7 items with the four
exclusions that the configuration already had.

==========================================  ===================================================================
mutant                                      answer
==========================================  ===================================================================
whole set 0, lane 1 power total of layer    Caught by the ranking run's last job, whose layer 15 total is
15, bit 0 inverted                          exactly the threshold product with lane 1's share odd, so the
                                            layer drops out.
whole set 2, lane 3 smoother, bit 9 of the  Caught by the extremes run's window 160, -161, 209. Every other
operand of an upper digit of C0 stuck at 1  window of the runs has upper digits of 0 or +-2 only in C0.
control set 91, ``job_empty_reg`` never     Caught by the length run's one-beat empty job, which reads
set                                         ``est_error`` 0. The runs' other empty jobs all carry a length
                                            error as well, which sets ``est_error`` by itself.
control set 95, the generator's slot term   No output changes. The term follows ``job_cfg``, which changes only
loaded at every edge                        at a job's first beat, and the generator's clock runs only from
                                            that job's start to its ``gen_done`` and in a reset, so every value
                                            used equals the one loaded at start.
control set 97, the core sends whenever no  The locked testbench cannot tell: the word is sent again
send is in flight                           unchanged, so every read and every release stays within the
                                            interface's bounds. The loop bench's send rule catches it, and the
                                            configuration plants it as the fault ``resend_unchanged``.
control set 104, ``est_out``'s gate open    No output changes. Outside a drain nothing is issued or buffered,
in every cycle                              so every register of ``est_out`` either holds by its own enable or
                                            shifts a side pipeline that no valid beat reads.
==========================================  ===================================================================
