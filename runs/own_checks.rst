Own checks on the final layout
==============================

The project's own scripts cover what sign-off does not measure. ``make signoff``
runs them on the routed netlist of the final layout. The figures below come from
the closing layout, built from a clean checkout of commit fc4277e (124,575
cells), and each script was run once on a planted fault, on which it failed
(the planted faults were run on the layout of commit 47666c2).

Results
-------

===========================  ==========================================================
Script                       Result on the routed netlist of the closing layout
===========================  ==========================================================
``scripts/slvt_share.py``    PASS, 12,905 of 124,575 standard cells are SLVT, 10.36%
``scripts/clock_gating.py``  PASS, 19,983 gated of 20,150 flops, 99.17%
``scripts/xprop_check``      PASS, 1,908 samples of six control outputs known
``scripts/scan_shift``       PASS, 8 chains of 2,647 flops, 128 bits checked at each
``make equivalence-final``   equivalent to the RTL with ``scan_en`` held at 0
``scripts/power_ratio.py``   see the run record Power breakdown and hold buffers of the final layout
===========================  ==========================================================

The layout of commit 47666c2 gave 14.55% SLVT (17,884 of 122,881) with the same
gating, reset and scan results.

The 167 ungated flops are the sequencer's job state (123), the pilot input's
handshake (18), 18 APB registers and the eight flops of the four reset
synchronizers. The pass-through's 1,026 flops are not counted, since the
requirement counts the block's own flops.

Planted faults
--------------

====================================================  ========================================================================  ====
Fault                                                 Message                                                                   Exit
====================================================  ========================================================================  ====
every cell renamed to its SLVT twin                   ``slvt_share: FAIL, 122881 of 122881 standard cells are SLVT, 100.00%``    1
netlist missing                                       ``slvt_share: FAIL, cannot read ...``                                     2
every clock pin tied to the ``clk`` port              ``clock_gating: FAIL, 0 gated of 20150 flops, 20150 ungated, 0.00%``      1
``est_valid`` left without its reset (RTL copy)       ``xprop: est_valid unknown in 2 of 438 samples, first x at 38.270 ns``    1
one scan input in chain 3 tied to 0                   ``scan shift: chain 3, ... 128 bits checked, 60 wrong, 0 unknown``        1
====================================================  ========================================================================  ====

The faults were made in copies under a scratch folder, never in the
repository. The power ratio script's planted faults are in the run record
Power of the synthesized netlist, section Checks on bad input, and those of
the floorplan check in the run record Floorplan check on a flipped SRAM.
