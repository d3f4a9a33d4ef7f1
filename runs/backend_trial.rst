First back end on the four-lane placement
=========================================

The back-end stages were first run on the four-lane trial placement (150,914
placed cells, 26,545 scan flops, eight SRAMs) into ``build/backend``, stage by
stage, with ``STAGE_INPUT`` naming each input. Timing is functional mode at the
slow and fast corners, estimated until the row "extracted".

Scan chains and clock tree
--------------------------

Stitching took 7 s. The eight chains hold 3,318 or 3,319 flops each, with 41 mm
of links between neighbours and three lockup latches where a chain passes from
the APB flops to the core flops. The scan enable tree (1,213 buffers in four
levels) replaced the 1,546 buffers that placement had hung on ``scan_en``.

The first tree hung each SRAM clock pin straight on a leaf net of its lane's
gated clock. The pin's load and wire then made some SRAMs late instead of
early::

   cts: g_lane\[1\].u_lane.u_residual_ram.u_ram on clknet_4_0__f__027576_, registers that write it at 209.8 ps, branch at 191.4 ps
   cts: g_lane\[1\].u_lane.u_residual_ram.u_ram clock at 237.0 ps (fast) 372.5 ps (slow)

Each SRAM now gets a buffer of its own beside its clock pin, hung on the buffer
of its gated clock that lands it closest to 20 ps ahead of the registers that
write it, timed again after each choice. All eight then landed 13 to 28 ps
ahead at the fast corner, and the hold that was left to repair after the tree
fell from -96.3 ns to -82.6 ns (fast corner TNS). The registers of ``clk``
arrived within 333.7 to 363.2 ps at the slow corner whether behind two gates,
one or none.

Hold repair after the tree added 9,814 buffers, most of them for the APB
domain, whose 150 ps of hold uncertainty every path and every scan link inside
it must cover. The repair reported that the rows round the APB registers were
packed where 1,959 of its hold fixes wanted their cells.

The repair still closed, and setup recovered to +18.2 ps.

Routing
-------

Placement had buffered the pass-through bus through the lane logic north of
the SRAM row (up to seven repeaters a bit, at y = 90 to 150 um). The global
route stage takes these out and puts one repeater a bit in each of two lane
gaps, level with the bit, with the bus held to M6 over the SRAM row.

The first detailed route did not converge (27,994, 12,719, 10,885, 7,309, 3,890
violations, then 1,498 after five minutes, when it was stopped). Of the 3,890
violations of the fifth iteration 2,717 were on bus nets, all between x = 272
and 297 um, over the last tap SRAM and the second strip. The inverters between
the second-stage flops and their output buffers had been placed outside the
strip's fence, beside the SRAM at x = 272.8 um, so each output bit crossed that
SRAM twice on M5 to M7 beside the bus. These inverters and buffers are now
moved into their strip before the route. The share of the die over routing
capacity fell from 4.5 to 2.7%.

The next route converged to two cut-spacing markers on V5, on two bus nets over
the first two SRAMs, and the repair stage could not open them with four router
seeds. Held to M6 alone, a bus net stepped one track with two V5 cuts 64 nm
apart. With M5 and M7 allowed for the steps (M6 is still the only east-west
layer over the SRAMs) the route closed clean.

Figures
-------

====================  ======  =======  ======  =======  ======  =======  ========  =======
Stage                 Setup   Setup    Hold    Hold     Hold    Hold     Cells     Runtime
                      SS WNS  SS TNS   SS WNS  SS TNS   FF WNS  FF TNS
====================  ======  =======  ======  =======  ======  =======  ========  =======
stitched, ideal       -28.4   -297     -79.3   -26,397  -118.7  -69,949  150,419   7 s
tree, before repair   -80.2   -2,429   -92.2   -42,135  -128.5  -82,568  152,132
tree, repaired        +18.2   0        +13.9   0        +7.9    0        162,369   7.5 min
global route          +14.1   0        -0.2    -0.2     -3.8    -3.8     164,287   2 min
extracted, routed     +17.0   0        +15.8   0        +4.4    0        164,287   1.8 min
final, with fill      +16.8   0        +15.9   0        +4.4    0        164,287   1 min
====================  ======  =======  ======  =======  ======  =======  ========  =======

Times are in ps. Setup at the fast corner kept over 200 ps. The final global
route had no overflow (first routes 73,169 tracks over, 0 after the
congestion passes), and the detailed route ended with 0 violations after 12
iterations (17,075 at the first) and 0 wiring faults. The repair stage found
nothing to repair. The final layout has 21,286 buffers, and 10.8% of its cells
are SLVT. The GDS merge took 35 s, and the shift simulation of the routed
netlist passed all eight chains in 10 s.

Sign-off's timing checks
------------------------

``signoff run --only slack,electrical,clocks -j 4`` on this layout ran for
over 45 minutes (the clock audit alone for 20 minutes a mode) and reported::

   FAIL  electrical   12 of 13 items passed, 1475 s
           fail port_buffers: 10 ports meet logic with no buffer or pad between: pilot_chunk[0], ...
   FAIL  slack        30 of 36 items passed, 1480 s
           fail hold/shift/SS: -0.12446 ns (at least 0), u_apb_regs.g_bank[1].nid1_scid1[10]$_DFFE_PP_/QN
                to u_seq_ctrl.job_cfg[79]$_DFF_P_/D; 155 of 54312 endpoints miss, by 11.37 ns in all
           fail output_hold/shift/SS: -0.002455 ns (at least 0), u_apb_regs.g_bank[1].nid0_scid1[15]$_DFFE_PP_/QN
                to scan_out[2]; 1 of 707 endpoints miss

In the functional mode setup kept +77.4 ps at the slow corner and hold +10.1 ps
at the fast corner, so every miss was in shift. Three causes, and the fixes
that the next run carries:

- The flow timed the functional mode only. In shift both clocks leave the
  tester on one edge, and the APB tree (140 ps at the slow corner) was 190 ps
  shorter than the core tree (330 ps), so each path from an APB register into
  a core register needed that much hold. The stages now time both modes at
  both corners, and the clock tree stage delays the APB tree to the core
  tree's latency.
- Chain 2 ended on an APB register, whose output the shift constraints time
  against the core clock. Every chain now starts and ends on core registers,
  with the APB registers in the middle between two lockup latches.
- Placement's repair had replaced some port buffers by inverters. The clock
  tree stage buffers every port that meets logic again and keeps the buffer
  from later repairs, and the final stage fails if a port is left without one.

Not checked here: drop, DRC and LVS on this layout, since the design moved to
three lanes, and the repair stage with timing to repair. The hold figures rest
on the typical-only SRAM view with its 10% derate.
