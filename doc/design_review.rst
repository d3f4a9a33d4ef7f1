Eldfell-CE design review
========================

The plan was reviewed before design work by reviewers who had no part in it, working concrete cases
through it by hand. A second review of the plan and the requirements added cases R-1 to R-4. Every
case below held for the plan as first written, and the plan was changed as the fix column says. The
last column names the test, assertion or run that covers it. Testbench runs are named as in the
Eldfell-CE verification document.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The last read of an estimation pass completes estimates N-3 to N-1 at once (six tap words). A
       direct-form smoother wrote the last of them 17 to 19 cycles after the read, and the next pass,
       started after a fixed count, met those writes on the single-port tap SRAM.
     - high
     - Transposed smoother with the same 12 multipliers, a pipeline table with the burst inside 12
       cycles, comb 0 first, and each pass started when every active lane reports its last write.
     - Latency assertion on every tap write in the lane, back-to-back passes in ``workload``.
   * - DR-2
     - A 273-PRB carrier ends with a one-PRB chunk (three values of n). Processing 48 values with
       zero padding scaled a flat channel by 0.6 to 0.8 near the edge and drained stale words.
     - high
     - Carrier size in the bank, ``P = min(16, PRBS - 16 chunk)``, and every length, mirror point and
       the drain follow from P.
     - ``short_chunk`` (chunk 17 of 273 PRBs), bit-exact.
   * - DR-3
     - Tap scale, despreading shift, coefficient format and rounding were open. The LS scale clipped
       legal input, nine fraction bits could not express 1.0, and NumPy rounds half to even.
     - high
     - Multiply by (a - jb)/2 so taps are H/sqrt(2), add-and-subtract re-spreading, coefficients
       with one integer bit, one rounding point in estimation and one in cancellation, written as
       ``(x + 2^(s-1)) >> s``.
     - Model tests at full scale and on ties, ``extremes``.
   * - DR-4
     - A core reset alone after an even number of toggle-handshake commits left the core on reset
       defaults while APB read back the programmed values. An APB reset could tear a copy.
     - high
     - Bank state crosses as synchronized levels, each reset is crossed into the other domain, the
       core holds ``pilot_ready`` low until it sees a committed bank, and keeps a copied job through
       an APB reset.
     - ``core_reset``, ``apb_reset``, each with an access on every port in the first cycle after.
   * - DR-5
     - With the pass-through in the reset core domain, a 20-cycle core reset lost 20 PUSCH beats.
     - high
     - Pass-through stages have no reset and no gate.
     - ``core_reset`` checks ``pt_out`` against ``pt_in`` two cycles earlier on every cycle.
   * - DR-6
     - All lanes ran in lockstep with no selection, so the partial case still loaded and drained four
       lanes, and a one-identity job drained unwritten words.
     - high
     - Active-lane mask with gated, skipped lanes, a drain of written words only, and zero taps
       outside the layer mask.
     - ``partial`` (bit-exact, power ratio), one-identity job after reset in ``short_chunk``.
   * - DR-7
     - About 6 pJ a cycle stayed clocked at idle against 23 pJ at full load (27%).
     - high (estimate)
     - Lane and shared gates above the phase gates, 98% of own flops gated.
     - Power estimate on the first netlist, then the power scripts on the routed design.
   * - DR-8
     - The pilot index ignored the carrier's CRB offset, so every pilot was wrong when the carrier
       did not start at CRB 0.
     - medium
     - CRB of PRB 0 in the bank, jump of ``1600 + 12 (CRB0 + 16 chunk)`` bits.
     - ``short_chunk`` with a nonzero CRB0.
   * - DR-9
     - The slot number changes every slot, but configuration applied at some job boundary.
     - medium
     - Two banks, selected per job and copied at its start, and a committed bank refuses writes.
     - ``banks``, including a write to a committed bank.
   * - DR-10
     - Nothing on the output named the job, and a lane-by-lane drain gave the first complete matrix
       at beat 720.
     - medium
     - Sideband on every beat, n-major drain.
     - Every run compares each beat's sideband.
   * - DR-11
     - With the low-PAPR option comb 1 uses the other n_SCID. The plain sequence estimated a unit
       channel on port 1002 as 0.03.
     - medium
     - Bank bit that switches comb 1's sequence (see R-2).
     - ``low_papr``.
   * - DR-12
     - With 15 um minimum segments the SRAM row did not fit the outline at four or five lanes.
     - medium
     - No minimum segment, taps at both ends of each row segment, narrow pass-through strips.
     - Floorplan check in CI, congestion map of the first global route.
   * - DR-13
     - SRAM inputs need 55 ps of derated hold, more than a scan flop's clock-to-output at FF, on
       1,104 inputs.
     - medium
     - SRAM clock pins on their own branch, about 20 ps early.
     - Fast-corner hold in the sign-off run, hold-buffer count in the run record.
   * - DR-14
     - Three or more beats are in flight from the tap read to the output register, and a two-entry
       skid buffer dropped one on a single-cycle ``est_ready`` drop.
     - medium
     - ``est_out`` holds every beat in flight.
     - ``stalls``.
   * - DR-15
     - After a mid-load core reset the stream and a fixed count fell out of step.
     - medium
     - ``pilot_last`` ends every job, missing REs read as zero, extra ones are dropped, and the job
       carries ``est_error``.
     - ``length`` (one RE short, one long).
   * - DR-16
     - Whole-sample and half-sample mirroring differ at n = 0, 1, N-2 and N-1, and interpolation
       needed values beyond the chunk.
     - low
     - Whole-sample mirror, edge estimate held in interpolation.
     - Bit-exact comparison in every run.
   * - DR-17
     - With no defined power measure or tie rule, equal strongest layers could flip the order.
     - low
     - Measure of ``|I| + |Q|`` per estimate, 26-bit totals, ties to identity 0.
     - ``ranking``.
   * - R-1
     - Registers are reset synchronously, but the gates in front of them are closed at power-up, so
       state behind a closed gate kept random values through reset and could start a pass early.
     - high
     - Every clock gate of a domain is held open while that domain's synchronized reset is
       asserted. A reset lasts at least 8 cycles with the clock running.
     - Gate-level simulation from random starts, and the four-state check after reset.
   * - R-2
     - With the low-PAPR option, TS 38.211 section 6.4.1.1.1.1 switches the scrambling ID together
       with n_SCID, and the pilot store had no room for a separate comb 1 sequence.
     - high
     - Each identity holds both scrambling IDs, comb 1 selects ID and n_SCID together, and the store
       holds 2 identities x 2 combs x 2 symbols x 96 values.
     - ``low_papr`` with IDs 100 and 200, model test.
   * - R-3
     - A threshold on the layer sum dropped a layer in the one-PRB last chunk that full chunks kept,
       because the sum covers 3P estimates.
     - medium
     - The threshold is per estimate and per lane, scaled by N and the number of active lanes.
     - ``ranking`` (short chunk), model test.
   * - R-4
     - A chunk at or beyond the carrier end gave P = 0, so no lane reported a last write and the
       sequencer waited for ever.
     - high
     - Empty job: input dropped through ``pilot_last``, no pass, one zero beat with ``est_error``
       and ``est_last``.
     - ``length`` (chunks 17 and 18 of a 272-PRB carrier).

The plan of release 1.2 (a coherent CORE_STATUS by ECO) was reviewed in the same way against the
release 1.1 RTL, interface, flow document, testbench and sign-off configuration. Loop bench runs are
named as in ``make loop-bench``. DR-23 to DR-26 come from the review of the plan's revision after
the first ECO run, and DR-18 to DR-20 name the first loop where the revised one differs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-18
     - A core reset of 10 ``clk`` cycles ends before the APB side, behind its reset synchronizer,
       clears its request. The cleared core answers the old request and then the cleared one, two
       answers are in flight, and the held pair changes while one crosses. RTL simulation loads
       whole words, so no port check sees it.
     - high
     - The acknowledge echoes the level served, the request changes only when the synchronized
       acknowledge equals it, and the first pair after either reset is discarded. The loop bench
       found that not enough: a core reset now only pauses the core side, an APB reset clears its
       acknowledge, and the APB side waits three cycles after its clear (specification, section
       Status loop).
     - The loop bench's in-flight check at every load, in ``core_reset`` (8 to 12 cycles at six
       phases of the loop) and ``apb_reset``, with the model on and off.
   * - DR-19
     - A snapshot of the whole word would read BANKb_SEEN 1 for up to a round after the bank's
       release ended on the per-bit level.
     - high
     - The first loop made only BUSY and READY coherent and kept BANK0_SEEN and BANK1_SEEN per bit,
       which DR-23 showed wrong. The revised loop sends the whole word and ends the release on it.
     - As DR-23.
   * - DR-20
     - An extra cycle on every synchronizer also delays the reset synchronizers, and the locked
       bench's three-cycle reset check fails at random on both releases.
     - high
     - The random model acts on the loop's and CORE_STATUS's synchronizers only, and lives in the
       bench's file list alone.
     - ``make loop-bench``: the model's runs pass on the present RTL, and the locked bench runs on it
       without the model. The model's runs that fail on release 1.1's RTL ran in the release 1.2
       ECO's loop bench at commit 27e8337.
   * - DR-21
     - The start layout is filled, so new cells replace fill, repair may resize start cells, and the
       loop replaces BUSY and READY's synchronizers, each a start cell moved or removed.
     - high
     - ``[frozen]`` ``except`` names the renamed synchronizers and the removed logic with a reason.
       Sign-off's frozen check counts no fill cell.
     - The frozen check and its figures in the whole sign-off run of the release 1.2 ECO, at commit
       27e8337.
   * - DR-22
     - The routed repair pads hold to 0 ps, and in shift the links into ``apb_clk`` flops carry
       150 ps of hold uncertainty, so the new ends would miss at sign-off.
     - high
     - The new and changed ends are repaired to the recovery stage's guards in all four scenes,
       with 2 ps more at the new ends so that sign-off hold stays at release 1.1's.
     - The three-lane sign-off run (``signoff/eldfell_ce.toml``) at both corners in both modes. The
       repair of the new and changed ends ran on the release 1.2 ECO at commit 27e8337.
   * - DR-23
     - Bank 1 is released with the core clock stopped, so its six cycles run out first. After the
       restart the core's BANKb_SEEN falls, READY falls one ``clk`` later and a send follows, but the
       per-bit level ends the release first, and a read in between returns 0x2 with STATE free.
     - high
     - The whole CORE_STATUS word crosses as one, formed so that its bits change in one core cycle,
       and a bank leaves releasing on the loaded word (specification, section Status loop).
     - The locked testbench's ``banks`` run, and loop bench ``release`` (every release, clock running
       and stopped, model on and off): no read after STATE free returns READY 1 or that bank's
       BANKb_SEEN 1. Fault ``release_on_level``.
   * - DR-24
     - A job ends and the core sends its word, the last bank is released and the next word waits for
       the acknowledge, and the core clock stops before it arrives. With the per-bit release every
       read of the stop returns READY 1 with STATE free.
     - medium
     - The release ends on the loaded word, so the bank stays releasing through the stop. The
       specification and the integration notes state the stop rule.
     - Loop bench ``clock_stop``, which stops the core clock at every phase of a send, model on and
       off. Faults ``send_before_taken`` and ``held_changes_in_flight``.
   * - DR-25
     - An APB reset during a job: the core's one resend is the first answer after the APB side's
       clear and is discarded, so BUSY reads 0 for the rest of the job. A cleared acknowledge against
       a set toggle can leave the loop waiting for ever.
     - medium
     - When its clear ends the APB side takes the synchronized toggle as its own level and inverts a
       refresh, which the core answers with its current word. No answer is discarded.
     - Loop bench ``apb_reset`` and ``core_reset`` (APB resets, and core resets of 8 to 12 cycles, at
       every phase of a send, model on and off), checking the word after each reset against the
       core's. Faults ``no_refresh``, ``no_clear_apb_reset`` and ``no_clear_core_reset``.
   * - DR-26
     - The timer treats a clock gate with a constant-0 enable as a constant output, so spare flops
       behind such a gate stay unclocked, as tied clock pins do, and the check of the constraints
       stays open.
     - high
     - Spare flops hang from the nearest leaf of their domain's tree with room and slack, directly,
       and the clusters beside the APB registers from the ``apb_clk`` tree (flow document at commit
       27e8337, section Spare cells).
     - ``make eco-unclocked`` on the ECO's final layout (0 in both modes; 24 in each on the first
       loop's layout), and the ECO's sign-off check of the constraints, both on the release 1.2 ECO
       at commit 27e8337.

DR-27 to DR-30 come from the review of the four-lane derivative ``eldfell_ce4`` (specification,
section Four-lane derivative).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-27
     - Generalizing the testbench to a lane count changes a file against which release 1.2's patches
       are made. Generalizing the floorplan, grid, scan and clock tree scripts can move release 1.1's
       database, which is where the ECO starts.
     - high
     - The ECO's patches are brought to the generalized testbench only if they no longer apply, and
       the ECO's bench results stay the same. A script that cannot take the lane count without moving
       the three-lane results is left as it is, and the derivative gets a separate file for that step.
     - The three-lane testbench's runs and ``FIGURE`` lines equal to release 1.2's, and the rebuild
       comparison of DR-29.
   * - DR-28
     - At four lanes the core is about 36 um wider and 24 um taller, and lane 0's tap SRAM moves
       west. The tap read from lane 0 to ``est_out`` grows by about 72 um (314 to 386 um) and the
       sequencer's enables to lane 0 by about 48 um. The only four-lane placement measured before had
       a worst setup slack of -24.7 ps.
     - high
     - The derivative's first placement reports these path groups. A long path is fixed at its
       cause, for example by a register stage on each lane's tap-read word before ``est_out`` or by
       enables registered beside each lane, as a patch of the derivative together with the report
       that calls for it. The latency of 12 cycles is not touched.
     - Placed timing within 5% of the period, then the whole sign-off run.
   * - DR-29
     - A GDS stream carries the time at which it was written, so two builds from unchanged scripts
       differ in bytes.
     - medium
     - "Unchanged" means that the final DEF and netlist are equal byte for byte, and the GDS equal in
       geometry (a layout XOR with no difference), against the release 1.2 run.
     - That comparison, in the derivative's run record and in the release run.
   * - DR-30
     - With the core clock stopped a release lasts until the word that shows it arrives, so a fixed
       bound on a release's duration fails a correct design in the clock-stop runs. After an APB
       reset with the core idle and no bank committed, the core's true word is 0, so a check that
       rejects a word 0 once the refresh is due rejects a correct answer.
     - medium
     - The bound on a release's duration applies only while both clocks run. Each read is checked
       against the word that the core held, from the bench's record of sends, and not against 0.
     - The status loop bench at four lanes, with each new check seen to fail once on a deliberate
       bug.
