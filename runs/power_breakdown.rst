Power breakdown and hold buffers of the final layout
====================================================

The routed power runs give, for each run, the power of the SRAMs, the
standard cells, the clock network and the pass-through bus, and the hold
buffers of a layout are counted by where they sit. The paths into the
pass-through were read on the layout of commit 47666c2 to find why its hold
buffers carry more slack than hold needs. All figures are at the typical
corner, and the SRAM figures rest on the SRAM's typical-only view and on its
power placeholder (Liberty's internal and leakage power, 18.971 mW in the
workload run), so they are estimates. The standard-cell ratios do not include
the SRAMs.

Closing layout
--------------

``make signoff`` on a clean checkout of commit fc4277e ran the three power
runs on its routed netlist (124,581 instances) with the SPEF of the final
stage::

   power: run       cycles  total mW  SRAM mW  cells mW  clock mW  bus mW  bus share
   power: workload    6766    50.937   18.971    31.966     5.030   8.613      26.9%
   power: partial     6769    22.744    6.477    16.268     2.286   8.613      52.9%
   power: idle        3054     3.759    0.773     2.986     1.085   1.471      49.3%
   power: bus of workload  flop 3.021 mW  port 1.178 mW  hold 0.649 mW  repeater 3.765 mW
   power: workload 31.966 mW, partial 16.268 mW (0.509), idle 2.986 mW (0.093)
   power_ratio: PASS

The workload window runs from the first pilot RE of the first job to the end
of the run (6,766 cycles), the partial window over whole job intervals (6,769
cycles), and the idle window is as long as the workload's up to the bank's
release (3,054 cycles). The census of its hold buffers::

   hold_buffers: 124581 instances, 11181 named hold*
   hold_buffers: category               buffers  share   area um2
   hold_buffers: pass-through inputs       1240   11.1%     110.1
   hold_buffers: scan links                6479   57.9%     562.8
   hold_buffers: between registers         2886   25.8%     245.8
   hold_buffers: other                      576    5.2%      48.7
   hold_buffers: pt_in bits with hold buffers 513 of 513, buffers per bit 1: 55 bits, 2: 227 bits, 3: 198 bits, 4: 28 bits, 5: 5 bits

Of the pass-through buffers, 1,219 were added at the clock tree stage and 21
at global routing. The sections below hold the same figures for the layout
of commit 47666c2 and the reading of its paths.

Layout of commit 47666c2
------------------------

Power by part
~~~~~~~~~~~~~

The routed netlist (``6_final.v``, 122,887 instances) was read with its SPEF
(``6_final.spef``) at the typical corner, and the activity is the simulations
of the run record Power of the routed design (``build/power_final/sim``,
every pin annotated). The bus is every cell between the ``pt_in`` ports and the
first stage, between the two stages, and between the second stage and the
``pt_out`` ports, and the bus share is that of the standard-cell power.

=========  ======  ========  =======  ========  ========  ======  =========
Run        Cycles  Total mW  SRAM mW  Cells mW  Clock mW  Bus mW  Bus share
=========  ======  ========  =======  ========  ========  ======  =========
workload   6,766   52.186    18.971   33.215    5.436     9.101   27.4%
partial    6,769   23.579    6.477    17.102    2.526     9.101   53.2%
idle       3,054   3.922     0.773    3.149     1.195     1.467   46.6%
=========  ======  ========  =======  ========  ========  ======  =========

The clock column is the timer's clock group (tree buffers and clock gates).
The idle window ends when the testbench releases the bank, as before.

=======================  =====  ===========  ==========  =======
Bus cells                Cells  Workload mW  Partial mW  Idle mW
=======================  =====  ===========  ==========  =======
flops                    1,026  2.865        2.865       1.465
port buffers             1,026  1.308        1.308       0.000
hold buffers             1,604  0.838        0.838       0.000
repeaters and inverters  1,535  4.089        4.089       0.001
=======================  =====  ===========  ==========  =======

The bus carries the same traffic in the workload and partial windows, so its
9.1 mW is the same in both. In the idle run only its clock pins switch. The
ratios stay within their limits::

   power: workload 33.215 mW, partial 17.102 mW (0.515), idle 3.149 mW (0.095)
   power_ratio: partial ratio 0.515 within 0.55
   power_ratio: idle ratio 0.095 within 0.15

Without the bus the partial ratio would be 0.332 and the idle ratio 0.070, so
the bus, which does not scale with the lanes' load, is what brings the partial
ratio close to its limit.

Hold buffers by place
~~~~~~~~~~~~~~~~~~~~~

The repair names every buffer that it adds for hold ``hold`` followed by a
number, and its log states each batch (``Inserted N hold buffers``). The
batches add up to 7,954 at the clock tree stage and 2,766 at global routing,
10,720 in all, and the final netlist holds 10,710 instances named ``hold*``,
all of them buffers. Each was followed through buffers and inverters to the
first cell or port on either side.

===========================  =======  =====  ========  ==========  ============
Place                        Buffers  Share  Area um2  Clock tree  Global route
===========================  =======  =====  ========  ==========  ============
pass-through inputs          1,604    15.0%  144.3     1,373       231
scan links (to an SI pin)    5,938    55.4%  515.5     3,615       2,323
between registers            2,471    23.1%  219.8     2,323       148
other                        697      6.5%   60.4      633         64
===========================  =======  =====  ========  ==========  ============

The last two columns give the stage that added them, from the DEF of each
stage. Every ``pt_in`` bit has one to five hold buffers (3 on 277 bits, 4 on
125 bits), and they sit beside the west edge (x 2.3 to 6.9 um). "Between
registers" counts buffers whose source is a register, an SRAM or logic and
whose loads are registers, SRAMs or logic, so a few of them may sit behind an
input port further back. "Other" are on the APB ports (366 from
``apb_wdata``, 159 to ``apb_rdata``), on ``pilot_data`` (128) and on a few
control ports.

Why the pass-through inputs have slack to spare
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every ``pt_in`` path was timed in the functional mode at the fast corner on
three databases: after the clock tree stage with placement estimates, after
global routing with its estimates, and the final layout with its SPEF. The
input's minimum delay is 0 from the register nearest the mean clock arrival,
and the hold margins of the repairs were 8 ps (clock tree) and 5 ps (global
routing).

===========================  ============  ============  ===========  ============
Database                     Slack (ps)    Mean slack    Capture      Reference
                             least, most   (ps)          clock (ps)   register (ps)
===========================  ============  ============  ===========  ============
clock tree, estimated        12.8, 33.9    20.3          195.4        170.7
global route, estimated      5.1, 32.3     18.6          206.8        170.5
final, extracted             11.3, 70.8    30.7          181.3        155.3
===========================  ============  ============  ===========  ============

The capture clock is the mean late arrival at the first-stage flops and the
reference register is the early arrival at the register that the input delay
counts from. Each session chose that register when it read the constraints,
and it is a different register in each. The path of ``pt_in_data[5]`` shows the same:

====================  =======  ======  ======  =======  ========  =====
Database              Buffers  Launch  Data    Capture  Required  Slack
====================  =======  ======  ======  =======  ========  =====
clock tree            3        170.7   62.7    196.8    212.9     20.5
global route          4        170.5   76.3    207.3    222.9     23.9
final                 4        155.3   76.0    181.7    196.8     34.4
====================  =======  ======  ======  =======  ========  =====

Three parts make up the spare slack. The hold buffers are ``BUFx4`` and
``BUFx2`` cells of 12 to 17 ps each at the fast corner, and the repair at the
clock tree stage left every path 5 to 26 ps above its 8 ps margin (mean 12 ps),
so about 12 ps is the size of the step plus the margin. The global-route
estimate then puts the capture flops' clock 36.8 ps after the reference
register (bit 5), where the clock tree estimate and the extracted layout have
26.1 and 26.4 ps, and the repair added 231 more buffers on these paths against
that estimate. In the final layout the capture clock arrives 25.5 ps earlier
than the global-route estimate had it and the reference register 15.2 ps
earlier, and the mean slack rises by 12 ps to 30.7 ps. Bit 5 needs about 42 ps
of its 76 ps data delay to meet hold with no slack.

The other suspects were ruled out:

- The shift mode times these paths exactly as the functional mode does, at
  both the clock tree and the global route database (same minimum delay,
  reference and uncertainty).
- The slow corner has more slack on them (37.4 to 87.7 ps at the clock tree
  stage), so the fast corner binds.
- The input's minimum delay is 0 in both modes and did not change.

Not found: why the global route repair gave bit 5 its fourth buffer. In the
session on that database the bit has 23.9 ps with it, about 11.5 ps without,
which is above the 5 ps margin, so the flow's decision was not reproduced. The
flow's session chooses its reference register when it reads the constraints,
before the estimates, and it may have chosen another one. The pass-through hold
buffers cost 0.838 mW of the workload's standard-cell power, and about half of
their delay is spare. A hold repair of the ``pt_in`` paths on the extracted
layout alone (or the removal of the spare buffers in the final ECO) would
recover part of it. No such change was tried.

Commands
--------

Power of each run (``WORK`` is any scratch folder)::

   POWER_REPORT=WORK/reports/RUN POWER_NETLIST=build/flow/6_final.v POWER_TOP=eldfell_ce \
     POWER_SDC=constraints/func.sdc POWER_SPEF=build/flow/6_final.spef POWER_SCOPE=power_dump/bench/dut \
     POWER_ACTIVITY=build/power_final/sim/RUN.vcd openroad -threads 1 -no_init -no_splash -exit flow/power.tcl
   python3 scripts/power_ratio.py --reports WORK/reports --logs build/power_final/sim

Each run takes about 7 minutes. ``make power`` with ``POWER_BUILD`` set runs
the same steps.

Census::

   python3 scripts/hold_buffers.py --netlist build/flow/6_final.v --def build/flow/6_final.def \
     --earlier build/flow/4_1_cts.def build/flow/5_1_grt.def

Paths, in a router session at the fast corner (each library read with
``_SS_`` replaced by ``_FF_``)::

   read_db build/flow/6_final.odb
   read_spef build/flow/6_final.spef
   set ::clock_tree_built 1
   read_sdc constraints/func.sdc
   read_spef build/flow/6_final.spef
   report_checks -path_delay min -to [get_pins {u_pass_through.stage_data\[5\]$_DFF_P_/D}] \
     -format full_clock_expanded -fields {slew cap input_pins}

The estimated databases were read the same way, with ``set_wires`` from
``flow/common.tcl`` and ``estimate_parasitics -placement`` (``4_1_cts.odb``) or
``-global_routing`` (``5_1_grt.odb``) after the constraints, in place of the
SPEF. The databases need the router, since the installed OpenROAD reads an older
database format.

Checks of the scripts
---------------------

``scripts/hold_buffers.py`` fails when the DEF does not hold every hold buffer
of the netlist with the same master. Given the clock tree stage's DEF with the
final netlist, it printed
``hold_buffers: FAIL, 2766 hold buffers missing from build/flow/4_1_cts.def and
336 with another master there`` and exited with 1. ``scripts/power_ratio.py``
fails (exit 2) when a run's pass-through list is missing or lists a cell that
the instance report lacks. With one made-up hold buffer added to a copy of the
workload's list, it printed ``power_ratio: FAIL,
.../workload.instances lacks 1 cells of the pass-through bus`` and exited
with 2.
