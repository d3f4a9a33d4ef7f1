Eldfell-CE integration
======================

Eldfell-CE reaches you as one hard macro, ``eldfell_ce``, laid out flat in the ASAP7 kit with three
estimator lanes (``LANES = 3``). The die is 260.388 um wide and 175.230 um tall. Six SRAMs
(``fakeram_256x128``, two a lane) stand in one row along the south edge, with the lane logic above
them. The core runs on ``clk`` at 1.125 GHz and the register file on ``apb_clk`` at 200 MHz. This guide
tells you what each view holds and what you must do at your top to use it. The four-lane derivative
``eldfell_ce4`` is a macro of its own (section Four-lane macro).

Views
-----

``make handoff`` writes the views into ``build/handoff`` from the final layout, and then checks them.
``HANDOFF_FINAL`` names the folder of the final layout (default ``build/flow``, the folder of ``make
backend``). A view is written again only when the layout or the scripts and constraints behind it
change. ``make signoff`` runs the back end and ``make handoff``, then the whole sign-off run, and
then compares the views with that run (``make handoff-check-signoff``).

The typical session extracts the routed layout and writes the parasitics, the abstract, the netlist,
the two SDC files and the TT model. The SS and FF models are written in sessions of their own, on
the typical session's parasitics. The GDS is the one that the back end merged.

The views and every figure of them in this guide come from one ``make signoff`` run on a clean
checkout of commit 918449f, release 1.1. Its layout is in ``build/flow``, its views in
``build/handoff``, and the figures are those of ``build/handoff/check.txt`` and of the read-back logs
in ``build/handoff/logs``, unless a section names another source.

========================  ==========================================================================
File                      Content
========================  ==========================================================================
``eldfell_ce.gds``        the layout, with the kit's standard cells merged in
``eldfell_ce.lef``        the abstract for your placement and routing
``eldfell_ce_ss.lib``     timing model at SS, 0.63 V, 100 C
``eldfell_ce_tt.lib``     timing model at TT, 0.70 V, 25 C
``eldfell_ce_ff.lib``     timing model at FF, 0.77 V, 0 C
``eldfell_ce.v``          the routed netlist, without taps, decaps and fillers (118,304 instances)
``eldfell_ce.spef``       parasitics, extracted as sign-off extracts them (one set for every corner)
``eldfell_ce_func.sdc``   constraints of the functional mode
``eldfell_ce_shift.sdc``  constraints of scan shift
========================  ==========================================================================

The SRAM cells in the GDS are empty, because the kit has no layout for ``fakeram_256x128``. You must
place the SRAM's own layout in those cells before tape-out, or keep them as black boxes in your DRC
and LVS runs.

For static timing at your top you use the abstract and the model of each corner. For a flat run, you
read ``eldfell_ce.v`` beside your netlist and ``eldfell_ce.spef`` with ``read_spef -path`` and the
instance name. The two SDC files are the block's own constraints, for the block alone. They name registers
inside the netlist, so they serve only with it.

The netlist keeps the register names of synthesis, in which the bits of an unpacked array are
numbered over the whole array. ``g_lane[2].u_lane.u_smoother.low_part[223]$_DFF_P_`` is therefore one
of the 300 bits of ``low_part``, an array of 3 x 4 words of 25 bits, and not an index of its
elements. Any script of yours that names registers inside the block must use these names.

Abstract
--------

The macro is of class ``BLOCK`` with its origin at the lower left corner of the die. Every signal pin
is a rectangle on the edge of the die, on the layer given below. M1 to M7 are closed over the whole
die. M8 and M9 are open to your routing, except where the block has metal of its own, and all of
that metal is given as shapes of the supply pins ``VDD`` and ``VSS``.

Ports by edge
~~~~~~~~~~~~~

Positions are the centres of the pins along their edge, from the south end of the west and east edges
and from the west end of the north edge. The south edge has no pins.

=====  =====  ===============================================================  ====  =================
Edge   Layer  Ports                                                            Pins  Position (um)
=====  =====  ===============================================================  ====  =================
west   M6     ``pt_in_valid``, ``pt_in_data[511:0]``                           513   6.224 to 82.064
west   M4     ``pilot_valid``, ``pilot_ready``, ``pilot_last``,                109   90.540 to 168.732
              ``pilot_chunk[4:0]``, ``pilot_bank``, ``pilot_tag[3:0]``,
              ``pilot_data[95:0]``
east   M6     ``pt_out_valid``, ``pt_out_data[511:0]``                         513   6.224 to 82.064
east   M4     ``est_valid``, ``est_ready``, ``est_last``, ``est_error``,       152   90.444 to 168.828
              ``est_chunk[4:0]``, ``est_tag[3:0]``, ``est_lane[2:0]``,
              ``est_n[5:0]``, ``est_identity``, ``est_comb``,
              ``est_data[127:0]``
north  M5     ``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_addr[11:0]``,  83    41.004 to 116.940
              ``apb_wdata[31:0]``, ``apb_rdata[31:0]``, ``apb_ready``,
              ``apb_slverr``, ``apb_rst_n``, ``apb_clk``
north  M5     ``clk``, ``rst_n``                                               2     130.188, 137.868
north  M5     ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``                 17    157.308 to 205.500
=====  =====  ===============================================================  ====  =================

By layer, the abstract has 109 inputs and 152 outputs on M4, 60 inputs and 42 outputs on M5, and 513
of each on M6, which the hand-off check counts. Pins are 0.5 um deep into the die and as wide as one
track (0.024 um on M4 and M5, 0.032 um on M6). Bit ``i`` of ``pt_out_data`` leaves the east edge at
the height at which bit ``i`` of ``pt_in_data`` enters the west edge, so you can run the bus straight
through. The meaning of each port is in the Eldfell-CE interface (section Ports). ``apb_addr[1:0]``
are not connected inside the block, so the models give them no timing.

Power pins and grid
~~~~~~~~~~~~~~~~~~~

=======  ======  ===============================================================================
Pin      Layer   Shapes
=======  ======  ===============================================================================
``VDD``  M9      14 straps, 0.8 um wide, north to south from y = 2.151 to 173.110 um, centred at
                 x = 5.638, 17.076, 37.383, 61.278, 81.586, 98.306, 118.614, 142.509, 162.816,
                 179.536, 199.844, 223.739, 244.046 and 255.517 um
``VSS``  M9      14 straps beside the ``VDD`` straps, 0.8 um apart from them, from y = 2.120 or
                 2.151 to 173.079 um, centred at x = 4.038, 15.476, 35.783, 59.678, 79.986,
                 96.706, 117.014, 140.909, 161.216, 177.936, 198.244, 222.139, 242.446 and
                 253.917 um
both     M8      straps 0.8 um wide and 11.208 um long, east to west over the middle of each
                 SRAM, eleven of ``VDD`` (centred at y = 8.08 to 80.08 um) and twelve of ``VSS``
                 (y = 6.48 to 85.68 um), each at a pitch of 7.2 um
both     M8      3,496 pads of 0.624 x 0.040 um for each supply, under the M9 straps of that
                 supply on every second row
=======  ======  ===============================================================================

Inside the block the rows have rails on M1 and M2. Stacked vias of at most six cuts across join the
rails to the M9 straps where they cross, on every second row of each supply, and the M8 pads above
are part of these stacks. Over each SRAM, four pairs of north-south M5 straps (0.408 um wide, pairs at
a pitch of 3.6 um) take up the SRAM's own M4 supply stripes. The M8 straps cross them in pairs of
``VSS`` and ``VDD`` every 7.2 um, and where an M5 and an M8 strap of the same supply cross, a stack of
at most five rows joins them. The M8 straps then join the M9 pair over the SRAM. The M5 straps and the
stacks below M8 lie under the obstructions, so the abstract does not show them.

You connect both supplies on M9, by extending your M9 straps onto the block's (they end about 2.1 um
inside the north and south edges) or by placing your supply bumps over them. The grid inside is sized
for a static drop of 3% of 0.7 V within the block (Eldfell-CE layout flow, section Power grid), and
the drop of your own grid comes on top of it. The sign-off run of this layout measured 1.43% (10.0 mV)
on VDD and 1.82% (12.7 mV) on VSS, with both supplies fed at their M9 pins and each SRAM charged as
sign-off charges it.

Clocks and budgets
------------------

Both clocks enter on the north edge, and the two are asynchronous.

===========  ========  ===================  ===================  ===============================
Clock        Period    Setup uncertainty    Hold uncertainty     Mode
===========  ========  ===================  ===================  ===============================
``clk``      889 ps    25 ps                8 ps                 functional
``apb_clk``  5,000 ps  150 ps               150 ps               functional
both         10 ns     as above             as above             scan shift, from one tester edge
===========  ========  ===================  ===================  ===============================

The constraints give every port a budget against its clock, counted from the mean arrival of that
clock at the block's registers, not from the clock pin. Every minimum delay is 0.

========================================  ===========  ==============  ===============
Ports                                     Clock        Input (max)     Output (max)
========================================  ===========  ==============  ===============
``pilot_*``                               ``clk``      355 ps          355 ps
``est_*``                                 ``clk``      400 ps          400 ps
``pt_in_*``, ``pt_out_*``                 ``clk``      400 ps          400 ps
``scan_en``, ``scan_in``, ``scan_out``    ``clk``      400 ps          400 ps
``rst_n``                                 ``clk``      400 ps
``apb_*`` other than ``apb_rst_n``        ``apb_clk``  2,000 ps        2,000 ps
``apb_rst_n``                             ``apb_clk``  400 ps
========================================  ===========  ==============  ===============

The constraints drive every input with ``BUFx4_ASAP7_75t_R`` and load every output with 5 fF. Every
crossing between the two clocks is bounded by 889 ps and has no hold check. ``apb_rdata`` and
``apb_slverr`` are combinational from ``apb_addr``, ``apb_sel`` and ``apb_write`` (``apb_slverr``
also from ``apb_enable`` and ``apb_wdata``), because an access completes without wait states. A read
therefore passes through the block within one ``apb_clk`` cycle. The two budgets of 2,000 ps leave it
1,000 ps inside the block, of which the models need up to 743 ps at SS.

In scan shift both clocks have a period of 10 ns, ``scan_en`` is held high and both resets are held
inactive. Every port then has 4,000 ps in and out, the core ports against ``clk`` and the APB ports
against ``apb_clk``.

The hand-off SDC files are the committed constraints with one change. Where the committed files find
the register nearest the mean arrival while they are read, the hand-off files name that register of
the final layout at TT, and set the clocks propagated. In both modes the ``clk`` budgets count from
``g_lane[2].u_lane.u_smoother.g_slot[3].slot_here[64]$_DFF_P_/CLK`` and the ``apb_clk`` budgets
from ``u_apb_regs.g_bank[0].coef0[5]$_DFFE_PP_/CLK``.

Clock insertion
~~~~~~~~~~~~~~~

The registers are clocked well after the clock pins, and the budgets count from there. The models
carry this delay as the minimum and maximum clock tree path of each clock pin:

===========  ================  ================  ================
Clock        SS                TT                FF
===========  ================  ================  ================
``clk``      199.2 to 269.9    150.9 to 205.8    119.6 to 173.6
``apb_clk``  250.6 to 297.9    185.7 to 212.0    146.8 to 165.5
===========  ================  ================  ================

All figures are in ps. The early end includes the SRAMs' clock branches, which are clocked about
20 ps ahead of the registers. At TT the flat read-back of the hand-off netlist puts the 21,170
``clk`` registers (the 346 lockup latches among them) at 175.4 to 210.2 ps (mean 187.0 ps) and the
352 ``apb_clk`` registers at 186.3 to 195.3 ps (mean 193.1 ps), each taken halfway between its early
and late arrival, at the falling edge for the latches, which are transparent low.

You must balance your clock tree to this insertion, so that the registers at your end of each
interface are clocked together with the block's registers. At SS and TT the largest hold time at an
input pin (192.2 and 146.5 ps, both on ``pt_in_data``) lies 7.0 and 4.4 ps below the earliest
insertion of ``clk``. At FF the hold times of ``pt_in_data`` (126.9 ps) and ``pilot_data``
(121.7 ps) lie 7.3 and 2.1 ps above it (119.6 ps). With a balanced tree the hold times are then
covered by the insertion and the clock to output of your launching registers, which at FF must also
cover those 7.3 and 2.1 ps. A tree that is balanced to the clock pins instead leaves the hold times
to your data paths.

Resets
------

``rst_n`` resets the core and ``apb_rst_n`` the register file. Both are active low. Each reaches its
logic through a two-stage synchronizer in its own domain and in the other, so it asserts there within
two or three edges of that domain's clock, and you need not align its release with either clock. The
core's view of ``apb_rst_n`` is the exception: the pin clears its synchronizer directly, so the core
sees an APB reset at once, even one that begins and ends while ``clk`` is stopped, and it is released
at the second ``clk`` edge after the pin rises. The constraints bound the reset paths by 889 ps with
no hold check. You must hold a reset low for at least 8 cycles of its own clock, with that clock
running.

The Eldfell-CE interface (section Resets) gives what each reset does at the ports and how soon. It
also gives how each domain behaves while the other is in reset, so the block asks for no order
between the two resets. A core reset drops a job in progress, and an APB reset frees both banks, so
that the core starts no new job until a bank is committed again. The pass-through runs through both.
In scan shift both resets must be held high.

Software
--------

Driver software polls CORE_STATUS (0x84) to learn whether the core would take the next job. One read
is enough: the four bits come as one word that the core held in one core cycle, so a read never
returns some of them old and the others new, and READY never reads 1 while both BANKb_SEEN read 0. A
word is at most 10 ``apb_clk`` cycles old with both clocks running. A driver that reads twice when
BUSY and READY disagree still works, since the second read only costs time.

After a core or APB reset, CORE_STATUS reads 0 until the core's current word arrives, within 10
``apb_clk`` cycles of the end of the reset as the APB side sees it (12 when a synchronizer takes an
extra edge). Treat 0 as "not ready yet" and poll
again. A CORE_STATUS read while the core is in reset completes with ``apb_slverr`` and reads 0, as
before.

To reuse a bank, write RELEASE and poll its CTRL until STATE reads free. The release ends on a word
that the core formed after it could have seen the RELEASE, so once STATE reads free no job can copy
the bank, and no read returns that bank's BANKb_SEEN 1, or READY 1 from before the core saw the
release. With both clocks running a release takes six ``apb_clk`` cycles, up to 10 while the core's
previous word is still in flight or when a synchronizer takes an extra edge, and up to 14 while a
word that an earlier release or a reset asked for is outstanding. When you release both banks in consecutive accesses, the first keeps its six or
10 cycles and the second takes up to 14, so poll the first bank first.

If you stop the core clock, note the stop rules. A read returns a word that the core held, but a
change that the core made within one round trip (10 ``apb_clk`` cycles) before the stop may arrive
only after the clock runs again. A bank released while the core clock is stopped stays releasing
until the clock runs and the core's word that answers the release arrives, so do not wait for STATE
free with the core clock stopped. An APB reset made while the core clock is stopped frees both
banks at once, and the core sees it at once: after the restart CORE_STATUS reads 0 until the core's
first word arrives, and a job whose first beat is taken at the first or second ``clk`` edge is an
empty job.

Timing models
-------------

Each model was written in a session with only its corner's libraries loaded, on the parasitics of
``eldfell_ce.spef``, with the clock trees built. The constraints behind them are the functional ones,
with two changes. The input drivers are left out, so that no arc carries the delay of a driver on the
clock pin. ``scan_en`` is left free, so that the scan ports get their checks as well. It only
selects the scan input of each flop, opens the clock gates and holds ``scan_out`` low while
``scan_en`` is low, so the functional arcs do not change. The model's area is the die's
(45,627.8 um2).

The models carry no input drivers and no output loads. You apply your own at the top.

At 20 ps of clock and data transition and a 5 fF load, the models give the following (in ps). A setup
or hold figure is the largest of the group, and a clock-to-output figure spans the group.

=========================================  ================  ================  ================
Ports                                      SS                TT                FF
=========================================  ================  ================  ================
``pilot_*`` inputs, setup                  209.7             134.9             97.2
``pilot_*`` inputs, hold                   189.6             145.0             121.7
``est_ready``, setup / hold                175.0 / 112.4     103.5 / 95.1      72.4 / 86.7
``pt_in_*``, setup / hold                  39.2 / 192.2      22.8 / 146.5      12.2 / 126.9
``apb_*`` inputs, setup                    1,094.7           706.4             495.3
``apb_*`` inputs, hold                     -99.6             -54.2             -27.6
``scan_en``, setup / hold                  573.9 / -73.3     387.1 / -37.5     285.3 / -7.2
``scan_in``, setup / hold                  49.5 / 147.7      9.2 / 118.2       -15.1 / 103.4
``rst_n``, ``apb_rst_n``, setup            -148.1            -118.0            -98.4
``pilot_ready``, clock to output           358.5 to 388.3    260.0 to 278.6    203.8 to 217.1
``est_*`` outputs, clock to output         356.5 to 624.4    255.4 to 439.0    198.6 to 344.1
``pt_out_*``, clock to output              362.3 to 540.3    263.5 to 375.8    206.2 to 283.2
``scan_out``, clock to output              399.2 to 523.2    284.0 to 376.0    218.2 to 295.0
``apb_*`` outputs, clock to output         663.0 to 1,236.6  464.0 to 844.5    346.6 to 623.3
``apb_rdata``, ``apb_slverr`` from inputs  383.9 to 743.3    273.6 to 500.3    209.7 to 372.7
``scan_out`` from ``scan_en``              133.9 to 160.2    93.2 to 107.9     68.9 to 78.3
=========================================  ================  ================  ================

The minimum period in the models is 868.2 ps (SS), 624.0 ps (TT) and 499.2 ps (FF) for ``clk``, and
2,072.0, 1,412.3 and 1,047.7 ps for ``apb_clk``.

The SRAM view
~~~~~~~~~~~~~

The kit gives ``fakeram_256x128`` at the typical corner only, so every corner reads the same view, and
the constraints derate it by 10% (cell delays early and late, and its setup and hold checks). No port
path passes through an SRAM, so the arcs of the models do not rest on it. The paths inside the block to
and from the SRAMs do, and the minimum periods above, the block's own slack at SS and FF and its hold
margin into the SRAMs are therefore estimates until a characterized SRAM view replaces the typical one.

Scan
----

The block has full scan in eight chains, from ``scan_in[i]`` to ``scan_out[i]``, each of 2,647 flops
(21,176 in all). Chains 0, 1, 5, 6 and 7 hold ``clk`` flops only. Chains 2, 3 and 4 also hold
280, 70 and 2 ``apb_clk`` flops. Each of them, or each APB synchronizer, follows a ``clk`` flop
through a lockup latch of its own, which that flop's clock drives (346 latches in all). The kit's
scan flop has an inverting output only, so every chain inverts, and ``scan_out[i]`` gives the
complement of the bit that entered ``scan_in[i]`` 2,647 shift cycles earlier. The latches add no
cycle. ``scan_out`` is held low while ``scan_en`` is low. The chain lengths and order are those of
``build/flow/scan_chains.tsv``.

To shift, you hold ``scan_en`` and both resets high and clock ``clk`` and ``apb_clk`` from the same
tester edge at 100 MHz. The shift constraints time this mode at 10 ns. The scan shift
simulation of the routed netlist shifted 128 random bits through every chain at 100 MHz, with both
clocks on one edge, and read each back inverted after 2,647 cycles, with no wrong or unknown bit in
any of the eight chains. That simulation has no layout delays, so it checks the stitching, and the
timing of shift rests on the flat run under Checks.

Of the 21,176 scan flops, 19,983 are clocked through the 92 clock gates (``ICG``), as are 336 of the
346 lockup latches and both registers that the budgets count from. In the kit's sequential Liberty the
gate's ``CLK`` to ``GCLK`` arc carries ``when : "(ENA) + (!ENA * SE)"``. With ``scan_en`` held high
and the enable unknown the timer does not pass the clock through the gate. A top that times scan shift
with the kit's Liberty therefore sees the gated registers unclocked, and loses the port budgets that
count from them. You must read the clock gates from a copy of the kit's sequential Liberty in which
that timing arc has no ``when`` condition. Sign-off's copies empty the line on the timing arcs of the
kit's ten gate cells alone and keep it on their power and pulse-width groups. The hand-off read-back
removes all 40 such lines from each of the RVT, LVT and SLVT files at TT. The functional mode holds
``scan_en`` low and does not need the change.

Power
-----

The power figures of the routed layout are in the run record Area and power recovery (section
Release 1.0 against release 1.1). They are taken at TT on the routed netlist and its parasitics,
with the activity of the testbench's workload, partial and idle runs, in the ``make signoff`` run
that built this layout. The clock network and the pass-through bus are parts of the standard cells'
power. The SRAM figures rest on the SRAM's typical-only view and its power placeholder, so they are
estimates.

==========  ======  ========  ========  ===============  =============  ================
Run         Cycles  Total     SRAMs     Standard cells   Clock network  Pass-through bus
==========  ======  ========  ========  ===============  =============  ================
workload    6,766   49.428    18.971    30.457           4.197          8.519
partial     6,769   22.214    6.477     15.737           2.045          8.519
idle        3,054   3.620     0.773     2.847            1.039          1.463
==========  ======  ========  ========  ===============  =============  ================

All figures are in mW. Partial load takes 0.517 and idle 0.093 of the workload's standard-cell
power. The pass-through bus takes the same 8.5 mW whenever it carries traffic, whatever the lanes
do, so at your top it belongs to the FFT-to-equalizer path rather than to the estimator's load.

Checks
------

``make handoff`` ends with these checks, which fail the target on any miss:

=====================================================  =============================================
Check                                                  Result on this layout
=====================================================  =============================================
LEF size equals the DEF's die                          260.388 x 175.230 um
LEF pins equal the DEF's by name, layer and direction  1,391 pins, 1,389 of them signals
LEF signal pin shapes where the DEF places them        0 differ
LEF supply pins on M8 and M9 only                      ``VDD`` and ``VSS``
LEF obstructions over the whole die, M1 to M7 only     M1 to M7
Netlist ports equal the DEF's                          1,389
Model names, pins and directions match the DEF         SS, TT and FF
Model setup and hold checks on every connected input   678 inputs, the 2 resets with setup only
Model arcs on the unconnected inputs                   none on ``apb_addr[1:0]``
Model clock-to-output arcs on every output             707 outputs
Latest clock to output falls from SS to TT to FF       1,236.6, 844.5 and 623.3 ps
LEF and models read back in OpenROAD                   the sizes and pin counts above
Netlist, parasitics and SDC read in OpenROAD at TT     each mode links 118,304 instances, no object
                                                       missing, every loaded net annotated
GDS top cell and extent                                ``eldfell_ce``, the die, SRAM cells empty
=====================================================  =============================================

The read-back reads the kit's clock gates without their ``when`` condition, as described under Scan,
and stops if a sequential library has no such condition to remove.

Each check was seen to fail on a planted fault: an abstract without ``est_ready`` and with
``pilot_valid`` on M3, a TT model without the hold check of ``pilot_valid``, the SS model given as the
FF one, a functional SDC that names a port the netlist lacks, and for the later items a pin moved by
1 um in the abstract, a missing FF model and a missing sign-off folder (run record Hand-off views
against sign-off, section Planted faults).

The flat run at TT on the hand-off netlist, parasitics and constraints gave a worst setup slack of
169.8 ps and a worst hold slack of 13.7 ps in the functional mode, and 1,323.9 ps and 13.7 ps in scan
shift. Both clocks reach every register in both modes.

The shift constraints drop the hold check, and keep the setup check, on the data inputs of the first
synchronizer stages that read the other clock. They time the paths between the two clocks like paths
within one clock, but while ``scan_en`` is high every scan flop takes its scan input, so those data
inputs capture nothing, and the two trees' different insertion would otherwise fail their hold.

``make handoff-check-signoff`` compares the views with the whole sign-off run of the same layout. It
checks the die size and area, the signal ports, the worst slack of each mode at TT within 5 ps, the
register latency of each clock within 10 ps and each model's insertion against sign-off's registers
(run record Hand-off views against sign-off, section What is compared). Sign-off times each
register at its active edge, so the lockup latches are timed and compared at the falling edge. On
this layout it passed all 19 items against the layout's sign-off run (run record Area and power
recovery, section Builds of release 1.1).

The following has not been checked:

- DRC outside the 98 of 486 windows that sign-off's deck checks. DRC, LVS and the drop passed in the
  sign-off run of this layout.
- The models against flat timing of the block inside a top.
- The block's own slack at SS and FF on the hand-off files. Only TT was timed flat.
- Whether the models, which were written with the kit's clock gate Liberty as given, lost an arc
  through a gate. The check finds an arc on every port, not on every path.
- Scan capture, which has no constraints of its own.

Four-lane macro
---------------

``eldfell_ce4`` is the estimator built with four lanes and eight SRAMs. It has release 1.2's
function and the same clocks, resets, modes, port names and port budgets as ``eldfell_ce``. Each of
the SoC's four instances then serves 16 receive streams, four to a job, where ``eldfell_ce`` serves
12. The derivative is not signed off yet, and its first release will be release 2.0. Its hand-off
views have not been written, so every figure of the sections above belongs to ``eldfell_ce``, and the
figures below come from the derivative's first synthesis and floorplan (Eldfell-CE specification,
section Four-lane derivative).

=================================  ========================  ========================
item                               ``eldfell_ce``            ``eldfell_ce4``
=================================  ========================  ========================
macro, GDS top cell, netlist and   ``eldfell_ce``            ``eldfell_ce4``
Liberty name
die                                260.388 x 175.230 um      296.352 x 199.260 um
core                               256.068 x 170.910 um      292.032 x 194.940 um
SRAMs                              6                         8
streams in one job                 3                         4
streams an instance                12                        16
``pilot_data``                     96 bits                   128 bits
signal pins                        1,389                     1,421
M4 pins                            109 in, 152 out           141 in, 152 out
M9 strap pairs                     14                        18
scan chain length                  2,647                     about 3,324
=================================  ========================  ========================

Every view carries the macro's name (``eldfell_ce4.lef``, ``eldfell_ce4.gds``, ``eldfell_ce4.v``,
``eldfell_ce4_ss.lib`` and so on), so you can keep both macros in one library. The top module of the
derivative holds the core as ``u_core``, and every instance and register name inside its netlist
begins with ``u_core.``. A script of yours that names registers inside ``eldfell_ce`` must add that
prefix to serve ``eldfell_ce4``, as in ``u_core.g_lane[2].u_lane.u_smoother.low_part[223]$_DFF_P_``.

The floorplan is that of ``eldfell_ce`` at four lanes. The eight SRAMs stand in one row along the
south edge, and the four lane gaps are 36.45 um wide. The pins keep their edges, layers and span
rules, and only the ``pilot_data`` pins are added. The derivative's floorplan places them here:

=====  =====  ===============================================================  ====  =================
Edge   Layer  Ports                                                            Pins  Position (um)
=====  =====  ===============================================================  ====  =================
west   M6     ``pt_in_valid``, ``pt_in_data[511:0]``                           513   6.224 to 82.064
west   M4     ``pilot_valid``, ``pilot_ready``, ``pilot_last``,                141   90.540 to 192.732
              ``pilot_chunk[4:0]``, ``pilot_bank``, ``pilot_tag[3:0]``,
              ``pilot_data[127:0]``
east   M6     ``pt_out_valid``, ``pt_out_data[511:0]``                         513   6.224 to 82.064
east   M4     ``est_*`` as on ``eldfell_ce``                                   152   90.540 to 192.732
north  M5     ``apb_*`` as on ``eldfell_ce``                                   83    46.476 to 133.068
north  M5     ``clk``, ``rst_n``                                               2     148.188, 156.972
north  M5     ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``                 17    179.100 to 234.060
=====  =====  ===============================================================  ====  =================

The pass-through bus enters and leaves at the same heights as on ``eldfell_ce``, because the margin
and the SRAM row are the same. The other groups move with the larger die.

Note the following for the supplies, the clocks and scan:

- You connect both supplies on M9 as on ``eldfell_ce``. The block has 18 strap pairs (two in the
  strips, eight over the SRAMs, two in each lane gap), and its grid is sized for 3% of 0.7 V. The
  estimate of the specification gives 1.8% on VDD and 1.9% on VSS with each SRAM at 4 mW.
- The clock insertion and the hold times that you must cover at the inputs will come from the
  derivative's models. Inside the block the pass-through inputs are padded to a hold guard of
  15.2 ps, sized from the spread between the flow and sign-off at the fast corner, where
  ``eldfell_ce`` kept 4.9 ps at sign-off.
- Each scan chain holds about 3,324 flops, so ``scan_out[i]`` gives the complement of ``scan_in[i]``
  about 3,324 shift cycles later (33.2 us at 100 MHz). The exact lengths will be in
  ``build/ce4/flow/scan_chains.tsv``. The 353 lockup latches add no cycle.

For driver software, PARAMS reads 4, LANE_MASK has bits 19:16, ``est_lane`` runs from 0 to 3, and
one job carries four streams of a chunk. CORE_STATUS, the bank release and the reset behaviour are
those of section Software.
