Eldfell-CE interface
====================

This document specifies what you see at the ports and registers of ``eldfell_ce``, with
``LANES = 3`` as built. The arithmetic behind the estimates is in the Eldfell-CE specification
(sections Pilot sequence, Estimation, Power measure and ranking, Cancellation). The four-lane
derivative ``eldfell_ce4`` differs only as section Four-lane derivative gives.

Ports
-----

=====================  ====  ==========  ===========================================================
port                   dir   clock       meaning
=====================  ====  ==========  ===========================================================
clk                    in    .           core clock, 1.125 GHz
rst_n                  in    async       core reset, active low
apb_clk                in    .           APB clock, 200 MHz, asynchronous to ``clk``
apb_rst_n              in    async       APB reset, active low
pilot_valid            in    clk         a pilot beat is offered
pilot_ready            out   clk         the block accepts the beat
pilot_data[32L-1:0]    in    clk         lane ``i``'s RE in bits ``[32i+31:32i]``, I low, Q high
pilot_last             in    clk         the beat ends the job
pilot_chunk[4:0]       in    clk         chunk index, first PRB ``16 * pilot_chunk``
pilot_bank             in    clk         configuration bank of the job
pilot_tag[3:0]         in    clk         job tag, echoed on ``est_tag``
est_valid              out   clk         an estimate beat is offered
est_ready              in    clk         the receiver accepts the beat
est_data[127:0]        out   clk         one tap word, layer ``j = 2t + f`` in ``[32j+31:32j]``
est_last               out   clk         the beat is the job's last
est_error              out   clk         the job was malformed
est_chunk[4:0]         out   clk         the job's chunk
est_tag[3:0]           out   clk         the job's tag
est_lane[2:0]          out   clk         lane (receive stream) of the beat
est_n[5:0]             out   clk         estimate index ``n``
est_identity           out   clk         identity ``X`` of the beat
est_comb               out   clk         comb ``c`` of the beat
pt_in_valid            in    clk         pass-through valid from the FFT
pt_in_data[511:0]      in    clk         pass-through data from the FFT
pt_out_valid           out   clk         ``pt_in_valid`` two cycles later
pt_out_data[511:0]     out   clk         ``pt_in_data`` two cycles later
apb_sel                in    apb_clk     APB PSEL
apb_enable             in    apb_clk     APB PENABLE
apb_write              in    apb_clk     APB PWRITE
apb_addr[11:0]         in    apb_clk     byte address, bits [1:0] ignored
apb_wdata[31:0]        in    apb_clk     write data
apb_rdata[31:0]        out   apb_clk     read data, valid with ``apb_ready`` in the access phase
apb_ready              out   apb_clk     APB PREADY
apb_slverr             out   apb_clk     APB PSLVERR, valid with ``apb_ready``
scan_en                in    .           scan enable, 0 in functional use
scan_in[7:0]           in    clk         scan chain inputs
scan_out[7:0]          out   clk         scan chain outputs, 0 in functional use
=====================  ====  ==========  ===========================================================

The figures of this document hold with ``clk`` at 1.125 GHz and ``apb_clk`` at 200 MHz, the only
frequencies supported. ``clk`` may also be stopped (Eldfell-CE integration, section Software).

Both streams transfer a beat in every cycle in which valid and ready are both high. A source holds
valid, data and sideband until the beat is taken.

Pilot stream
------------

A job is a run of pilot beats ended by ``pilot_last``. Its first accepted beat starts the job. The
block samples ``pilot_chunk``, ``pilot_bank`` and ``pilot_tag`` with that beat, and you must hold them
for the whole job. At that beat the job copies the named bank and uses nothing else.

A job of ``P = min(16, PRBS - 16 * pilot_chunk)`` PRBs and ``S`` symbols carries ``12 P S`` beats:
symbol 0's subcarriers ``k = 0 .. 12P-1`` in order, then symbol 1's. Each beat carries the RE of
subcarrier ``k`` for every lane. Bits of a lane outside ``LANE_MASK`` are ignored.

``pilot_last`` always ends the job. When it comes early the missing REs read as zero. Beats after the
``12 P S``-th and before ``pilot_last`` are dropped. In both cases every beat of the job carries
``est_error``.

``pilot_ready`` is high while the block is idle, out of reset, sees the APB domain out of reset and
sees at least one committed bank, and during the load of a job until ``pilot_last`` is accepted. It
is low from the beat with ``pilot_last`` until the job's last estimate beat has been accepted, so
that jobs never overlap. It rises again by the second ``clk`` edge after that beat is accepted, when
the core sees a committed bank. After an early ``pilot_last`` the block takes one cycle per missing
RE to fill zeros.

A job is empty when its chunk starts at or beyond the carrier (``16 * pilot_chunk >= PRBS``), its bank
is not committed as the core sees it, or ``LANE_MASK`` has no lane below ``LANES``. The block accepts
and drops its beats through ``pilot_last`` and then sends one beat with zero data, ``est_error = 1``,
``est_last = 1``, the job's chunk and tag, and zero lane, n, identity and comb.

Estimate stream
---------------

The estimates of a job leave after all its passes, ``n``-major::

    for n in 0 .. N-1
      for lane in the active lanes, ascending
        for X in 0 .. identities-1
          for c in 0, 1
            one beat: tap word (X, c, n) of that lane

so that the equalizer receives a complete channel matrix every 16 beats at full configuration. A job
of ``N = 3P`` estimates sends ``N x lanes x identities x 2`` beats. ``est_last`` marks the final beat.
``est_error`` is the same on every beat of a job. Layers outside ``LAYER_MASK``, and layers with
``t = 1`` when the job has one symbol, are zero. The block holds every beat while ``est_ready`` is low
and drops none.

Pass-through
------------

``pt_out_valid`` and ``pt_out_data`` equal ``pt_in_valid`` and ``pt_in_data`` of exactly two cycles
earlier, on every cycle, whatever the state of either reset. The two stages have no reset. After
power-up their first two cycles of output are unknown.

Registers
---------

The register file has two configuration banks and a status page. Addresses are byte offsets, every
register is 32 bits wide, reserved bits read 0 and ignore writes. An access completes with zero wait
states, except during an APB reset (below). An access to an unmapped address completes with
``apb_slverr`` and reads 0.

Bank ``b`` (0 or 1) starts at ``0x40 * b``.

=======  ==========  ======  =====  ============================================================
offset   register    bits    reset  field
=======  ==========  ======  =====  ============================================================
0x00     CARRIER     8:0     0      PRBS, carrier size in PRBs (1 to 275)
                     24:16   0      CRB0, common resource block of the carrier's PRB 0
0x04     SLOT        7:0     0      SLOT, slot number within the frame
                     11:8    0      FIRST_SYMBOL, OFDM symbol of the first DMRS symbol (0 to 12)
                     16      0      TWO_SYMBOLS, double-symbol DMRS
                     17      0      TWO_IDENTITIES, identity 1 is configured
                     18      0      LOW_PAPR, comb 1 takes the other n_SCID (TS 38.211 Rel-16)
                     19      0      TWO_ROUNDS, run the second cancellation round
0x08     NID0        15:0    0      identity 0, N_ID for n_SCID = 0
                     31:16   0      identity 0, N_ID for n_SCID = 1
0x0C     NID1        15:0    0      identity 1, N_ID for n_SCID = 0
                     31:16   0      identity 1, N_ID for n_SCID = 1
0x10     SCID        0       0      n_SCID of identity 0
                     1       0      n_SCID of identity 1
0x14     MASK        15:0    0      LAYER_MASK, bit L enables layer L
                     20:16   0      LANE_MASK, bit i enables lane i (bits at and above LANES read 0)
0x18     COEF        9:0     0      C0, signed, 8 fraction bits
                     19:10   0      C1
                     29:20   0      C2
0x1C     THRESHOLD   15:0    0      unsigned layer threshold per estimate and per lane
0x20     CTRL        0       none   write 1: COMMIT
                     1       none   write 1: RELEASE
                     1:0     0      read: STATE (0 free, 1 committed, 2 releasing)
=======  ==========  ======  =====  ============================================================

Status page:

=======  ============  ======  ===============================================================
offset   register      bits    field
=======  ============  ======  ===============================================================
0x80     STATUS        0       CORE_IN_RESET, the core domain is in reset
0x84     CORE_STATUS   0       BUSY, a job is in progress
                       1       READY, the core would accept a new job
                       2       BANK0_SEEN, the core sees bank 0 committed
                       3       BANK1_SEEN, the core sees bank 1 committed
0x88     PARAMS        3:0     LANES
=======  ============  ======  ===============================================================

Writes to the status page complete without ``apb_slverr`` and change nothing.

STATUS is a level from the core through a two-stage synchronizer, so it lags the core by up to three
``apb_clk`` cycles. CORE_STATUS bits 3:0 are read as one word that the core held in a single ``clk``
cycle, and its bits change together, so READY never reads 1 with both BANKb_SEEN bits 0. Once the core
has held a word for 10 ``apb_clk`` cycles with both clocks running, every read returns it, and no read
returns a word that the core last held more than 10 cycles before. While either reset is seen by the
APB side, CORE_STATUS reads 0, and so can a read in the first two ``apb_clk`` cycles of an APB reset.
The core's current word arrives within 10 ``apb_clk`` cycles after the reset as the APB side sees it,
or 12 when a synchronizer takes an extra edge. With the core clock stopped a read returns a word that
the core held before the stop. After an APB reset, reads return 0 until a word that the core formed
after it has seen the reset arrives, which with the core clock stopped is after the clock runs again,
so no read shows a bank that the reset freed as seen.

Bank commit and release
~~~~~~~~~~~~~~~~~~~~~~~

A bank is written while it is free, then committed. The core starts jobs only on a bank that it sees
committed, and copies it in the cycle in which the job's first beat is accepted. A job whose first
beat is accepted at the fourth ``clk`` edge after the ``apb_clk`` edge that completes the COMMIT, or
later, copies the bank.

CTRL compares the whole written word, so its reserved bits do not apply to writes.

==========  ============================================  ==========  =========
state       CTRL write                                    next state  slverr
==========  ============================================  ==========  =========
free        1 (COMMIT)                                    committed   no
committed   2 (RELEASE)                                   releasing   no
any         0                                             unchanged   no
any         any other value, COMMIT when not free, or     unchanged   yes
            RELEASE when not committed
==========  ============================================  ==========  =========

A bank leaves releasing for free once it has been releasing for at least six ``apb_clk`` cycles and
a CORE_STATUS word that the core formed after it could have seen the RELEASE has been loaded and
shows its ``BANKb_SEEN`` 0. The RELEASE asks the core for such a word (Eldfell-CE specification,
section Status loop). With both clocks running the release takes six cycles, up to 10 when the core's
previous word is still in flight or a synchronizer takes an extra edge, and up to 14 when a word that
an earlier release or a reset asked for is still outstanding. The core answers one such request at a time, so of two banks released in
consecutive accesses the second takes up to 14 cycles, while the first keeps its six or 10. A RELEASE
written after yours never lengthens yours. A bank released while the core clock is stopped stays
releasing until the clock runs again and that word arrives, however the stop falls against the
COMMIT. While the core is in reset a release ends after its six cycles. No job can therefore copy a
bank after you may write it. A write to registers 0x00 to 0x1C of a committed or releasing bank is
refused: it completes with ``apb_slverr`` and changes nothing. Reads are always allowed. When a job
names a bank in the same cycle as that bank is released, the job either copies the bank as it was
committed or is an empty job, and never sees a partly written bank.

Resets
------

Each reset pin is synchronized into its own domain and also into the other. The core's view of the
APB reset also asserts at the pin, without a ``clk`` edge, so that the core sees an APB reset that
begins and ends while its clock is stopped. Hold a reset low for at least 8 cycles of its own clock,
with that clock running.

While the core is in reset:

- ``pilot_ready`` and ``est_valid`` are low, and a job in progress is lost without any beat.
- the pass-through keeps running.
- an APB read of CORE_STATUS completes with ``apb_slverr`` and reads 0. Other accesses are served,
  and a release completes without waiting for the core.

After the core reset ends, the core samples the bank states afresh and raises ``pilot_ready`` once it
sees a committed bank, within 8 cycles.

While the APB domain is in reset:

- ``apb_ready`` is low, so an access waits until the reset has ended and then completes normally.
- both banks return to free with all fields 0, so the core sees no committed bank.
- the core finishes the job that it has copied and starts no new one, holding ``pilot_ready`` low.
  After an APB reset made while the core clock is stopped, a job whose first beat is accepted at the
  first or second ``clk`` edge after the clock runs again is an empty job.

The reset takes effect at the ports within these times, which the testbench holds the block to.
Cycle 1 is the ``clk`` cycle that begins at the first ``clk`` edge after the pin changes.

=============================================  ==================================================
event                                          effect
=============================================  ==================================================
``rst_n`` falls                                ``pilot_ready`` and ``est_valid`` low from the
                                               second ``clk`` cycle, or the third when the
                                               synchronizer takes an extra edge
``rst_n`` rises                                ``pilot_ready`` high within 8 ``clk`` cycles when a
                                               bank is committed
``apb_rst_n`` low at two ``apb_clk`` edges     ``pilot_ready`` low, outside a load, from the third
                                               ``clk`` cycle after the second edge
=============================================  ==================================================

A transfer offered in the first cycle after either reset ends is accepted when its port's ready is
high and waits otherwise, and none is lost.

Requests that meet
------------------

- An APB write and a job start on the same bank: the write is refused with ``apb_slverr`` whenever the
  bank is committed or releasing, so the job copies consistent contents.
- A job on bank 0 and writes to bank 1: independent. Software programs the next slot's bank while jobs
  of the current slot run.
- ``est_ready`` low with beats in flight: every beat is held in order.
- A CORE_STATUS read while a job starts or ends: every bit of the word changes in the same core
  cycle, and a read returns the four bits as they were together in one core cycle, never some old
  and some new. A single read is enough to decide whether the core would accept a job. When a job
  starts as the core stops seeing its last committed bank, the word can read 0 for one ``clk`` cycle
  before BUSY rises.
- A CORE_STATUS read while a bank is released: the release ends on the word that the APB side has
  loaded, which answers the bank's own request or came after that answer, so once a bank's STATE reads
  free no later read returns its BANKb_SEEN 1, or READY 1 from before the core saw the release. A
  request that the other bank makes later does not hold the release, which keeps the bounds of section
  Bank commit and release.
- The SRAMs of a lane are single-port. The load, the passes and the drain of one job use them in
  separate phases, and jobs never overlap, so no two requests meet on an SRAM port.

Four-lane derivative
--------------------

``eldfell_ce4`` is the block built with four lanes, as a top module and macro of that name. It has
release 1.2's function, so CORE_STATUS and the bank release behave as this document gives them. Its
ports and registers differ from those of ``eldfell_ce`` in the following:

=======================  ==========================  ==================================================
item                     ``eldfell_ce``              ``eldfell_ce4``
=======================  ==========================  ==================================================
top module and macro     ``eldfell_ce``              ``eldfell_ce4``
``LANES``                3                           4
``pilot_data``           ``[95:0]``                  ``[127:0]``, lane ``i`` in bits ``[32i+31:32i]``
PARAMS (0x88)            reads 3                     reads 4
LANE_MASK (0x14)         bits 18:16 (lanes 0 to 2)   bits 19:16 (lanes 0 to 3)
``est_lane``             0 to 2                      0 to 3
streams in one job       3                           4
=======================  ==========================  ==================================================

The last three rows follow from ``LANES`` as the sections above give them, and nothing else changes
at the ports or registers. Clocks, resets, the functional and scan modes, the port names and the
port budgets are those of ``eldfell_ce``. At full configuration (``N = 48``, four lanes, two identities) a job
sends 768 estimate beats, a complete channel matrix every 16 beats.
