Power of the routed design
==========================

The power runs were repeated on the routed netlist (``build/flow/6_final.v``,
123,683 cells) with the parasitics extracted by the final stage. The
simulations are those of the run record Power of the synthesized netlist (the
testbench's ``workload``, ``partial`` and ``idle`` runs on the kit's cell
models, four-state, zero delay), and OpenROAD reported power at the typical
corner with the SPEF read. You run it with::

   make -j 2 power POWER_BUILD=build/power_routed POWER_NETLIST=build/flow/6_final.v \
     POWER_SPEF=build/flow/6_final.spef

which ``make signoff`` does after the layout. It takes about 14 minutes.

First run
---------

The first run used the partial window of the synthesized run, which ends with
the last estimate beat of the third job::

   power: run       cycles  total mW  cells mW  macro mW  clock  sequential  annotated
   power: workload    6766    51.853    32.882    18.971  16.1%       31.8%    100.00%
   power: partial     5576    26.262    18.568     7.693  14.9%       32.7%    100.00%
   power: idle        3054     3.789     3.016     0.773  37.2%       57.5%    100.00%  (ended early by pilot_ready)
   power_ratio: FAIL, partial ratio 0.565 above 0.55
   power_ratio: idle ratio 0.092 within 0.15

The partial jobs are offered at the workload's interval of 2,256 cycles, and a
partial job ends about 1,070 cycles after it starts. That window therefore held
two whole intervals and only the busy part of the third, so the lanes' active
share of the window was 58% where it is 47% over whole intervals. The workload
window holds three whole intervals, since its jobs run back to back. The
partial window now ends no earlier than three whole intervals after its start,
and the testbench runs out the last interval before it finishes. Both windows
then span the same time and the same three jobs.

Result
------

The figures below are those of the layout at the time (four M8 strap pairs
over each SRAM). The two grid changes that the drop check called for (run
record Whole sign-off runs) moved them a little. The layout with the denser M8
straps gave 0.513 and 0.098, and the final layout, with two strap pairs in
each lane gap as well (``build/power_final``), gives::

   power: run       cycles  total mW  cells mW  macro mW  clock  sequential  annotated
   power: workload    6766    52.186    33.215    18.971  16.4%       31.1%    100.00%
   power: partial     6769    23.579    17.102     6.477  14.8%       31.5%    100.00%
   power: idle        3054     3.922     3.149     0.773  38.0%       55.0%    100.00%  (ended early by pilot_ready)
   power_ratio: partial ratio 0.515 within 0.55
   power_ratio: idle ratio 0.095 within 0.15

On the layout before it:

===========  ======  ========  ========  ========  ======  ==========
Run          Cycles  Total mW  Cells mW  Macro mW  Clock   Sequential
===========  ======  ========  ========  ========  ======  ==========
workload     6,766   51.853    32.882    18.971    16.1%   31.8%
partial      6,769   23.706    17.230    6.477     14.4%   32.5%
idle         3,054   3.789     3.016     0.773     37.2%   57.5%
===========  ======  ========  ========  ========  ======  ==========

=======================  ===========  ==========  ==========  =====  ======
Ratio                    Synthesized  Routed      Final       Limit  Result
=======================  ===========  ==========  ==========  =====  ======
idle / workload          0.103        0.092       0.095       0.15   pass
partial / workload       0.408        0.524       0.515       0.55   pass
=======================  ===========  ==========  ==========  =====  ======

The synthesized column is the same window on the synthesized netlist, without
wires (it gave 0.459 with the old window). "Routed" is the layout before the
grid changes and "Final" the layout after them. All pins of every run were annotated.

Where the partial power goes
----------------------------

The routed partial share is 12 points above the synthesized one, because the
pass-through carries the same traffic in both runs and most of its cost comes
with the layout: the wires across the die, their repeaters and slew buffers,
the port buffers and hold padding. Its share of each run, from the instance
report:

==========================================  ========  ========
Cells                                       Workload  Partial
==========================================  ========  ========
pass-through flops                          3.12 mW   3.12 mW
slew buffers (454 of 512 on the bus)        1.72 mW   1.70 mW
bus repeaters in the lane gap (513)         1.66 mW   1.66 mW
output port buffers (512 of 679 on bus)     1.14 mW   1.09 mW
hold buffers on ``pt_in`` paths (2,025)     0.94 mW   0.94 mW
input port buffers                          0.37 mW   0.37 mW
==========================================  ========  ========

About 9 mW of each run is thus fixed by the bus, against 32.9 mW for the
workload. With three lanes, two active lanes are two thirds of the block, so
the margin to 0.55 is small (1.0 mW of partial power).

The hold padding on the ``pt_in`` paths is larger than the routed layout needs.
A path such as ``pt_in_data[5]`` to its first-stage flop has five hold buffers
and 35.6 ps of hold slack at the fast corner, where about 28 ps of delay would
do. The padding was added at the clock tree stage, on estimated wires. A try
that set the estimate of clock wires to M5 changed nothing, because the router's
estimate already prices clock nets by their layers. The cause has not been
found, and the excess (about half of the 0.94 mW) stays in the layout.

Accuracy
--------

- The SRAM view is a placeholder with typical values only, so its power is an
  estimate and is left out of both ratios.
- The simulation has zero delay, so glitches are not counted.
- The idle window ends when the testbench releases the bank, after 3,054
  cycles, as in the synthesized run.
