Power of the synthesized netlist
================================

The idle and partial-load power targets were measured on the synthesized
netlist of the three-lane RTL (103,431 cells, 21,176 registers, six SRAMs). The
testbench's ``workload``, ``partial`` and ``idle`` runs were simulated on the
netlist with the kit's cell models, four-state and with zero delay, and every
cell pin's activity was dumped over a window of each run. OpenROAD then read
the netlist, the typical libraries (TT, 0.7 V, 25 C), ``constraints/func.sdc``
and the activity, and reported power by group and by instance. No parasitics
were read, so wires carry no capacitance.

Running it
----------

``power.mk`` holds the rules, and you run::

   make -j 2 power

The rules synthesize a netlist of their own into ``build/power/flow``, so that
the layout's build folder is left alone. You can give another netlist with
``POWER_NETLIST`` and, once a routed design exists, its parasitics with
``POWER_SPEF``. The whole run takes about 11 minutes with two jobs. Most of it
is the power report of each run, about 4 to 7 minutes on one thread.

``sim/power_dump.sv`` is the top of the simulation. It instantiates the
testbench and writes the dump, which the testbench itself may not do. Every run
must end with ``BENCH PASS``, or the rule fails.

==========  =================================================================  ======
Run         Window                                                             Cycles
==========  =================================================================  ======
workload    first accepted pilot beat to the last estimate beat of the last    6,766
            job
partial     the same, over three jobs offered at the workload's job interval   5,576
idle        first cycle with ``pilot_ready`` high (bank 0 committed, no job,   3,054
            pass-through quiet) until the bank is released
==========  =================================================================  ======

The idle window was meant to be as long as the workload's. The testbench keeps
the bank committed for only about 3,000 cycles, so the window ends when
``pilot_ready`` falls. Power is an average over the window, so the shorter
window changes little.

Results
-------

``scripts/power_ratio.py`` reads the reports and prints::

   power: run       cycles  total mW  cells mW  macro mW  clock  sequential  annotated
   power: workload    6766    31.357    17.903    13.454   4.6%       45.1%    100.00%
   power: partial     5576    15.903     8.210     7.693   4.8%       57.1%    100.00%
   power: idle        3054     2.610     1.837     0.773   0.2%       89.5%    100.00%  (ended early by pilot_ready)
   power: workload 17.903 mW, partial 8.210 mW (0.459), idle 1.837 mW (0.103)
   power_ratio: partial ratio 0.459 within 0.55
   power_ratio: idle ratio 0.103 within 0.15
   power_ratio: PASS

Standard-cell power is the total less the SRAMs' power. The clock and
sequential columns are shares of standard-cell power. The clock group holds the
clock gates and their output nets. The clock pins of the flops fall in the
sequential group. All 396,688 pins were annotated from the dump.

=======================  ========  =========  ======
Ratio                    Measured  Limit      Result
=======================  ========  =========  ======
idle / workload          0.103     0.15       pass
partial / workload       0.459     0.55       pass
=======================  ========  =========  ======

The design review (DR-7) estimated 27% at idle for an ungated design. With the
two levels of gates the idle power is 10.3% of the workload's, and it goes to
the flops that stay clocked:

======================================  ========  =========
Idle standard-cell power                mW        Share
======================================  ========  =========
``u_pass_through.out_data``             0.716     39.0%
``u_pass_through.stage_data``           0.707     38.5%
unnamed logic (nearly all leakage)      0.189     10.3%
``u_seq_ctrl`` job state                0.165     9.0%
``u_pilot_in``                          0.025     1.4%
everything else                         0.035     1.8%
======================================  ========  =========

The pass-through is never gated, and its 1,026 flops take 78% of the idle
power although their data is quiet. Each of them costs about 1.4 uW at
1.125 GHz, nearly all of it in the clock pin. The ungated job state of the
sequencer (``u_seq_ctrl``) takes another 9%. The named cells of each lane
(about 5,400 flops and gates) take only about 4 uW together, because their
gates are closed.

At three lanes the partial run (two lanes, jobs at the three-lane workload
interval) uses a larger share of the workload than at four lanes. A run of the
four-lane RTL before the change gave 0.373 for partial and 0.090 for idle, on a
workload of 21.50 mW.

Accuracy
--------

These figures come before the clock tree and the wires, and the following
limits apply:

- Wires carry no capacitance, so every switching figure is low. Switching was
  14% to 19% of the total in the active runs.
- The root clock net is driven by the ``clk`` port, and its switching is not
  reported. Its 1,179 pins hold 437 to 582 fF, which is about 0.24 to 0.32 mW
  at 0.7 V and 1.125 GHz in every run. Added to both runs, 0.28 mW moves the idle
  ratio from 0.103 to 0.116. The clock tree's buffers and wires will add more,
  and mostly to the idle share, so the idle margin must be measured again on the
  routed design.
- The simulation has zero delay, so glitches are not counted. They add to the
  active runs, which lowers both ratios.
- The netlist is the one before the scan swap. Scan flops have a larger clock
  pin, which adds to every run.
- The partial window ended with the last job's estimate, so the idle time
  after the last job was left out, which raised the partial figure. The window
  now holds three whole job intervals (run record Power of the routed design,
  section First run), and the
  synthesized partial ratio is then 0.408.
- The SRAM view is a placeholder with typical values only, and its power is
  left out of both ratios.

Checks on bad input
-------------------

The ratio script was run on three sets of bad reports, and it failed on each:

================================================  ===========================================  ====
Bad input                                         Message                                      Exit
================================================  ===========================================  ====
workload reports copied in as the idle run        ``FAIL, idle ratio 1.000 above 0.15``        1
partial reports missing                           ``FAIL, .../partial.groups is missing``      2
idle annotation of a dump of nets alone           ``FAIL, the idle run annotates 0.3% of the   2
                                                  pins, below 95%``
================================================  ===========================================  ====

The last case was a real fault of the first attempt. The power tool matches a
dumped name only to a cell pin or a port, so a dump of the netlist's nets alone
annotated 1,421 of 509,774 pins. The dump now takes the pins of every cell.
A simulation that does not end with ``BENCH PASS`` also stops the rules. This
was seen once, when the testbench changed to three lanes under a four-lane
netlist.

Not yet measured: the placed or routed design with parasitics, the clock tree,
and the scan flops.
