Back end on the three-lane placement
====================================

This run takes the three-lane placement (112,681 placed cells, 21,176 scan
flops, six SRAMs, placed WNS +5.8 ps) from the scan chains to the GDS with
``make backend``, into ``build/flow``. It carries the fixes that the sign-off
timing of the four-lane trial called for (run record First back end on the
four-lane placement). Timing is estimated until the row "extracted", in both
modes at the slow and fast corners.

Scan chains
-----------

The eight chains hold exactly 2,647 flops each, with 32 mm of links. Every
chain starts and ends on core flops, since the scan ports are timed on the
core clock, so the three chains that take APB flops carry two lockup latches
each, one into the APB block and one out of it. Each synchronizer's second
stage follows its first. The scan enable tree has 969 buffers in four levels.

Clock trees
-----------

The tree stage first buffered 29 ports that placement's repair had left on
logic (data ports of the pilot and estimate streams with an inverter at the
pin). After the tree, seven buffers at the APB clock pin brought the APB
registers to a mean of 308.2 ps, against 300.2 ps for the core registers, both
at the slow corner. In an earlier try without these buffers, every path from
the APB registers into the core needed hold in shift: shift hold stood at
-350 ps before and after the repair, which gave up with functional hold still
at -98 ps. The registers' arrival, slow corner, after the tree:

=========  ============  =========  ====================
Clock      Gates before  Registers  Arrival (ps)
=========  ============  =========  ====================
clk        2             18,536     289.8 to 319.3
clk        1             1,120      299.4 to 324.5
apb_clk    1             331        301.7 to 309.6
apb_clk    0             24         294.5 to 307.5
=========  ============  =========  ====================

The registers of ``clk`` with no gate before them (the pass-through and the
job state) are not listed by the stage's summary.

Each SRAM clock pin hangs on a branch buffer of its own, and lands 15 to 25 ps
ahead of the registers that write it at the fast corner (for example 158.3 ps
against 178.7 ps for lane 0's residual SRAM). Hold repair after the tree added
9,681 buffers. The APB domain's 150 ps of hold uncertainty covers
every path and scan link inside it in both modes, and the rows round the APB
registers were again packed for it.

The tree builder moves each clock gate next to the registers that it clocks.
That left the test enables of the gates on the scan enable leaf that stitching
had given them, near the sequencer, and one leaf spanned 105 x 91 um. The
repairs had also shrunk the enable tree's buffers, since the enable is a
constant in both modes and no repair sees its slew. Sign-off's timing of the
previous layout from this run failed on it::

   FAIL  electrical   11 of 13 items passed, 1214 s
           fail slew/func/SS: 25 pins over; worst g_lane[2].u_lane.u_smoother.u_coefficient_gate.u_icg/SE
                0.3511 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 1219 s

Stitching now holds the enable tree's buffers, and the tree stage hangs each
gate's test enable on the nearest leaf once the gates have moved (91 of 92
gates moved).

Routing
-------

One repeater a bit, in the middle lane gap (x = 130.2 um), was enough for the
pass-through bus, and the first stage drives the first stretch itself: the
first strip was 74% full after hold repair, and a driver a bit beside the
first stages failed legalization by 215 sites in an earlier try. Slew repair
then added a buffer after the first stage on 368 bits. The bus takes 34% of
M6, the busiest layer (M2 to M7 use 13.5% to 34.0% of their tracks).

Figures
-------

====================  ======  ======  ======  ======  ======  ========  =======
Stage                 Setup   Setup   Hold    Hold    Shift   Cells     Runtime
                      SS WNS  SS TNS  SS WNS  FF WNS  hold
====================  ======  ======  ======  ======  ======  ========  =======
tree, before repair   -83.8   -1,993  -121.2  -141.0  -141.0  113,760
tree, repaired        +3.4    0       +21.1   +8.0    +8.0    122,798   6 min
global route          -17.0   -17.0   +20.9   +5.2    +5.2    123,683   2 min
extracted, routed     +20.4   0       +20.7   +2.8    +2.8    123,683   4 min
final, with fill      +20.1   0       +20.7   +2.9    +2.9    123,683   1 min
====================  ======  ======  ======  ======  ======  ========  =======

Times are in ps, and the shift hold is the worse of the two corners. The
figures are those of ``make backend`` at commit f650058, rerun unchanged from a
clean build folder. The global route ended with no overflow (3.3% of the die
over what detailed routing can fill, the tightest spot at the east edge), and
the detailed route converged to zero violations in nine iterations (14,984 at
the first), with no wiring fault. The repair stage found nothing to repair.
The final layout has 17,997 buffers, and 10.7% of its cells are SLVT. The GDS
merge and the shift simulation of the routed netlist, which passed all eight
chains, took under a minute together, and the whole back end about 14 minutes.

The drop check of sign-off then called for two changes of the power grid (run
record Whole sign-off runs): M8 straps at 7.2 um over the SRAMs, and two strap
pairs in each lane gap. Both change the placement a little, and ``make
backend`` at commit 47666c2 gave:

====================  ======  ======  ======  ======  ======  ========
Stage                 Setup   Setup   Hold    Hold    Shift   Cells
                      SS WNS  SS TNS  SS WNS  FF WNS  hold
====================  ======  ======  ======  ======  ======  ========
tree, before repair   -146.3  -2,491  -123.6  -142.4  -142.4  114,091
tree, repaired        +12.7   0       +6.8    +0.9    +0.9    121,070
global route          +9.4    0       +17.5   +6.1    +6.1    122,881
extracted, routed     +33.4   0       +12.0   +4.9    +4.9    122,881
final, with fill      +33.4   0       +12.0   +4.9    +4.9    122,881
====================  ======  ======  ======  ======  ======  ========

The detailed route again ended with no violation, the repair stage found
nothing to repair, and all eight chains shifted. The final layout has 16,981
buffers and 18,800 um2 of standard cells, and 14.6% of its cells are SLVT.

In an earlier layout of this run, whose repair stage found one end 0.1 ps
short of hold, the repair added 866 buffers, nearly all as padding on ends
that met. The repair stage now pads only the ends that miss.

The figures rest on the typical-only SRAM view with its 10% derate. Sign-off's
whole run on this layout is recorded in the run record Whole sign-off runs,
section Third run.
