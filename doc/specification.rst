Eldfell-CE specification
========================

Eldfell-CE estimates uplink channels from type-1 DMRS (TS 38.211 section 6.4.1.1) for up to 16 layers
on two scrambling identities, one chunk of at most 16 PRBs at a time, and cancels the pilot
interference between the two identities. It is hardened as one flat ASAP7 macro on a 1.125 GHz core
clock and is configured over APB. The block has ``LANES`` estimator lanes (3 to 5). It is built with
3 as ``eldfell_ce`` and with 4 as the derivative ``eldfell_ce4``. A lane processes one receive stream
of the current chunk, so one job covers ``LANES`` streams. All lanes run in lockstep under one
sequencer and share one pilot sequence and one layer ranking.

The ports, registers and every behaviour seen at them are specified in the interface specification
(Eldfell-CE interface). This document gives the arithmetic, the processing schedule, the
microarchitecture, clocking and test. The floorplan of the six SRAMs (two a lane) and the outline
are derived in the Eldfell-CE layout flow (section Floorplan). Section Four-lane derivative gives what
differs in ``eldfell_ce4`` and derives its outline and budgets.

Notation
--------

``P`` is the number of PRBs in the chunk and ``N = 3P`` the number of estimate indices ``n``. A chunk
has ``12P`` subcarriers ``k`` per DMRS symbol. ``S`` is the number of DMRS symbols (1 or 2), indexed
by ``s``. Comb ``c`` is 0 or 1, and ``k' `` is 0 or 1. A subcarrier of the chunk is
``k = 4n + 2k' + c``. Layers are numbered ``L = 8X + 4c + 2t + f`` for identity ``X``, comb ``c``,
time-domain cover code ``t`` and frequency-domain cover code ``f``, so layer 4 is port 1002 of
identity 0.

All arithmetic is on two's complement integers. ``x >> s`` is an arithmetic shift (floor division by
``2^s``). ``sat16(x)`` clamps ``x`` to [-32768, 32767]. Rounding is always half-up, written as
``(x + 2^(s-1)) >> s``. I and Q are processed alike and separately.

Pilot sequence
--------------

For each identity ``X``, comb ``c`` and symbol ``s`` the pilot values come from the Gold sequence of
TS 38.211 section 5.2.1 with the initial value of section 6.4.1.1.1.1::

    nbar   = nscid[X] xor (low_papr and c)
    N_ID   = nid[X][nbar]
    l      = first_symbol + s
    c_init = (2^17 * (14 * slot + l + 1) * (2 * N_ID + 1) + 2 * N_ID + nbar) mod 2^31

Each identity carries both of its scrambling IDs (``nid[X][0]`` and ``nid[X][1]``) and its own
``nscid[X]``. With the low-PAPR option (TS 38.211 Rel-16, DMRS CDM group 1) comb 1 takes the other
``n_SCID`` and the scrambling ID that it selects. The CDM-group term of c_init is zero for type 1,
because the group number is 0 or 1. A slot has 14 symbols (normal cyclic prefix).

With ``x1(0) = 1``, ``x1(1..30) = 0``, ``x2(i)`` = bit ``i`` of ``c_init``, and the recursions of
section 5.2.1, ``g(i) = x1(i + 1600) xor x2(i + 1600)``. The pilot value ``m`` of the chunk
(``m = 2n + k'``, 0 to ``6P - 1``) is::

    q = crb0 + 16 * chunk
    M = 6 * q + m
    a = 1 - 2 * g(2M)       b = 1 - 2 * g(2M + 1)       pilot = (a + jb) / sqrt(2)

so the generator jumps ``1600 + 12q`` bits ahead of the sequence start. ``crb0`` is the common resource
block of the carrier's PRB 0, and the pilot index counts from subcarrier 0 of common resource block 0
(section 6.4.1.1.3). Chunks can therefore be processed in any order.

Estimation
----------

Estimation of identity ``X`` on one lane reads the chunk's REs ``y(s, k)`` from region P (raw pilots)
or region S (residual) of the lane's residual buffer. Missing REs of a short job read as zero.

1. Multiply by the conjugate pilot, at twice the LS scale::

       eI = a*yI + b*yQ
       eQ = a*yQ - b*yI

   ``e`` lies in [-65536, 65536].

2. Despread the four REs of each ``(n, c)`` into the four layers::

       wf(f, k') = -1 if f = 1 and k' = 1, else +1
       wt(t, s)  = -1 if t = 1 and s = 1,  else +1
       D(n, c, t, f) = sum over s < S and k' of wt(t, s) * wf(f, k') * e(s, 4n + 2k' + c)

   With one symbol, layers with ``t = 1`` do not exist and their ``D`` is 0. ``D`` needs 20 bits.

3. Smooth along ``n`` with the five-tap symmetric window and round once::

       refl(i) = -i            for i < 0
                 2(N - 1) - i  for i >= N
                 i             otherwise
       A(n) = sum over j = -2..2 of coef[|j|] * D(refl(n + j))
       T(n) = sat16((A(n) + 2^(h-1)) >> h),   h = 11 for S = 2, h = 10 for S = 1

   ``coef[0..2]`` are the bank's ``c0``, ``c1`` and ``c2``, signed 10-bit codes with one integer bit
   and eight fraction bits (value = code / 256, so 256 is 1.0). The window is mirrored about the edge
   sample (``x[-1] = x[1]``, ``x[-2] = x[2]``), and ``N >= 3`` always. The shift ``h`` removes the
   coefficient scale (8 bits), the factor 2 of step 1 and the despreading gain, so taps are stored at
   the scale of ``H / sqrt(2)``. With non-negative coefficients summing to 1, ``(A(n) + 2^(h-1)) >> h``
   lies in [-32768, 32768], so the only clip is 32768 to 32767. It needs ``e = 65536`` on every RE
   of the window (samples of -32768 in phase with the pilot).

4. Force to zero every layer outside the bank's layer mask and, with one symbol, every layer with
   ``t = 1``.

The tap word of ``(X, c, n)`` holds the four layers ``j = 2t + f`` of that identity and comb, layer
``j`` in bits ``[32j+31:32j]``, I in the low half and Q in the high half.

Power measure and ranking
-------------------------

During the first estimation of each identity in a job, each lane accumulates for each layer::

    pow(L) += |TI(n)| + |TQ(n)|        over n = 0 .. N-1

``T`` is the tap as written, after step 4, so a layer outside the layer mask (or with ``t = 1`` in a
one-symbol job) adds nothing.

The sequencer sums ``pow`` over the active lanes (26 bits). The strongest layer of identity ``X`` is the
largest total among its eight layers. Identity A is the one with the larger strongest layer, ties going
to identity 0, and B is the other. A layer ``L`` takes part in reconstruction when it is in the layer
mask and::

    total(L) >= threshold * N * active_lanes

The threshold is a bank field per estimate and per lane, so that the same setting serves a short last
chunk. The ranking and the selection are made once a job and hold for both rounds.

Cancellation
------------

Cancellation of identity ``X`` writes region S of every word of region P::

    j     = n - 1 if k' = 0, else n + 1, held to [0, N - 1]
    U(t,f) = 3 * T(X, c, t, f, n) + T(X, c, t, f, j)       0 for a layer that takes no part
    V      = sum over t, f of wt(t, s) * wf(f, k') * U(t, f)
    RI     = a*VI - b*VQ
    RQ     = a*VQ + b*VI
    y'     = sat16((4*y - R + 2) >> 2)

for each RE ``y`` of region P at ``(s, k = 4n + 2k' + c)`` with the pilot of ``(X, c, s, m = 2n + k')``.
``U`` interpolates linearly at weights 3/4 and 1/4 (at scale 4), the edge estimate being held beyond
the chunk. Re-spreading is by add and subtract only. Because cancellation always starts from region P,
round two re-estimates A with only B's interference removed.

Processing schedule
-------------------

A job runs in phases, and every active lane runs the same phase on its own stream.

==========  ===================================================================================
phase       work
==========  ===================================================================================
load        REs are accepted at one per lane per cycle and packed four to a word into region P
E(X)        estimation of identity X from region P or S, writing X's tap words
rank        sum of the power measures over lanes, order A and B, layer selection
C(X)        cancellation of identity X, writing region S
drain       the active lanes' written tap words leave on the estimate port, n-major
==========  ===================================================================================

With two identities the passes are E(0) and E(1) from region P, rank, C(A), then E(B) from region S.
With two rounds, C(B) and E(A) from region S follow. With one identity only E(0) runs. A job whose
chunk starts at or beyond the carrier's end, whose bank is not committed, or whose active-lane mask is
empty is an empty job: its REs are dropped through ``pilot_last`` and one beat with zero data,
``est_error`` and ``est_last`` leaves the block.

The load writes region P at address ``s * 48 + n`` and region S at ``96 + s * 48 + n``. The tap buffer
holds identity ``X``, comb ``c`` and index ``n`` at ``X * 96 + c * 48 + n``.

Cycle budget
------------

For ``LANES = 3``, 16 layers, two symbols and two rounds (``N = 48``):

============  ============================  =========
phase         cycles                        total
============  ============================  =========
load          2 x 192 REs                   384
passes        6 x (2 x 96 reads + lead 8 +  about 1,300
              pipeline tail)
rank          sum and compare               4
drain         48 x 12 beats                 576
============  ============================  =========

That is about 2,270 cycles for one chunk job (the workload run measures 2,253 for each). Four streams
of a chunk take two jobs at three lanes, and the workload run measures 4,509 cycles from the first
pilot RE of the first job to the last estimate beat of the second, against the 7,500 that the
requirements allow.
The margin covers sequencing gaps and output back-pressure. A job is finished, drain included, before the next
job's first RE is accepted. At four lanes one job carries all four streams (section Four-lane
derivative).

Microarchitecture
-----------------

==============  ====================================================================================
unit            job
==============  ====================================================================================
pilot_in        West-edge input register. Splits the bus into lanes, counts the job's REs against
                ``12 P S``, fills missing REs with zeros after an early ``pilot_last``, drops extra
                REs, and flags a length error.
gold_gen        Gold sequences for 2 identities x 2 combs x 2 symbols by jump-ahead with
                precomputed power-of-two transition matrices, filling the pilot store
                (8 x 96 QPSK values) during the load.
seq_ctrl        Job state machine, bank copy, pass schedule, ranking, and every clock-gate enable,
                each registered one cycle before use. It broadcasts the read schedule and the
                pilot bits to the lanes. A pass starts when every active lane has reported its
                last write.
lane            Residual SRAM, load packer, estimator (conjugate pilot, despreading, transposed
                smoother with 12 real multipliers, rounding), canceller, tap SRAM, power
                accumulators.
est_out         Reads the active lanes' tap buffers and drives the estimate port from a register at
                the east edge. It holds every beat in flight when ``est_ready`` falls.
pass_through    Two register stages on ``clk``, without reset or gating.
apb_regs        APB slave on ``apb_clk`` with the two banks and status.
sram_256x128    Wrapper of the kit's ``fakeram_256x128``.
clock_gate      Wrapper of the ICG cell, test enable on ``scan_en``.
sync_2ff        Two-stage synchronizer.
==============  ====================================================================================

Only the three wrappers instantiate cells. The configuration bank is described by the packed type
``bank_cfg_t`` of ``eldfell_pkg``.

Lane interface
~~~~~~~~~~~~~~

The sequencer drives the same commands to every lane from registers. The lane owns both SRAM ports.

====================  =====  ========================================================================
signal                dir    meaning
====================  =====  ========================================================================
clk, rst              in     core clock, synchronized reset (active high, synchronous use)
scan_en               in     test enable of the lane's clock gates
lane_gate_en          in     enable of the lane-level clock gate (registered, one cycle ahead)
load_gate_en          in     enable of the load packer's phase gate
est_gate_en           in     enable of the estimator's phase gates
canc_gate_en          in     enable of the canceller's phase gates
drain_gate_en         in     enable of the tap read register used by the drain
job_start             in     pulse; clears the power accumulators
job_two_symbols       in     S = 2 (held for the job)
job_nest[5:0]         in     N = 3P (held for the job)
job_coef0..2[9:0]     in     smoother coefficients (held for the job)
job_layer_mask[15:0]  in     bank layer mask (held for the job)
ld_valid              in     one RE for this lane
ld_data[31:0]         in     RE, I in [15:0], Q in [31:16]
ld_sym, ld_k[7:0]     in     symbol and subcarrier of the RE; pilot_in delivers every k in order
pass_start            in     pulse; pass fields below are valid from here to the end of the pass
pass_cancel           in     0 for E, 1 for C
pass_identity         in     X
pass_from_residual    in     E reads region S
pass_accumulate       in     E adds to the power accumulators
pass_include[7:0]     in     layers of X that take part in C (index 4c + 2t + f)
res_rd                in     read one word of the residual buffer this cycle
res_sym, res_n[5:0]   in     the word's symbol and index
res_pilot[7:0]        in     pilot bits of X for this word: {c1 k'1, c1 k'0, c0 k'1, c0 k'0}, each
                             {g(2M+1), g(2M)}
pass_done             out    pulse when the pass's last tap or residual write has been made
pow[15:0][22:0]         out    power accumulators, layer L at index L
drain_rd              in     read tap word drain_addr (drain phase only)
drain_addr[7:0]       in     tap address
drain_data[127:0]     out    tap word, registered, valid exactly 2 cycles after drain_rd
====================  =====  ========================================================================

The first ``res_rd`` of a pass comes 8 cycles after ``pass_start``, so that the canceller can fetch
the taps of ``n = 0`` and ``n = 1`` first. After that the sequencer issues one read every two cycles,
words in the order ``(s=0, n=0), (s=1, n=0), (s=0, n=1), ...`` (with one symbol, ``(0,0), (0,1), ...``).
In C the free cycle between two reads carries the residual write of an earlier word.

Latency
~~~~~~~

The tap write of estimate ``n`` comes at most 12 cycles after the residual read of the last word that
it uses. The chunk's last read (``n = N-1``, last symbol) completes three estimates at once (six tap
words), comb 0 first. The lane's pipeline table and an assertion on every tap write hold the design
to this bound.

Lane pipeline
~~~~~~~~~~~~~

The estimator takes one residual word at a time. The read register holds the word, and the pilot
signs are decoded in the same cycle. In the next cycle the conjugate pilot and the despreading over
``k'`` and over both symbols form the 16 raw values ``D`` of one ``n`` in the multiplier input
register. The smoother then takes one channel ``(c, t)`` a cycle, four real values at once, in the
order (0, 0), (0, 1), (1, 0), (1, 1), or (0, 0), (1, 0) with one symbol. Each multiplier forms two
partial products in its first stage (coefficient digits 0 to 2 and digits 3 and 4 of the radix-4
code). The second stage adds them into the channel's transposed sums of ``A(n-1)`` to ``A(n+2)``
and finishes ``A(n-2)``, rounding and saturating it into a tap. Each channel keeps its own sums, so
when the last ``n`` has passed, the sums of ``A(N-2)`` and ``A(N-1)`` are complete and stay in
place for the burst.

The mirrored window changes the weight of ``D(m)`` in four places. Every other weight is the plain
``c[|j|]``.

=====================  ===================================
input ``D(m)``         weight in ``A(n)``
=====================  ===================================
``m = 1``              ``2 c1`` in ``A(0)``, ``c0 + c2`` in ``A(1)``
``m = 2``              ``2 c2`` in ``A(0)``
``m = N-2``            ``c0 + c2`` in ``A(N-2)``, ``2 c1`` in ``A(N-1)``
``m = N-3``            ``2 c2`` in ``A(N-1)``
=====================  ===================================

Where two rules meet (``N = 3``, ``m = 1``), their terms add, which gives ``c0 + 2 c2``.

The table follows the chunk's last read, word ``(1, N-1)`` of a two-symbol job, in cycle 0. Stage 1
and stage 2 are the two multiplier stages, and a word is assembled in the tap write data register
one cycle before its write.

=====  ==========================================  =======================  ============
cycle  residual read and front end                 smoother                 tap write
=====  ==========================================  =======================  ============
0      read ``(1, N-1)``
1      word in the read register, pilot signs
2      conjugate pilot, despreading into ``D``
3                                                  stage 1 (0, 0)
4                                                  stage 2 (0, 0),
                                                   stage 1 (0, 1)
5                                                  stage 2 (0, 1),
                                                   stage 1 (1, 0)
6                                                  stage 2 (1, 0),
                                                   stage 1 (1, 1),
                                                   word (0, N-3)
7                                                  stage 2 (1, 1),          ``(0, N-3)``
                                                   word (0, N-2)
8                                                  word (0, N-1)            ``(0, N-2)``
9                                                  word (1, N-3)            ``(0, N-1)``
10                                                 word (1, N-2)            ``(1, N-3)``
11                                                 word (1, N-1)            ``(1, N-2)``
12                                                                          ``(1, N-1)``
=====  ==========================================  =======================  ============

Tap writes are named ``(c, n)``. In the steady state the read of ``(1, n)`` leads to the tap writes
of ``(0, n-2)`` in cycle 7 and ``(1, n-2)`` in cycle 9, and the two reads of the next ``n`` follow 2
and 4 cycles later, so the single port is never asked twice. With one symbol the ``t = 1``
channels are skipped: comb 0 finishes in cycle 4 and comb 1 in cycle 5, the steady-state writes
come in cycles 6 and 7 after the read, and the burst occupies cycles 6 to 11. ``pass_done`` is high
in the cycle after the last tap write.

Cancellation runs one comb per cycle behind the same read register. Each comb keeps a window of the
re-spread taps ``Z(n-1)``, ``Z(n)`` and ``Z(n+1)`` for every ``(s, k')``, where ``Z`` is the sum of
``wt(t, s) wf(f, k') T(t, f)`` over the four layers that take part. Before the first read the lane
fetches the tap words of ``n = 0``, ``0`` and ``1`` for each comb (cycles 1 to 6 after
``pass_start``). After that the last symbol's read of ``n`` fetches ``min(n+2, N-1)``, and the window
shifts as that word is interpolated, which also holds the edge estimate beyond the chunk.

=====  ===============================================================================
cycle  cancellation of word ``(s, n)``
=====  ===============================================================================
0      read ``(s, n)`` from region P, and the tap fetch of comb 0 after the last symbol
1      word in the read register, and the tap fetch of comb 1
2      comb 0: ``V = 3 Z(n) + Z(n-1)`` for ``k' = 0`` and ``3 Z(n) + Z(n+1)`` for ``k' = 1``
3      comb 0: rotation by the pilot, subtraction, rounding and saturation, comb 1: ``V``
4      comb 1: rotation, subtraction, rounding and saturation
5      write of ``(s, n)`` into region S, in the free cycle between two reads
=====  ===============================================================================

``pass_done`` is high in the cycle after the write of the last word.

The lane keeps its estimator and canceller gates open from ``pass_start`` to ``pass_done`` by
itself. ``load_gate_en`` must be high in every cycle with ``ld_valid``, and ``drain_gate_en`` in the
cycle after every ``drain_rd``. The power accumulators clear in the cycle after ``job_start``.

Clocks, resets and test
-----------------------

``clk`` clocks everything but the APB slave. ``apb_clk`` is asynchronous to it. The crossings are the
bank state and configuration (APB to core), the core status (core to APB), and the two resets. Bank
configuration registers are static while their bank is committed, and the core copies them only
while its synchronized copy of the commit level is high and it sees the APB domain out of reset, so
they cross as qualified data. Every single-bit level crosses through ``sync_2ff``. The CORE_STATUS word crosses whole through the status
loop below.

Each reset pin is synchronized into its own domain and also into the other, so each side knows when
the other is in reset. Registers use the synchronized reset synchronously, because ASAP7's scan flop
has no reset pin. The one exception is the core's view of the APB reset (``u_apb_reset_to_core``, a
``reset_sync``), whose two flops the pin clears asynchronously so that the core sees an APB reset made
while ``clk`` is stopped. They are the block's only flops with a reset pin and stay out of the scan
chains. A reset must be held low for at least 8 cycles of its own clock with that clock running.
While a domain's synchronized reset is asserted, every clock gate of that domain, at both levels, is
held open, so that every register behind it sees its reset. The core's port handshakes
(``pilot_ready``, ``est_valid``) are registers gated by the synchronized core reset itself, so they are
low in every cycle in which it is asserted, before the registers are cleared.

Status loop
~~~~~~~~~~~

A CORE_STATUS read returns bits 3:0 (BUSY, READY, BANK0_SEEN, BANK1_SEEN) as one word that
``core_status`` held in a single ``clk`` cycle. The core forms the word so that its bits change in the
same cycle: BANKb_SEEN is taken from ``commit_valid`` one cycle late, as READY is (READY comes through
``accept_allowed``, a register of ``commit_valid``), so READY is 1 only in a word with a BANKb_SEEN bit
1. ``commit_valid`` is ``commit_seen`` while ``apb_in_reset`` is 0, and 0 otherwise. The core sends the
word across by a toggle and an acknowledge, with one send in flight at a time. The APB side can ask
for a fresh word by inverting a refresh level, and the core returns with every word the refresh level
that it had answered when it formed the word, its echo. A bank's release ends on a word that echoes a
refresh made for that release.

=========================================  ======  ========================================================
register                                   clock   next value
=========================================  ======  ========================================================
``u_seq_ctrl.commit_seen_late[1:0]``       clk     ``commit_valid``
``u_seq_ctrl.core_status[3:0]``            clk     {``commit_seen_late``, READY, BUSY}
``u_seq_ctrl.status_refresh_late[1:0]``    clk     ``status_refresh_seen``, two cycles late; 0 in
                                                   ``apb_in_reset``
``u_seq_ctrl.status_toggle``               clk     inverted at each send; 0 in ``apb_in_reset``
``u_seq_ctrl.status_held[3:0]``            clk     ``core_status`` at each send; 0 in ``apb_in_reset``
``u_seq_ctrl.status_refreshed``            clk     ``status_refresh_late[1]`` at each send; 0 in
                                                   ``apb_in_reset``. It leaves the core as ``status_echo``.
``u_seq_ctrl.u_status_taken_sync``         clk     ``sync_2ff`` of ``status_taken``, giving ``status_taken_seen``
``u_seq_ctrl.u_status_refresh_sync``       clk     ``sync_2ff`` of ``status_refresh``, giving
                                                   ``status_refresh_seen``
``u_apb_regs.u_status_toggle_sync``        apb     ``sync_2ff`` of ``status_toggle``, giving
                                                   ``status_toggle_seen``
``u_apb_regs.status_taken``                apb     ``status_toggle_seen``, in every cycle
``u_apb_regs.status_word[3:0]``            apb     0 in a clear; else ``status_held`` at each arrival
``u_apb_regs.status_loaded``               apb     0 in a clear; else 1 at each arrival
``u_apb_regs.status_answered``             apb     0 in ``apb_rst``; else ``status_echo`` at each arrival,
                                                   in a clear too
``u_apb_regs.status_cleared``              apb     the clear, one cycle late
``u_apb_regs.refresh_wanted``              apb     0 in ``apb_rst``; set in the first cycle after a clear,
                                                   until the refresh steps
``u_apb_regs.status_refresh``              apb     0 in ``apb_rst``; else inverted at each refresh step
``g_bank[b].release_waiting``              apb     1 from a RELEASE until the refresh steps for it
``g_bank[b].release_asked``                apb     1 once the refresh has stepped for the RELEASE
``g_bank[b].release_answered``             apb     1 once the refresh is closed with ``release_asked`` 1,
                                                   until the release ends
=========================================  ======  ========================================================

The clear is ``apb_rst | core_in_reset``, the APB side's view of either reset. An arrival is a cycle in
which ``status_toggle_seen`` differs from ``status_taken``. A send happens in a ``clk`` cycle, outside
``apb_in_reset``, in which ``status_taken_seen`` equals ``status_toggle`` (no send in flight) and either
``core_status`` differs from ``status_held`` or ``status_refresh_late[1]`` differs from
``status_refreshed`` (a refresh to answer). Outside an APB reset the core changes ``status_held`` and
``status_refreshed`` only at a send, and a send waits until the APB side has taken the previous toggle
level, so both are static from a toggle's change until the APB side has loaded them:
``status_word`` and ``status_answered`` are a qualified crossing behind ``u_status_toggle_sync``.
CORE_STATUS bits 3:0 read ``status_word``.

Refresh. The refresh is open while ``status_refresh`` differs from ``status_answered``, that is until a
word that echoes its present level has arrived. It steps (inverts) in a cycle outside the clear in
which it is not open and is wanted: by ``refresh_wanted``, or by a bank's RELEASE in the cycle of the
write or later (``release_waiting``). Since it never steps while open, the core sees every level, and
a word that echoes the present level was formed after the core saw the last step. The core takes the
refresh from ``status_refresh_late[1]``, two cycles after its synchronizer, as many as a commit level
takes from ``commit_seen`` to ``core_status``. The word that answers a step therefore shows each bank's
commit level as ``u_commit_sync`` sampled it at the same ``clk`` edge as ``u_status_refresh_sync``
first sampled the new refresh level, or later. An APB reset returns both sides to level 0.

Bank release. A releasing bank becomes free once it has been releasing for six ``apb_clk`` cycles and
either ``core_in_reset`` is 1, or the word that answers the refresh step made for the release has
arrived, a word has been loaded and ``status_word`` shows its BANKb_SEEN 0. The answer has arrived
when the refresh is closed with ``release_asked`` 1, since the step set ``release_asked`` and opened
the refresh in the same edge and nothing closes it but that answer. ``release_answered`` keeps this,
because a waiting release of the other bank can step the refresh again in the next cycle, and the
answer to that step does not hold this release. Every word loaded after the answer was formed after
it, so the word that ends the release need not echo the present level. An answer that arrives in a
clear is not loaded, and the release then ends on the first word loaded after the clear.
``committed`` falls at the RELEASE, no later than the refresh step for it, so the word that answers
that step shows the bank unseen once the core's
synchronizer has sampled the release, and from then on ``commit_seen`` stays 0 for that bank. STATE
therefore never reads free while the core could still copy the bank or a later read could return
the bank's BANKb_SEEN 1 or READY 1 from before the core saw the release, whether or not ``clk`` ran
between the COMMIT and the RELEASE. A level that settled while ``clk`` was stopped is sampled by both
synchronizers at the same edge. A commit level that changes with the refresh in the same edge can show
the bank seen in the answer, which only delays the release to the core's next word.

Timing. Let ``P`` be the ``apb_clk`` period (5 ns) and ``p`` the ``clk`` period (0.889 ns). A toggle's
change is loaded at the third ``apb_clk`` edge after it (two synchronizer stages and the load); the
taken level reaches the core's send logic at the second ``clk`` edge after it and the next send goes at
the third. A refresh step reaches the core's send logic at the fourth ``clk`` edge after it and its
answer goes at the fifth. One more edge at a synchronizer, as metastability can cost, adds one cycle of
its clock.

- Freshness: once ``core_status`` has held a word for F ``apb_clk`` cycles, measured from the ``clk`` edge
  that set it to the edge that ends a read's access phase, every read returns it. A send already in
  flight is loaded within 3P, its taken level starts the next send within 3p, and that send is loaded
  within 3P, and the read samples the word one cycle after its load: 7P + 3p = 37.7 ns, so F = 8. With
  one more edge at every synchronizer it is 9P + 4p = 48.6 ns, so F = 10.
- Age: a read returns a word that the core held less than 7P + 3p (37.7 ns, 8 cycles) before the edge
  that ends its access phase, or 9P + 4p (48.6 ns, 10 cycles) with one more edge at every
  synchronizer. The word loaded by a send was held by the core at the send, and the next send starts
  within 3p of the load (or when the word changes, if later), and is read within 4P of its start.
- Release, both clocks running: with no send in flight and the refresh not open, the step goes with
  the RELEASE, its answer leaves within 5p and is loaded within 3P more, so the bank is free after its
  six cycles. With a send in flight the answer waits for that send's load (3P) and taken level (3p):
  6P + 3p = 32.7 ns, so the release ends within 7 cycles, or 10 with one more edge at every
  synchronizer. One more edge at the refresh synchronizer alone lets the core see the release one
  cycle before the refresh, so it sends the changed word without the answer, and the answer waits
  for that send as above, within 10 cycles. When an earlier step is still open, the step waits for its answer (up to 6P + 3p),
  then goes one cycle later and is answered within 3P + 5p: 10P + 8p = 57.1 ns, 12 cycles, or 14 with
  one more edge at every synchronizer. Of two banks released in consecutive accesses, the second is
  in this case and the first is not delayed by it.
- Core clock stopped: a read returns a word the core held, or 0 after a clear until the core's word
  arrives once the clock runs again. A change that the core made less than one round trip (F cycles)
  before the stop may arrive only after the restart. A bank released while the core clock is stopped
  stays releasing until, after the restart, the word that answers its refresh arrives.

Resets:

- While the clear is asserted, the APB side holds ``status_word`` and ``status_loaded`` at 0, so
  CORE_STATUS reads 0, and it passes every toggle level on to ``status_taken`` without loading it, so a
  send in flight completes, but takes its echo. In the first cycle after the clear the refresh is
  wanted; the core answers its step with its current word, and that and every later word is loaded.
  The first word arrives within 10 ``apb_clk`` cycles of the clear's end, or 12 with one more edge at
  every synchronizer, when no step is open at the clear's end. The clear ends two or three ``apb_clk``
  edges after the reset pin rises.
- An APB reset also resets ``status_refresh``, ``status_answered`` and ``refresh_wanted``. The core's
  view of it (``apb_in_reset``) comes from ``reset_sync``, whose stages ``apb_rst_n`` clears at once, so
  it is asserted whenever the pin is low, with or without ``clk`` edges, and for the first two
  ``clk`` edges after the pin rises. It clears the core side's toggle, held word, echo and late
  refresh, and holds ``commit_valid`` at 0. After an APB reset made while ``clk`` is stopped, the core
  therefore clears its side at the first edges after the restart, copies no bank and sends no word
  until the reset is released, and its first word shows the banks as sampled after the restart. The
  core sees the APB reset first and its end first, and sends nothing while it lasts (at least 8
  ``apb_clk`` cycles). A toggle that the core clears while a send is in flight can therefore be loaded,
  as a static word 0, before the APB side's clear begins, so a read that completes in the two
  ``apb_clk`` edges after ``apb_rst_n`` falls can return 0. The held word and toggle change in the same
  ``clk`` edge, and the load follows at least two ``apb_clk`` edges later.
- A core reset leaves the loop's core side running: the core goes on sending its word, which reads
  BUSY 0 and READY 0 in the reset. The APB side sees a core reset two or three ``apb_clk`` edges after
  the pin falls and ends its clear two or three edges after it rises, so a core reset of 8 ``clk``
  cycles (7.1 ns) can end in the core before the APB side sees it begin. The loop needs no order
  between the two: every toggle level is passed or loaded, and the refresh after the clear brings the
  core's current word. A CORE_STATUS read while ``core_in_reset`` is 1 completes with ``apb_slverr``
  and reads 0. A read between the pin's fall and the APB side's view of it returns the last word
  loaded.

Clock gating has two levels. A lane gate stops a whole lane (its leaf gates' clock pins included)
while the lane is masked or the block is idle, and a shared gate does the same for the shared units.
Below them, phase gates sit in front of every register group that is idle in some phase: each lane's
load packer, estimator front end, smoother multiplier inputs, canceller, tap and residual write data,
the pilot store, the APB banks and ``est_out``. Operand isolation holds the multiplier input
registers, with no gates in the data path. The pass-through is never gated. At least 98% of the
block's own flops (all but the pass-through's) sit behind a gate. Job state and synchronizers stay
ungated.

Full scan is inserted after synthesis in eight chains of near-equal length, stitched by location
after a first placement, and ordered again along the clock gates once the trees are built. ASAP7's
scan flop has only QN, so chains invert. A lockup latch on the core clock sits in front of each APB
flop or APB synchronizer of a chain. In ``shift`` both clocks run at 10 ns and ``scan_en`` is held high.
The RTL carries ``scan_en``, ``scan_in`` and ``scan_out`` with the outputs tied low.

The SRAM inputs need 50 ps of hold in their typical-only view (55 ps with the 10% derate). Their clock
pins are clocked about 20 ps ahead of the registers that launch into them, on a branch of their own.

Four-lane derivative
--------------------

The SoC carries four instances of the estimator. Release 1.2 (``eldfell_ce``, three lanes) serves 12
receive streams an instance, with a 96-bit pilot input and six SRAMs. At the planned size of four
lanes an instance serves 16 streams, four to a job. ``eldfell_ce4`` is that four-lane block. It has
release 1.2's function, the coherent CORE_STATUS word and the release that ends on it, and everything
that this section does not name is as in release 1.2. The three-lane block stays a product.

=============================  =====================  ===================================================
item                           ``eldfell_ce``         ``eldfell_ce4``
=============================  =====================  ===================================================
top module and macro           ``eldfell_ce``         ``eldfell_ce4``, which holds ``eldfell_ce`` as
                                                      ``u_core``
``LANES``                      3                      4
streams in one job             3                      4
streams an instance            12                     16
pilot input                    ``pilot_data[95:0]``   ``pilot_data[127:0]``, lane ``i`` in bits
                                                      ``[32i+31:32i]``
PARAMS                         3                      4
SRAMs (``fakeram_256x128``)    6                      8, two a lane
=============================  =====================  ===================================================

Nothing else changes at the ports or registers (Eldfell-CE interface, section Four-lane derivative).
Clocks, resets, the two modes, the port prefixes and the port budgets are those of ``eldfell_ce``.

The top ``eldfell_ce4`` is a file of its own that sets ``LANES = 4`` on ``eldfell_ce`` and holds no
logic. The core is its instance ``u_core``, so every name inside the derivative's netlist begins with
``u_core.``. Because the top is a separate module, the LEF macro, the GDS top cell, the netlist and
the Liberty models are all named ``eldfell_ce4``, and both variants can stand in one library. The
RTL is release 1.2's patched copy with this top added. The constraints are release 1.2's, with their
instance names under ``u_core``. The derivative's sign-off configuration is
``signoff/eldfell_ce4.toml``.

Outline
~~~~~~~

The outline is derived as the three-lane one is (Eldfell-CE layout flow, section Floorplan), from the
derivative's first synthesis at the slow corner with registers kept. That synthesis gave 133,283
cells, 26,592 of them registers, and reported 30,515.4 um2 with the eight SRAMs. As for three lanes,
the standard cells count by their footprint, as the floorplan stage measures them:

=====================================  ================================================
figure                                 value
=====================================  ================================================
standard-cell area                     19,507.9 um2 by cell footprint
                                       (19,279.5 um2 by Liberty area)
SRAM area (8 x 16.72 x 84 um)          11,235.8 um2
sum                                    30,743.7 um2 (30,515.4 um2 by Liberty area)
core area at 54%                       56,932.8 um2
core height                            194.82 um, rounded up to 722 rows, 194.940 um
core width                             56,932.8 / 194.940 = 292.05 um, taken as 5,408
                                       sites, 292.032 um
core                                   292.032 x 194.940 um (56,928.7 um2, 54.0%)
die, with the 2.16 um margin           296.352 x 199.260 um (59,051.1 um2)
=====================================  ================================================

The outline is a 3:2 rectangle with its long side east-west and release 1.1's margin of 2.16 um on
every side. The core is 36.0 um wider and 24.0 um taller than the three-lane core.

Floorplan
~~~~~~~~~

The floorplan is the three-lane one at four lanes. The eight SRAMs stand in one row flush with the
south edge of the core. In each lane the residual SRAM is mirrored (MY) with its pins east and the
tap SRAM is unrotated (R0) with its pins west, and neighbouring lanes stand back to back. From west
to east::

   PTA | R0 | L0 | T0 R1 | L1 | T1 R2 | L2 | T2 R3 | L3 | T3 | PTB

The pass-through strips keep their width of 6.156 um, since they hold the same 513 flops and
buffers over the same 311 rows. The four lane gaps share the rest:

.. math::

   w_{gap} = \frac{292.032 - 2 \times 6.156 - 8 \times 16.72}{4} = 36.49\ \mathrm{um}

which is 36.450 um in whole sites (47.79 um at three lanes), and the east strip takes 6.316 um. The
pass-through stages are fenced in their strips at the west and east edges, and the bus runs on M6
over the SRAM row. The shared control and the APB registers lie along the north edge, with the
sequencer near the middle. Every port group keeps its edge, layer and span rule.

Long wires
~~~~~~~~~~

Lane 0's tap SRAM stands 11.3 um further west than at three lanes (61.486 um from the die's west
edge, against 72.826 um), and ``est_out`` stays at the east edge of a die 36 um wider. The longest
new wires are:

=============================================  =============================
wire                                           at four lanes
=============================================  =============================
each lane's tap read to ``est_out``            lane 0 about 386 um, 72 um more
                                               than at three lanes (314 um)
the sequencer's enables to the outer lanes     about 48 um more than at three
                                               lanes
=============================================  =============================

The only four-lane placement measured before had a worst setup slack of -24.7 ps (run record Lane
count from the first synthesis). The derivative's placement therefore reports the tap reads, the drain reads and the enables
of each lane as separate path groups. A path that misses is fixed at its cause, for example by a
register stage on each lane's tap-read word before ``est_out`` or by enables registered beside each
lane. The fix is a patch of the derivative and names the report that calls for it. The latency of 12
cycles (section Latency) is not touched.

Scan
~~~~

The chains follow the three-lane rule: eight chains of near-equal length, cut by location into
slices of equal flop count, each starting and ending on ``clk`` flops, with a lockup latch in front
of each APB flop or APB synchronizer.

================================  =======================  =======================
figure                            release 1.1              ``eldfell_ce4``
================================  =======================  =======================
scan flops                        21,176                   26,592
flops a chain                     2,647                    about 3,324
``apb_clk`` flops                 352                      356
lockup latches                    346                      353
shift cycles of one load          2,647                    about 3,324 (33.2 us at
                                                           100 MHz)
================================  =======================  =======================

A chain holds 26,592 / 8 = 3,324 flops, give or take a synchronizer that a slice boundary does not
split. The APB side has release 1.2's registers (354 at three lanes) and one more LANE_MASK bit in
each bank. Its three synchronizers (the status toggle and the two reset synchronizers into
``apb_clk``) each count as one unit, so 356 flops need 353 latches. The latches add no shift cycle.
The status loop's 14 flops are part of the synthesized netlist, so no chain grows after stitching as
chain 3 of release 1.2 does.

Static drop
~~~~~~~~~~~

The grid is the three-lane one (Eldfell-CE layout flow, section Power grid), and the drop is held to
the same 3% of 0.7 V (21 mV) on each supply. The lane gaps of 36.45 um are wider than 24 um, so each
takes two M9 pairs a quarter of its width in from each end. That gives 18 pairs: two in the strips,
eight over the SRAMs and two in each gap. No two pairs stand more than 18.2 um apart.

The cells are counted at the current density of the first four-lane placement, 7.5 uA/um2, whose
netlist (133,306 cells) is the size of this one. Over the 45,693 um2 of the core outside the SRAMs
they draw about 343 mA. The eight SRAMs are counted at 4 mW each (5.7 mA, 32 mW together). With the
rail drop of the layout flow, :math:`J \times 0.54\,\mathrm{um} \times 28\,\Omega/\mathrm{um} \times
L^2 / 8` between two pairs and four times that on an end fed from one side:

======================================  =====================  =====================
part                                    three lanes            four lanes
======================================  =====================  =====================
rail between the two pairs of a gap     23.9 um, 8.1 mV        18.2 um, 4.7 mV
rail end at an SRAM, fed from one side  12.0 um, 8.1 mV        9.1 um, 4.7 mV
each SRAM alone at 4 mW, VDD / VSS      7.8 / 8.8 mV           7.8 / 8.8 mV
sum, VDD / VSS                          15.9 / 16.9 mV         12.5 / 13.5 mV
share of 0.7 V, VDD / VSS               2.3% / 2.4%            1.8% / 1.9%
======================================  =====================  =====================

Every SRAM has its M5 straps, M8 straps and M9 pair to itself, so its drop does not grow with the
number of SRAMs in the row. The sum adds the rail and the SRAM as if both peaked at one place, and leaves
7.5 mV of the worse rail to the vias and the M9 straps, which are 24 um longer than at three lanes.
The same estimate gave 15.9 and 16.9 mV at three lanes, where sign-off read 10.0 and 12.7 mV.

Cycle budget at four lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~

Four streams of one chunk, with 16 layers, two symbols and two rounds (``N = 48``), take one job:

============  ============================  =========
phase         cycles                        total
============  ============================  =========
load          2 x 192 REs                   384
passes        6 x (2 x 96 reads + lead 8 +  about 1,300
              pipeline tail)
rank          sum over four lanes and       5
              compare
drain         48 x 16 beats                 768
============  ============================  =========

That is about 2,460 cycles against the 7,500 allowed, where three lanes need two jobs (4,509 cycles
measured). Only the rank and the drain grow with the lane count. The first four-lane run measured
2,446 cycles for one job (run record Lane count from the first synthesis).

Release 1.1's open items
~~~~~~~~~~~~~~~~~~~~~~~~

The derivative fixes two of release 1.1's open items at their cause:

- Every timing exception covers only the endpoints that its written reason names. In release 1.1 the
  four functional clock-crossing exceptions also cover 692 scan links and 165 inputs of
  ``u_seq_ctrl.job_cfg`` (run record Excepted endpoints of release 1.1).
- The pass-through inputs get a hold guard sized from the spread at the fast corner, instead of
  release 1.1's 4.9 ps margin at sign-off. On release 1.1's final layout sign-off read their hold
  9.2 ps below the flow's, so the guard is the 6 ps register guard plus that spread, 15.2 ps.

The status loop bench also runs at four lanes, and there it holds a release's duration to the bound
of section Status loop while both clocks run, and checks each CORE_STATUS read against the word that
the core held (Eldfell-CE design review, DR-30).

Build and release
~~~~~~~~~~~~~~~~~

``make signoff`` rebuilds and signs off two configurations from one clean checkout, both from the
same RTL: ``eldfell_ce`` (three lanes) and ``eldfell_ce4``. The derivative's first release will be
release 2.0.
