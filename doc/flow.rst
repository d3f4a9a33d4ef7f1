Eldfell-CE layout flow
======================

Eldfell-CE is laid out as one flat ASAP7 macro with three lanes
(``LANES = 3``) and six SRAMs. The flow is a set of Tcl scripts in
``flow/``, one for each stage, driven by make. Each stage reads the checkpoint
of the stage before it and writes its own checkpoint (``.odb``) and a DEF for
sign-off in ``build/flow/``. The settings of every stage are in
``flow/settings.tcl``, and the tools that run each step are listed in the
Tools document in ``tools/``.

Running the flow
----------------

===========================  ==================================================
Command                      What it does
===========================  ==================================================
``make synth``               synthesizes the RTL named in ``design.json``
``make floorplan``           outline, SRAM row, pins, scan flops, taps and grid
``make place``               global and detailed placement, placed timing report
``make equivalence``         proves the placed netlist equal to the RTL
``make signoff-early``       runs ``signoff run --early`` on the placed DEF
``make check-floorplan``     holds the placed DEF to the floorplan targets below
``make picture``             draws the placement into ``runs/placement.png``
``make loop-bench``          the status loop bench at three lanes, in ``build/loop_bench``
``make ci``                  tests, benches, the flow through placement and all checks, at
                             three and four lanes side by side
``make backend``             scan chains to GDS, and the scan shift of the routed netlist
``make handoff``             the hand-off views in ``build/handoff``, with their checks
``make signoff``             both layouts, hand-off views, both sign-off runs and own checks
``make power``               gate-level power runs, on a synthesized netlist of their own
===========================  ==================================================

For the routed layout, as ``make signoff`` runs it, you name its netlist::

   make power POWER_BUILD=build/power_routed POWER_NETLIST=build/flow/6_final.v \
     POWER_SPEF=build/flow/6_final.spef

A stage runs again only when the contents of its inputs change. Each stage
keeps a signature (``build/flow/STAGE.sig``) of its scripts, the constraints
and the tool versions, and make compares signatures, not file dates. You can
therefore check out the repository anew and keep the build folder.

A run of ``make place`` fails when a constraint names an object that the
design lacks, when an endpoint, clock or port is left unconstrained, when an
SRAM is not fixed, lies outside the core or overlaps another, and when a
supply pin is left off its net.

The stages are:

=======================  ================================  =========================
Checkpoint               Script                            Work
=======================  ================================  =========================
``2_1_floorplan``        ``flow/floorplan.tcl``            outline, SRAM row, fences, pins
``2_2_scan``             ``flow/scan.tcl``                 plain flops swapped for scan flops
``2_3_tapcell``          ``flow/tapcell.tcl``              well taps
``2_4_pdn``              ``flow/pdn.tcl``                  power grid
``3_1_global``           ``flow/global_place.tcl``         port buffers, placement, repair
``3_2_detail``           ``flow/detail_place.tcl``         legal placement
``place`` report         ``flow/report.tcl``               timing, area, netlist
=======================  ================================  =========================

Floorplan
---------

Outline
~~~~~~~

The outline is a 3:2 rectangle with its long side east-west. It was derived
once, from the synthesized netlist of the RTL freeze (commit 65ca684), so that
the standard cells and the six SRAMs fill 54% of the core:

.. math::

   A_{core} = \frac{A_{cells} + A_{SRAM}}{0.54}, \qquad
   H = \sqrt{A_{core} / 1.5}, \qquad W = A_{core} / H

The height is rounded up to whole rows (0.27 um) and then the width to whole
sites (0.054 um). A margin of 2.16 um lies between the die and the core on
every side. It is a whole number of rows and of M4 tracks (0.048 um), so the
SRAM pins, which lie 0.060 um above the macro's lower edge, fall on M4 tracks.

=====================================  =========================================
Figure                                 Value
=====================================  =========================================
standard-cell area                     15,205.5 um2 by cell footprint
                                       (15,034.3 um2 by Liberty area)
SRAM area (6 x 16.72 x 84 um)          8,426.9 um2
sum                                    23,632.4 um2
core area at 54%                       43,763.7 um2
core height                            170.81 um, rounded up to 633 rows,
                                       170.910 um
core width                             43,763.7 / 170.910 = 256.06 um, rounded
                                       up to 4,742 sites, 256.068 um
core                                   256.068 x 170.910 um (43,764.6 um2)
die                                    260.388 x 175.230 um (45,627.8 um2)
=====================================  =========================================

The die stays under the sign-off goal on die area (at most 45,630 um2).
``flow/settings.tcl`` holds the core as numbers (``core_width`` and
``core_height``), and the floorplan stage does not size it. It lays out this
outline for any netlist and reports the utilization that the netlist gives in
it. Synthesis of the present RTL gives 103,074 cells and 54.0%.

The outline is the corrected planned size. The plan estimated about 50,000
placed cells (9,000 um2) and eight SRAMs for four lanes. The first synthesis
at four lanes gave 133,306 cells, and three lanes came nearest the planned
size (run record Lane count from the first synthesis). The three-lane block
measures:

=====================================  =========================================
Stage                                  Standard cells
=====================================  =========================================
synthesis at the RTL freeze            103,431 (103,812 with the present naming)
placement                              112,997
routing and repair                     122,881 (layout of commit 47666c2)
=====================================  =========================================

SRAM row
~~~~~~~~

The six SRAMs stand in one row flush with the south edge of the core. Each
lane is one column. Its residual SRAM is mirrored (MY), so that its pins face
east, and its tap SRAM is unrotated (R0), so that its pins face west. The lane
datapath sits in the gap between the two. Neighbouring lanes' SRAMs stand back
to back, pinless edge to pinless edge. From west to east::

   PTA | R0 | L0 | T0 R1 | L1 | T1 R2 | L2 | T2 | PTB

The script finds the SRAMs by their master (``fakeram_256x128``) and takes the
lane and the role from each instance's name, so the row follows ``LANES``.
Rows keep 1.08 um from the SRAMs' sides and 0.54 um from their tops.

The strips PTA and PTB hold the two pass-through stages, each of 513 flops and
513 port buffers. A strip is as wide as these cells need at a density of 0.55
over the 311 rows beside the SRAMs, plus the halo and a tap at each end of its
rows, rounded up to whole sites:

.. math::

   w_{strip} = \frac{513 \times (1.35 + 0.27)}{311 \times 0.55} + 1.08 + 2 \times 0.108 = 6.156\ \mathrm{um}

The lane gaps share the rest of the width equally, rounded down to whole
sites, and the east strip takes what is left (6.222 um):

.. math::

   w_{gap} = \frac{W - 2\,w_{strip} - 2 \times LANES \times 16.72}{LANES} = 47.79\ \mathrm{um}

The flow stops if a gap falls under 12 um. Each stage of the pass-through,
with its port buffers, is held by an exclusive fence in its strip, so no other
cell enters the strips.

Pins
~~~~

====================================  ==========  =====  ======================
Ports                                 Edge        Layer  Span
====================================  ==========  =====  ======================
``pt_in_valid``, ``pt_in_data``       west        M6     beside the SRAM row
``pilot_*``                           west        M4     above the SRAM row
``pt_out_valid``, ``pt_out_data``     east        M6     beside the SRAM row
``est_*``                             east        M4     above the SRAM row
``apb_*``                             north       M5     15% to 45% of the width
``clk``, ``rst_n``                    north       M5     middle of the edge
``scan_*``                            north       M5     60% to 80% of the width
====================================  ==========  =====  ======================

Pins are spread evenly over the tracks of their span, 4 um clear of its ends.
Each pass-through bit leaves on the east edge at the height at which it enters
on the west edge, so its wire runs straight along an M6 track over the SRAMs,
which block only M1 to M4. Of the 1,187 M6 tracks beside the row, the bus
takes every second one.

Signals route on M2 to M7, and clocks on M4 to M7. M1 is left to the cells'
pins, and M8 and M9 carry power.

Power grid
----------

Structure
~~~~~~~~~

``flow/pdn.tcl`` builds the grid from these shapes:

=====  =================  ==================================  ====================================
Layer  Direction          Shapes                              Where
=====  =================  ==================================  ====================================
M1     east-west          rails, 0.018 um                     every row
M2     east-west          rails, 0.018 um                     every row, over the M1 rails
M5     north-south        VDD and VSS pairs, 0.408 um wide,   over each SRAM, four pairs
                          0.408 um apart, pairs at 3.6 um
M8     east-west          VDD and VSS pairs, 0.8 um wide,     across each SRAM only, twelve of
                          0.8 um apart, pairs at 7.2 um       VSS and eleven of VDD
M9     north-south        VDD and VSS pairs, 0.8 um wide,     over the middle of each strip and
                          0.8 um apart                        each SRAM, one or two in each gap
=====  =================  ==================================  ====================================

The rails of a strip or a gap end at the SRAMs on both sides, so each of these
row segments needs M9 pairs of its own. A gap up to 24 um wide gets one pair in
its middle, and a wider gap gets two, a quarter of its width in from each end.
The three-lane layout has 14 pairs: two in the strips, six over the SRAMs and
two in each lane gap.

In the strips and gaps, stacked vias join the rails to the M9 pair where they
cross, on every second row of each supply. Each stack has at most six cuts
across, so its M7 pads are 0.602 um wide. M7 may be at most 0.64 um wide
across its direction (rule M7.W.2), a rule that the kit's stock blocks never
break because they end at M6, and stacks as wide as the M9 strap left M7 pads
of 0.716 um. Five cuts would give M5 pads of 0.480 um, an even multiple of
M5's minimum width (rule M5.W.3, also beyond a stock block's), which the
sign-off DRC of a five-cut layout found. With six, the M3, M5 and M7 pads are
0.588, 0.594 and 0.602 um, none an even multiple of its layer's minimum width.

The SRAM's M4 supply stripes run east-west, parallel to M8. A stack straight
from M4 to M8 therefore passes M7 along the whole overlap of the two, and the
layout of commit 47666c2 had M7 pieces 15.0 to 16.6 um wide over the SRAMs.
These and the rail stacks' pads gave the 1,907 markers of rule M7.W.2 in that
layout's sign-off DRC. The M5 straps now take the stripes up through V4. The
M8 straps cross them, and where an M5 and an M8 strap of the same supply cross,
a stack of at most five rows joins them. Its M6 pads are 0.510 um and its M7
pads 0.374 um wide, and it has 20 V5 cuts where the old stack had one. The M8
straps join the M9 pair over the SRAM. They stay off the rows, because the
rails under a strap of the other supply could not be joined to M9 there.

Only the crossings under an M8 strap get a stack, so the M6 tracks between the
M8 straps stay free for the pass-through bus. The 23 bands of stacks over an
SRAM cross 172 of its 1,312 M6 tracks, and about 220 with the spacing that a
wire needs (measured on the grid stage's DEF). In the strips and gaps the bus
also crosses the rail stacks under each M9 pair. Every stack uses a cut pitch
of 0.114 um, which keeps the V6 and V8 cuts at the spacing that the kit's rules
ask for.

Strap pitch
~~~~~~~~~~~

The static drop is held to 3% of 0.7 V (21 mV) on each supply. Most of it
lies in the rails between two strap pairs. A rail of M1 and M2 in parallel
has 28 ohm/um (70 and 46 ohm/um alone). Each VDD rail serves 0.54 um of row
height. With the current of the cells spread over their area, a rail segment
of length *L* between two pairs drops

.. math::

   \Delta V = \frac{J \times 0.54\,\mathrm{um} \times 28\,\Omega/\mathrm{um} \times L^2}{8}

At the default activity of the timer (0.1 toggles a cycle on every net), the
cells of the first placement (four lanes) drew 246 mW, or 7.5 uA/um2 over the
46,000 um2 outside its SRAM row. The estimate was not repeated at three lanes.
With 15 mV allowed in the rails, and the rest left to the vias and straps, *L*
must stay under 32 um. A rail that ends at an SRAM and is fed from one side
only drops four times as much, :math:`J \times 0.54\,\mathrm{um} \times
28\,\Omega/\mathrm{um} \times L^2 / 2` over its free length *L*, so such an
end must stay under 16 um. With one pair in the middle of each 47.8 um lane
gap, the free ends were 23.9 um long, and sign-off read 4.9% on VDD and 4.4%
on VSS at clock buffers beside the SRAMs. With two pairs a quarter of the gap
in from each end, the free ends are 12 um and the rail between the pairs
24 um. The pairs then stand at most 24 um apart, and ``flow/pdn.tcl`` stops if
any two stand more than 40 um apart.

An SRAM's current rises from its M4 stripes to the M8 straps and on to its
M9 pair. In the first grid the M8 straps stood at 21.6 um, and each M4-to-M8
stack passed V5 with a single cut (11.8 ohm), which set the drop. The six
SRAMs alone at 4 mW each dropped 20 mV on VDD and 26 mV on VSS, and sign-off,
which charges each SRAM about 7 mW at the workload's activity, read 5.0% and
6.6%. M8 straps at 7.2 um gave about three times the stacks, and the same
SRAM-only estimate fell to 7.8 and 8.8 mV.

The sign-off figures above come from the whole sign-off runs (run record Whole
sign-off runs). On the layout of commit 47666c2, which has the strap pairs and
M8 pitch described here but still the single-cut stacks, sign-off read 1.94%
on VDD and 2.19% on VSS. The grid with the M5 straps and the narrow stacks
read 1.60% and 1.49% with five-cut core stacks, and 1.57% and 1.68% on the
closing layout with six.

Scan
----

After the floorplan, every plain flop is swapped for the scan flop of the same
drive (``DFFHQN`` to ``SDFH``), under the same name. Each scan enable is tied
to ``scan_en``, and until the chains are stitched each scan input reads its
own flop's output. The two flops of the core's view of the APB reset
(``u_apb_reset_to_core``) have an asynchronous clear and no scan twin, so they
stay plain flops and off the chains. With ``scan_en`` low the swapped design
is equal to the synthesized one, which ``make equivalence`` proves. The chains
are stitched by location after the first placement.

Placement
---------

Every port gets a buffer, and the buffers of the pass-through ports join the
fence of their stage. Global placement is timing-driven at a density of 0.55,
and is followed by repair of slew, load and fanout and by detailed placement.
The report gives the slow-corner timing of the functional mode with ideal
clocks, the cell counts and the utilization, and writes the placed netlist.

Floorplan check
---------------

``scripts/check_floorplan.py`` reads the placed DEF, the floorplan DEF of the
synthesized netlist and ``flow/settings.tcl``, and checks:

- the starting utilization (54%, within one point) and the 3:2 outline;
- the SRAMs: one residual and one tap SRAM in each lane, MY and R0, flush
  with the south edge of the core, in lane order, back to back between lanes;
- equal lane gaps of at least 12 um, and strips narrower than the gaps;
- no cell within the SRAM halo, and every cell of a pass-through fence inside
  its strip at its end of the row;
- every pin on its edge and, for the pass-through bus, on M6 and level from
  west to east;
- routing layers within M1 to M7;
- no plain flop left that has a scan twin.

The check exits with 1 on any failure. It was seen to fail on a copy of the
placed DEF in which one residual SRAM was turned to R0 (run record Floorplan
check on a flipped SRAM).

Back end
--------

The back end starts from the global placement (``3_1_global``), not from
``3_2_detail``, and stitching runs a detailed placement of its own.
``STITCH_INPUT`` and ``CTS_INPUT`` name other inputs for the first two stages.
The timing stages keep their figures in ``build/flow/reports/NAME.metrics``
and their worst paths in ``NAME.txt``, and a whole run is recorded in the
run record Back end on the three-lane placement.

================  =========================  ===============  ========================================
Checkpoint        Script                     Target           Work
================  =========================  ===============  ========================================
``3_1_stitch``    ``flow/scan_stitch.tcl``   ``stitch``       scan chains, lockup latches, enable tree
``4_1_cts``       ``flow/cts.tcl``           ``cts``          clock trees, SRAM branches, scan order, repair
``5_1_grt``       ``flow/global_route.tcl``  ``groute``       bus repeaters, global route, repair
``5_2_route``     ``flow/detail_route.tcl``  ``droute``       detailed route
``5_3_recover``   ``flow/recover.tcl``       ``recover``      pass-through hold sized again, thresholds
``5_4_eco``       ``flow/eco.tcl``           ``eco``          repair of what misses on extracted wires
``6_final``       ``flow/finish.tcl``        ``final``        fill, checks, netlist, extraction
``6_final.gds``   ``scripts/merge_gds.py``   ``gds``          the kit's cell layouts merged in
``scan_shift``    ``scripts/scan_shift``     ``scan-shift``   shift through every chain
================  =========================  ===============  ========================================

From the clock tree on, each stage times the functional mode
(``constraints/func.sdc``) and scan shift (``constraints/shift.sdc``) at the
slow corner and at the fast corner, whose libraries are the FF twins of the
slow ones. Shift runs both clocks from one tester edge, so the paths between
the domains get a hold check there that the functional mode leaves out. The
D pins of the first synchronizer stages that read the other clock, and of the
status loop's qualified inputs (``status_word`` and ``status_answered``), take
SI in shift, so ``constraints/shift.sdc`` drops their hold checks in that
mode. Once the tree is built, both files count the port budgets from the
registers' mean clock arrival and propagate the clocks.

===============  ============  ==================================================
Stage            Setup margin  Hold margin
===============  ============  ==================================================
``4_1_cts``      10 ps         8 ps at all ends
``5_1_grt``      5 ps          5 ps at all ends, again if the last route breaks it
``5_3_recover``  20 ps guard   6 ps guard (14 ps at the pass-through inputs), at the ends under it only
``5_4_eco``      0 ps          0 ps, at the ends that miss only
===============  ============  ==================================================

Scan chains
~~~~~~~~~~~

The core is cut into eight vertical slices of equal flop count, one for each
chain. A chain runs south down the west half of its slice and north up the
east half, in bands of 2.16 um that alternate in direction, so it starts and
ends near the scan pins. The scan ports are timed on the core clock, so each
chain starts and ends on ``clk`` flops, and the APB flops of a slice form one
block with a lockup latch (``DLLx1``) on the way in and on the way out. The
latch is open while the launching clock is low, so the capture edge may come
late. This first order only serves until the clock trees are built, when
``flow/scan_restitch.tcl`` orders each chain again (section Scan order along
the clock trees).

Each scan output has an AND gate that holds it low while ``scan_en`` is low,
because the last flop of a chain is a functional flop. The ``scan_en`` buffers
of placement are replaced by a tree built by location, whose leaves
(``BUFx4``) drive at most 24 pins and whose upper levels (``BUFx8``) drive at
most 12 buffers. The enable is constant in both modes, so the repairs see no
slew on it and would shrink its buffers, and the tree is held against them.

Clock trees
~~~~~~~~~~~

``flow/cts.tcl`` first buffers each port that placement's repair left on
logic, as sign-off asks, and holds the port buffers. The SRAM clock pins are
taken off, since the tree builder would put them on a macro tree of their own
far ahead of the registers. Both trees are built with a skew bound of 0, which
the builder takes as no skew on purpose, because the budgets and the SRAM
branches cannot follow skew spent on setup. A bound in picoseconds must also
hold the builder's own reserve for routing (about 49 ps), and the bound of
20 ps of release 1.0 left it no room, so it split the leaves and padded the
branches (1,309 buffers on ``clk`` where 830 serve, run record Area and power
recovery).

Each SRAM then gets a ``BUFx4`` branch beside its clock pin, hung on a buffer
of its own gated clock (never behind a further gate), so that it is clocked
20 ps ahead of the registers that write it at the fast corner. The SRAM's
inputs need more hold than a scan flop's clock-to-output there. The builder
moves the clock gates next to their registers, so each gate's test enable is
hung again on the nearest leaf of the enable tree that has room for it
(section Repair guards).

Buffers are added at the ``apb_clk`` pin until the APB registers' mean arrival
meets the core registers' at the slow corner. In shift both clocks come from
one edge, and level trees keep small the hold that the paths between the
domains need (the run record First back end on the four-lane placement shows
a run without them). The budgets are then read again from the mean arrival on
the built tree, and setup and hold are repaired in both modes at both corners.

Scan order along the clock trees
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Once the trees are built, and before the repairs, ``flow/cts.tcl`` sources
``flow/scan_restitch.tcl``, which keeps every chain's flops and its first and
last flop and orders the rest again. In placement order, neighbours often
sit behind different clock gates. The 5% derates then act on the whole clock
path below the point where the two branches part, and the repair needs about
a third of a hold buffer for each such link. Neighbours behind one gate share
that path and need none.

Each chain is built from its first flop by taking the nearest unit left,
where a unit behind another clock gate counts as 10 um further away
(``gate_penalty``). A synchronizer's two stages stay one unit, in their order.

In shift, ``apb_clk`` has 150 ps of hold uncertainty, so a plain link into an
APB flop needs about eight hold buffers. Each APB unit is therefore hung
behind the nearest core flop of its chain, through a lockup latch of its own
clocked by that core flop's clock. The latch input is timed on ``clk``, with
its 8 ps, and the APB flop reads the latch half a shift cycle late. The core
flop after the APB unit reads it through its scan input only, so no
functional path crosses the domains.

The script takes out the lockup latches of stitching, writes
``build/flow/scan_chains.tsv`` again and legalizes the new latches. The
chains keep their lengths (2,649 and 2,650 flops) and their ports.

Routing
~~~~~~~

``flow/global_route.tcl`` takes out the repeaters that placement put on the
pass-through bus in the lane logic, and puts one a bit, level with the bit, in
each of the fewest lane gaps that leave no stretch over 130 um. The first
stage drives the first stretch itself, because its strip has no room for a
driver beside the port and hold buffers. The buffers between a strip's ports
and its flops are moved into the strip, since inverters left beside the facing
SRAM made each output bit cross it twice.

The bus nets (``pass_bus_*``) are held to M6, with steps on M5 and M7, in each
routing stage. M6 is the only free east-west layer over the SRAMs, and held to
M6 alone the router stepped one track with two cuts too close together and
could not mend them. The detailed route runs on eight threads.

Repair and finish
~~~~~~~~~~~~~~~~~

``flow/recover.tcl`` gives back area and power on the routed layout, in two
steps, and keeps setup and hold at or above the guard bands below in both
modes at both corners.

- Cells on paths whose setup slack exceeds the guard get a higher threshold
  (SLVT to LVT, LVT to RVT), in passes at 80, 40 and 20 ps above it. After
  each pass the changed cells of every path that fell under the guard are
  restored, and at the end those of every hold path under the hold guard. A
  threshold swap keeps the footprint and the wires, so it runs outside an
  incremental route, which would take the wires off every net of a swapped
  cell. Registers, clock gates, clock cells, held cells, the strips and every
  cell on an SRAM path keep their threshold.
- The hold buffers of the pass-through inputs are taken out and hold is padded
  again on the extracted wires, only at the ends under the guard. They were
  sized at the clock tree stage, on estimated wires and a global-route clock
  estimate about 10 ps later than the routed clock, so half their delay was
  spare. The changed nets are routed, extracted and padded once more if
  routing took hold under the guard.

Guard bands
^^^^^^^^^^^

The guard bands cover the spread between the flow's extracted slack and
sign-off's, and the SRAM's typical-only view. ``make slack-spread`` writes
every endpoint's slack from the final stage (``flow/endpoint_slack.tcl``) and
compares it with a sign-off run's (``scripts/slack_spread.py``). As sign-off's
slack less the flow's, it gave on the release 1.0 layout:

==========  ==================  =========  ========  =========  =======
Scene       Flow slack          Endpoints  Worst     1st pct.   Median
==========  ==================  =========  ========  =========  =======
slow        under 100 ps        4,023      -8.9 ps   +1.3 ps    +8.7 ps
slow        all                 43,977     -15.7 ps  -3.4 ps    +2.3 ps
fast        under 50 ps         29,027     -5.4 ps   -3.2 ps    -0.5 ps
fast        all                 43,961     -11.7 ps  -4.3 ps    -0.5 ps
==========  ==================  =========  ========  =========  =======

and on the first build of release 1.1 (the clock trees without a skew bound,
the scan order along them, and this stage with one hold guard for every end;
whole sign-off run of commit f31291b), with the fast scene split by the
path's start:

=====================================  =========  ========  =========  =======
Scene and ends                         Endpoints  Worst     1st pct.   Median
=====================================  =========  ========  =========  =======
slow, flow slack under 100 ps          7,582      -0.5 ps   +3.1 ps    +9.6 ps
slow, all                              44,317     -13.7 ps  -2.6 ps    +2.6 ps
fast, from registers, under 50 ps      27,978     -6.1 ps   -2.9 ps    -0.6 ps
fast, from registers, all              42,701     -11.3 ps  -4.4 ps    -0.6 ps
fast, pass-through inputs              513        -13.2 ps  -12.5 ps   -8.5 ps
fast, other inputs                     401        -11.9 ps  -11.6 ps   -8.1 ps
=====================================  =========  ========  =========  =======

The setup guard of 20 ps covers the worst endpoint of all (15.7 ps on release
1.0, on the pass-through output bus) and equals release 1.0's worst flow slack
(20.1 ps), so recovery leaves the worst path where it was.

The hold guard of 6 ps covers the ends that start at a register: 5.4 ps at
worst within 50 ps of the limit on release 1.0, and 6.1 ps on the first build
of release 1.1, where no such end came within 8.3 ps of the limit at sign-off.
It does not cover the inputs. Their budgets count from the register nearest
the mean clock arrival. With both corners loaded, the flow takes a register
near the mean at both (``g_lane[0].u_lane.accumulate``, 145.9 ps at the fast
corner); sign-off, which times one corner at a time, takes one nearer the fast
corner's mean (a pilot store register, 141.0 ps). The inputs therefore launch
4.9 ps earlier at sign-off, and with the extraction's share their hold read up
to 13.2 ps below the flow's. On release 1.0 the trees were balanced to 20 ps
and the two registers lay closer. The first build took the pass-through
buffers down to the 6 ps guard, and sign-off found 39 first-stage ends short
by up to 3.2 ps. The stage now pads the pass-through inputs to a guard of
14 ps: for the repair it raises the hold uncertainty of the 513 first-stage
flops from 8 ps by the difference of the two guards, and takes it off before
the stage's figures. The other inputs keep the buffers of the earlier repairs
(7.4 ps at sign-off at worst).

The SRAM's figures rest on its typical view, which the constraints derate by
10% each way, so the cells on SRAM paths are left as routing built them and the
guards need no share for it.

The recovery stage times the layout before the decap and filler cells go in.
Their M1 shapes add about 0.5% to the extracted net capacitance, and on the
first build of the stage the worst setup path read 20.0 ps there and 18.9 ps
on the final layout. The threshold swaps therefore keep a fill allowance of
1.5 ps above the setup guard. Fill makes hold only later, so the hold guard
needs none.

``flow/eco.tcl`` extracts the routed layout and times it. If nothing misses
and the router left no marker, it saves the layout unchanged. Otherwise it
repairs only what misses, and pads hold only at the ends that miss, because
padding the ends that met cost 866 buffers for one end 0.1 ps short
(run record Back end on the three-lane placement). Changed and marked nets
are routed again, with a new router seed for each of up to four tries while
markers stay.

``flow/finish.tcl`` fills the rows with decap and filler cells, which carry
only the M1 rails and so go in after routing. It checks the SRAMs, stops if a
port meets logic without a buffer, writes ``6_final.odb``, ``.def`` and ``.v``
(without taps and fill), extracts ``6_final.spef`` and times both modes at
both corners. It stops if the router left a marker or a wiring fault, which
the earlier stages only count.

``scripts/merge_gds.py`` merges the kit's cell layouts into ``6_final.gds``
with KLayout, and the SRAM stays an empty cell. ``scripts/scan_shift``
simulates ``6_final.v`` in shift and checks 128 random bits at each scan
output. Its register models get a 0.1 ns output delay, without which a
register behind a deeper clock branch would take its neighbour's new value in
the same step. ``make final-picture`` draws the layout and the bus layer into
``build/flow``.

Repair guards
~~~~~~~~~~~~~

Three steps guard a repair against a miss that a coarser test would let
through:

- After the incremental route, ``flow/global_route.tcl`` pads hold a second
  time if hold misses in any of the four scenes (``slow``, ``fast``,
  ``shift_slow`` and ``shift_fast``), each tested by name. A test without a
  scene reads the default scene only.
- ``flow/eco.tcl`` decides whether to repair setup and hold on the timer's own
  worst slack in each scene, not on the figures of its report, which are
  rounded to 0.1 ps and could hide a miss under 0.05 ps.
- ``flow/cts.tcl`` moves a clock gate's test enable only to a scan enable leaf
  that drives fewer than 24 pins, the leaf size of stitching
  (``scan_enable_leaf_pins``), so that the leaf's slew stays as built. The
  stage stops if any leaf ends with more than 24.

The layout of commit 47666c2 was built before these guards.

Hand-off and sign-off
~~~~~~~~~~~~~~~~~~~~~

``make handoff`` writes and checks the views of the Eldfell-CE integration
guide (section Views) from the layout in ``HANDOFF_FINAL`` (``build/flow``
unless you set it). Its first step, ``flow/handoff_extract.tcl`` in OpenROAD,
extracts the final DEF as sign-off's timing extracts the layout: with the
kit's LEFs, the platform's extraction rules and the cut resistances of the
platform's RC settings. On the layout of commit 777b48b that SPEF equalled
sign-off's typical-corner SPEF line for line past its header. The
typical session of ``flow/handoff.tcl`` writes its model on it, and the views
that hold at every corner; the slow and fast sessions write their models on
the same SPEF. Each session reads its corner's libraries alone, because with
several corners loaded every model gets the slow corner's clock-to-output.
The flow's own stages (``6_final.spef`` among them) keep the router's
extraction, which reads about 8% more wire capacitance than sign-off's.

``make signoff`` builds the back end and the views of the three-lane block
and the derivative's back end, then runs the whole sign-off of both layouts
side by side (``signoff/eldfell_ce.toml`` and ``signoff/eldfell_ce4.toml``).
While they run, it runs the own checks of both layouts: the routed netlist's
equivalence, the SLVT share, clock gating, X-propagation, the hold-buffer
census and the routed power runs, and on the derivative also the floorplan
check. Once both runs end, the views are checked against the three-lane
sign-off run. Each step runs even after one fails, and the target fails if
any failed. ``SIGNOFF_FLAGS`` passes ``--record`` or ``--release`` to both
runs, and ``CE4_SIGNOFF_FLAGS`` to the derivative's alone. The sign-off
configurations read ``build/flow`` and ``build/ce4/flow`` by name, so keep
``FLOW`` at its default. ``make signoff-between`` runs only sign-off's timing
checks.

Each sign-off run also plants the status loop's faults, each in a copy of the
project, and the test that a fault names must fail on it. The three-lane
faults are patches in ``tests/faults/``, caught by ``make loop-bench`` except
one, which the register file's unit test catches. The derivative's three are
in ``ce4/faults/`` and caught by ``make ce4-loop-bench``.

ECO of release 1.2
------------------

Release 1.2 added the status loop of the specification (section Status loop)
as an ECO on release 1.1's routed layout, with 288 spare cells in 24 clusters,
and was signed off with ``signoff/eldfell_ce_eco.toml``. Its scripts and
patches stay in ``eco/``, outside the build and CI. They run at commit
27e8337, where ``eco/eco.mk`` provides ``make eco-gds``, ``make eco-signoff``
and the other ``eco-`` steps.

Four-lane derivative
--------------------

The derivative ``eldfell_ce4`` runs every stage of this flow in its own build
folder, ``build/ce4``. Its sources are a copy of ``rtl/``, ``constraints/``
and ``tb/`` in ``build/ce4/src``, with the four-lane top
``ce4/eldfell_ce4.sv`` added and two patches applied. ``ce4/hierarchy.patch``
puts the instance names of the shift constraints under ``u_core``, and
``ce4/constraints.patch`` replaces the functional clock-to-clock exceptions
with the derivative's own, each naming its endpoints under ``u_core``.
Its make steps (``ce4/ce4.mk``) carry the step's name with ``ce4-`` in front
(``make ce4-place``, ``make ce4-backend``, ``make ce4-signoff``) and call the
same targets with the derivative's design description, constraints and
settings. ``make ce4-loop-bench`` runs the status loop bench at four lanes on
the copy. ``flow/settings.tcl`` ends by reading the file that
``LAYOUT_SETTINGS`` names, and ``ce4/settings.tcl`` sets over the three-lane
values only the top, the constraints, the outline, the thread count of eight
and the pass-through hold guard. Unset, the variable leaves the three-lane
stages as they are.

``make compare-builds REFERENCE=DIR`` compares both final layouts
(``build/flow`` and ``build/ce4/flow``) with those of another build folder
``DIR``: the DEF and the netlist byte for byte, and the GDS in geometry, since
a stream carries its write time.

Every position in the floorplan, pin, grid, scan and clock tree scripts
follows from the SRAMs that the floorplan finds and from the outline, so they
take four lanes unchanged. At four lanes the strips are 6.156 and 6.316 um
wide and the four lane gaps 36.450 um, the grid has 18 strap pairs, the scan
stage cuts eight chains of 3,324 and 3,325 flops, and the clock tree hangs
each SRAM's clock pin on a register leaf as at three lanes.

``make lane-paths`` (``flow/lane_paths.tcl``) groups, on the placed layout,
each lane's tap-word registers to ``est_out``, ``est_out`` to the lane and the
sequencer to the lane, and prints the worst path of each group. These are the
longest wires that a fourth lane adds.

You should expect the derivative's recovery stage to pad the pass-through
inputs to 15.2 ps instead of 14 ps. Sign-off read them 9.2 ps below the flow at
the fast corner on release 1.1's final layout, so the guard is the 6 ps
register guard plus that spread. The setting ``pass_hold_guard`` carries it.
