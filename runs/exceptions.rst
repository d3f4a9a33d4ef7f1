Excepted endpoints of release 1.1
=================================

The whole sign-off run of release 1.1 records 11 exceptions and 1,744
excepted endpoints, against 372 in release 1.0 with the same 11 exceptions in
the same constraints. This record gives how sign-off counts the figure, which
endpoints each exception covers on the release 1.1 layout, and why the count
grew. The layout is the one that ``make signoff`` built from a clean checkout
of commit 918449f (record Area and power recovery).

How the figure is counted
-------------------------

Sign-off's timing audit reads the final layout with its parasitics at SS,
once for each mode. It applies the delay bounds, holds back the false paths,
and then searches the setup and hold paths that each bound or false path
selects with its ``-from``, ``-to`` and ``-through`` objects alone. The number
of endpoint pins that such a search finds is what the exception covers, and
``excepted_endpoints`` is the sum over the exceptions of both modes. The
search ignores ``-setup`` and ``-hold``, so a hold cut covers the same
endpoints as the bound beside it, and an endpoint under two exceptions counts
twice. The four case analyses count among the 11 exceptions but cover no
endpoints in the figure. The audit of the whole sign-off run wrote (the
checkout's folder left off)::

   covers  set_max_delay   constraints/func.sdc:79   4
   covers  set_false_path  constraints/func.sdc:80   4
   covers  set_max_delay   constraints/func.sdc:85   351
   covers  set_max_delay   constraints/func.sdc:86   514
   covers  set_false_path  constraints/func.sdc:87   351
   covers  set_false_path  constraints/func.sdc:88   514
   covers  set_false_path  constraints/shift.sdc:64  6

The 1,744 endpoints are 867 distinct pins in the functional mode and 6 in
shift.

Endpoints by exception
----------------------

========  ===================================  =====  ===========  ====================================  =====
Line      Exception                            Mode   Endpoints    Kind                                  Named
========  ===================================  =====  ===========  ====================================  =====
func 15   case 0 on ``scan_en``                func   not counted                                        yes
func 79   max delay 889 from the reset pins    func   4            reset synchronizers                   all
func 80   hold cut from the reset pins         func   4            reset synchronizers                   all
func 85   max delay 889, clk to apb_clk        func   351          5 synchronizers, 346 SI               5
func 86   max delay 889, apb_clk to clk        func   514          3 synchronizers, 165 job_cfg, 346 SI  3
func 87   hold cut, clk to apb_clk             func   351          as line 85                            5
func 88   hold cut, apb_clk to clk             func   514          as line 86                            3
shift 15  case 1 on ``scan_en``                shift  not counted                                        yes
shift 19  case 1 on ``rst_n``                  shift  not counted                                        yes
shift 20  case 1 on ``apb_rst_n``              shift  not counted                                        yes
shift 64  hold cut to the synchronizer inputs  shift  6            synchronizers                         all
all                                                   1,744
========  ===================================  =====  ===========  ====================================  =====

A hold cut is a ``set_false_path -hold`` and a case a ``set_case_analysis``.
The last column gives how many of the endpoints the comment at the line
names. The reset lines 79 and 80 cover the data inputs of the first stages of
the four reset synchronizers (``u_core_reset_sync``, ``u_core_reset_to_apb``,
``u_apb_reset_sync``, ``u_apb_reset_to_core``), each with its reset pin as
the only start. Line 64 of the shift constraints covers the data inputs of
the first stages of the four status and two commit synchronizers, each read
from one register of the other clock.

The clock-crossing lines 85 to 88 cover the first stages of the level
synchronizers (4 into ``apb_clk``, 2 out of it) and of the two reset
synchronizers that read the other clock's reset pin, 165 data inputs of
``u_seq_ctrl.job_cfg``, and 692 scan inputs (SI), 346 in each direction.

Their comment says that every crossing is a synchronized level. The
``job_cfg`` registers copy a bank's configuration while the synchronized
commit level is high, which the specification (section Clocks, resets and
test) calls qualified data, so they are not such a level. The scan inputs are
crossings only because the timer keeps the setup and hold checks of the scan
flop's SI pin in the functional mode, with ``scan_en`` held low. Each of the
692 is the link from a lockup latch into an APB unit or from an APB unit to
the next core flop, with that latch or the unit's last flop as its only start.

Why the count grew
------------------

The functional endpoints did not change. The scan links that change clock
did. In the first order each of the three chains with APB flops runs its APB
flops as one block, with a lockup latch on the way in and on the way out, so
3 links enter ``apb_clk`` and 3 leave it. ``flow/scan_restitch.tcl`` hangs
each of the 346 APB units behind its own lockup latch after a core flop, so
346 links enter ``apb_clk`` and 346 leave it. That adds 686 SI endpoints, and
each of them counts under one bound and one hold cut, so the figure grew by
1,372. The same trace on the stitched placement of the 918449f build
(``3_1_stitch``), whose chains are still in the first order with 6 lockup
latches, gives release 1.0's figure exactly:

===============  ===========  ===========
Exception lines  Release 1.1  First order
===============  ===========  ===========
func 79 and 80   8            8
func 85 and 87   702          16
func 86 and 88   1,028        342
shift 64         6            6
all              1,744        372
===============  ===========  ===========

The lockup latches' own inputs are timed from ``clk`` to ``clk`` and fall
under no exception, and a hold buffer is no endpoint, so neither the latches
nor the buffers add to the count directly. In shift the same 692 links, the
level synchronizers and the ``job_cfg`` inputs are timed as paths within one
clock, with only line 64 taking hold off the synchronizer inputs.

Open
----

Lines 85 to 88 of the functional constraints cover 692 scan links and 165
``job_cfg`` inputs (1,714 of the 1,744 counted endpoints) that their written
reason does not name, so these four exceptions stay open. The SI pins take
nothing while ``scan_en`` is low and the links are timed in shift, and the
``job_cfg`` inputs are the specification's qualified crossing, but the
comment in the constraints says neither. The base constraints are frozen,
so the comment and the exceptions stay as they are in this release. Release
1.0 had the same kinds under them (6 scan links and the same 165 inputs).

Not compared
------------

Release 1.0's layout is not on disk. Its 372 endpoints were not traced one
by one. The first-order figures come from the stitched placement of the
release 1.1 build, made by ``flow/scan_stitch.tcl``, which has not changed
since release 1.0, and they sum to release 1.0's 372 exactly.

What was run
------------

A session of the timer opened each layout with the flow's ``open_corners``
(both modes at both corners, reading ``constraints/func.sdc`` and
``constraints/shift.sdc`` as committed) and ran ``find_timing_paths`` with
each exception's own ``-from`` and ``-to`` objects, at SS for setup in the
mode of the exception, one path per endpoint, with 4 threads. For each
endpoint it listed the master, the launch and capture clocks, the worst
start and the clocks of every start of its fan-in (``get_fanin
-startpoints_only``). It ran on:

- ``6_final.odb`` with ``6_final.spef`` of the release 1.1 build (commit
  918449f), where it found 4, 4, 351, 514 and 6 endpoints for lines 79, 80,
  85 and 87, 86 and 88, and shift 64, as the audit of the sign-off run did on
  its own extraction. The hold searches after the cuts found no path, as
  they should.
- ``6_final.odb`` with ``6_final.spef`` of the layout that ``make signoff``
  rebuilt from a clean checkout of da36c6a, where every endpoint list came
  out the same.
- ``3_1_stitch.odb`` of the 918449f build, with ideal clocks, for the first
  order.

The counts of the sign-off run were read from its audit
(``timing/func/SS/audit.tsv`` and ``timing/shift/SS/audit.tsv`` in its
folder), and the way it counts from the audit script beside them and
``signoff help timing``.

The shift hold cuts of release 1.2
----------------------------------

The ECO's shift constraints (``eco/constraints.patch``) keep the synchronizer
cut at line 64 for the commit synchronizers and the status loop's toggle
synchronizer, and add the cut at line 72 for the loop's two core-side
synchronizers and ``u_apb_regs.status_word``. The audit of the ECO's release
run counted 3 endpoints under line 64 and 6 under line 72. Its exceptions
check passed and noted that line 72 needs the project's proof, because
``status_word``'s D pins also take paths inside ``apb_clk`` (the word's own
hold path through its load select, the clear and the load enable), so the cut
is partly a false path inside one clock.

The proof is by the mode's case analysis. In ``shift`` the constraints hold
``scan_en`` at 1 (line 15), and every register of the block is a scan flop
whose SE pin takes ``scan_en`` through the scan-enable tree, so each flop
captures SI at every edge and never D. A hold miss at a D pin in this mode
can change no register. The SI paths, which do carry state in shift, keep
their hold checks, and the functional mode times every path into the cut pins
in full (the ECO's functional hold at FF is +8.4 ps in the flow and met at
sign-off). The scan shift of the ECO's netlist (``make eco-scan-shift``, 8 of
8 chains) shows the chains shifting with ``scan_en`` high.
