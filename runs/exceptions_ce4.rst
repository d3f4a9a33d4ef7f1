Excepted endpoints of Eldfell-CE4
=================================

Eldfell-CE4 is release 1.2 at four lanes, under a top ``eldfell_ce4`` that
holds the core as ``u_core``. Its functional constraints are release 1.2's,
whose four clock-to-clock exceptions (a bound of 889 ps and a hold cut in each
direction) cover every path between ``clk`` and ``apb_clk``. Their comment
names only synchronized levels, but on the derivative they also cover 706
scan links and the 170 inputs of the two qualified crossings. The patch
``ce4/constraints.patch`` replaces them by exceptions that each name their own
endpoints and give their own reason. It changes only the clock domain
crossings of the functional constraints. The shift constraints stay as
``ce4/hierarchy.patch`` leaves them, release 1.2's lines under the
derivative's ``u_core.`` names.

The figures are counted as sign-off's timing audit counts them (run record
Excepted endpoints of release 1.1, section How the figure is counted). Each
bound or hold cut covers the endpoint pins that its own ``-from``, ``-to`` and
``-through`` objects select in setup and hold searches, with the false paths
held back, and the figure is the sum over the exceptions of both modes.

The exceptions
--------------

Every crossing keeps ``set_max_delay 889 -ignore_clock_latency`` and loses
only its hold check. Each exception starts from the other side's clock, so
paths from the endpoint's own clock (the synchronous resets, the ``job_cfg``
hold and the ``status_word`` load select) keep their full checks.

=============================  ==================================================  ==========================================
Lines of the functional file   Endpoints                                           Reason in the comment
=============================  ==================================================  ==========================================
79 and 80, reset pins          first stages of the four reset synchronizers        asynchronous assertion, synchronized
                                                                                   release
95 to 98, synchronized levels  ``u_status_toggle_sync`` from ``clk``, and          a level holds until the other side has
                               ``u_status_taken_sync``, ``u_status_refresh_sync``  answered it
                               and ``g_commit_sync*`` from ``apb_clk``, first
                               stages
106 and 107, status word       ``u_apb_regs.status_word`` D pins from ``clk``      ``status_held`` is still until it is
                                                                                   loaded on the synchronized toggle
114 and 115, bank fields       ``u_seq_ctrl.job_cfg`` D pins from ``apb_clk``      a committed bank's fields are static and
                                                                                   copied only on the synchronized commit
127 to 130, scan links         SI pins of ``apb_clk`` registers from ``clk``, and  SI takes nothing with ``scan_en`` low,
                               SI pins of ``clk`` registers from ``apb_clk``       and the shift mode times the links
=============================  ==================================================  ==========================================

The two reset synchronizers that read the other clock's reset pin are
crossings too. The reset lines already bound and cut them from the port, so
no crossing line names them again.

The SI pins exist only after the scan swap, and the links cross the clocks
only once the chains are stitched. The scan lines therefore collect the SI
pins with ``-quiet`` and apply only where ``scan_lockup_*`` cells exist.
Written without that condition, they stop the flow at the floorplan::

   FLOW ERROR: build/ce4/constraints_work/unguarded/constraints/func.sdc names objects that the design lacks

With it, the flow's reading on the floorplan (``2_1_floorplan``), after the
scan swap (``2_2_scan``) and on the stitched placement (``3_1_stitch``) gives
no warning. Synthesis reads the patched file without a warning and finds
every D-pin list, with 167 ``job_cfg`` registers where the layout keeps 166.

Endpoints by exception
----------------------

The figures below are those of the clock tree stage (``4_1_cts``) of the
derivative's build. Its chains are stitched again along the trees with 353
lockup latches, one in front of each APB unit (356 APB flops, three
synchronizers kept whole). The final layout (``6_final``) gives the same
figures on every line.

With the patch:

========  ==========================================  =====  =========  ===================  =====
Line      Exception                                   Mode   Endpoints  Kind                 Named
========  ==========================================  =====  =========  ===================  =====
func 79   max delay 889 from the reset pins           func   4          reset synchronizers  all
func 80   hold cut from the reset pins                func   4          reset synchronizers  all
func 95   max delay 889, clk to the toggle level      func   1          level synchronizer   all
func 96   max delay 889, apb_clk to the core levels   func   4          level synchronizers  all
func 97   hold cut, as line 95                        func   1          level synchronizer   all
func 98   hold cut, as line 96                        func   4          level synchronizers  all
func 106  max delay 889, clk to ``status_word``       func   4          qualified            all
func 107  hold cut, as line 106                       func   4          qualified            all
func 114  max delay 889, apb_clk to ``job_cfg``       func   166        qualified            all
func 115  hold cut, as line 114                       func   166        qualified            all
func 127  max delay 889, clk to APB SI pins           func   353        SI                   all
func 128  max delay 889, apb_clk to core SI pins      func   353        SI                   all
func 129  hold cut, as line 127                       func   353        SI                   all
func 130  hold cut, as line 128                       func   353        SI                   all
shift 64  hold cut to the synchronizer inputs         shift  3          level synchronizers  all
shift 72  hold cut to the status loop inputs          shift  6          2 levels, 4 word     all
all                                                          1,779                           1,779
========  ==========================================  =====  =========  ===================  =====

Release 1.2's functional constraints on the same layout:

========  ==========================================  =====  =========  ====================================  =====
Line      Exception                                   Mode   Endpoints  Kind                                  Named
========  ==========================================  =====  =========  ====================================  =====
func 79   max delay 889 from the reset pins           func   4          reset synchronizers                   all
func 80   hold cut from the reset pins                func   4          reset synchronizers                   all
func 85   max delay 889, clk to apb_clk               func   359        2 synchronizers, 4 word, 353 SI       2
func 86   max delay 889, apb_clk to clk               func   524        5 synchronizers, 166 job_cfg, 353 SI  5
func 87   hold cut, clk to apb_clk                    func   359        as line 85                            2
func 88   hold cut, apb_clk to clk                    func   524        as line 86                            5
shift 64  hold cut to the synchronizer inputs         shift  3          level synchronizers                   all
shift 72  hold cut to the status loop inputs          shift  6          2 levels, 4 word                      all
all                                                          1,783                                            31
========  ==========================================  =====  =========  ====================================  =====

A hold cut is a ``set_false_path -hold``. The last column gives how many of
the endpoints the comment at the line names, and a reset synchronizer counts
as a synchronized level there, as in release 1.1's record. The case analyses
(func 15, shift 15, 19 and 20) cover no endpoints in the figure.

The functional endpoints are the same 885 pins before and after: the 883 ends
of paths between the clocks (706 SI, 166 ``job_cfg``, 5 level synchronizers,
4 ``status_word`` bits and 2 reset synchronizers) and the two reset
synchronizers that read their own clock's reset. The sum falls by 4, because
the two crossing reset synchronizers were counted under both the reset lines
and the clock-to-clock lines, and now only under the reset lines. Against
release 1.1 (351 and 514 on lines 85 and 86), the derivative has 353 APB units
where release 1.1 had 346, a fourth ``job_cfg`` lane bit, and the status
loop's toggle synchronizer and four ``status_word`` bits in place of the four
CORE_STATUS synchronizers.

On the stitched placement (``3_1_stitch``) the chains still run their APB
flops as one block, with a lockup latch on the way in and out. The scan lines
there cover 3 SI pins each, and the sums are 379 with the patch and 383
without.

Paths between the clocks
------------------------

With each set of constraints applied in full, a search of every path from
``clk`` to ``apb_clk`` and back, unconstrained ones included, found:

===============  =========  ============================================  ==========  ===============
Direction        Endpoints  Kinds                                         Hold paths  Required time
===============  =========  ============================================  ==========  ===============
clk to apb_clk   359        353 SI, 4 ``status_word``, 1 level, 1 reset   0           at most 889 ps
apb_clk to clk   524        353 SI, 166 ``job_cfg``, 4 levels, 1 reset    0           at most 889 ps
===============  =========  ============================================  ==========  ===============

The endpoints, their worst starts, required times and slacks were the same
with the patch and without, on ``3_1_stitch``, ``4_1_cts`` and ``6_final``.
No path between the clocks is left without an exception, and every one keeps
its bound. The search was seen to fail on a copy without lines 114 and 115:
the 166 ``job_cfg`` inputs then had hold paths from ``apb_clk``, and their
setup was timed to a required time of 39,941 ps, with a slack of -240 ps.

In the shift mode the scan links keep their hold checks. The hold search there
found 353 SI endpoints from ``clk`` to ``apb_clk``, and 353 SI and 166
``job_cfg`` endpoints back.

Early sign-off
--------------

A copy of the derivative's sign-off configuration, with both modes reading
the patched files, was run with ``--early`` on the detailed placement::

   PASS  exceptions   3 of 3 items passed, 880 s
   PASS  constrained  19 of 19 items passed, 880 s
   PASS  sdc          23 of 23 items passed, 882 s
   figures: timed_endpoints=1.1021e+05 exceptions=16 excepted_endpoints=367 max_delays_ns=0.889
   SIGNOFF PARTIAL eldfell_ce4 (not signed off): 5 passed; not run: design, bench, ...

Lock (3 of 3) and placement (2 of 2) passed too. The detailed placement is
not stitched, so the scan lines do not apply there. A first version applied
them wherever SI pins exist, and this run failed its exceptions check,
because the SI pins then read their own flop and the four lines matched no
path. On the clock tree stage's DEF the same configuration gave::

   PASS  exceptions   3 of 3 items passed, 916 s
   PASS  constrained  19 of 19 items passed, 918 s
   PASS  sdc          23 of 23 items passed, 921 s
   figures: timed_endpoints=1.1092e+05 exceptions=20 excepted_endpoints=1779 max_delays_ns=0.889
   SIGNOFF PARTIAL eldfell_ce4 (not signed off): 5 passed; not run: design, bench, ...

Its audit covers every line with the count of the table above. Both runs
note shift line 72 as a false path partly inside one clock. That note is
release 1.2's, and its proof holds for the derivative unchanged (run record
Excepted endpoints of release 1.1, section The shift hold cuts of release
1.2).

Release 1.2's constraints gave the same verdict on the clock tree stage's DEF,
with 12 exceptions and 1,783 excepted endpoints, and their audit matches the
second table line by line::

   figures: timed_endpoints=1.1092e+05 exceptions=12 excepted_endpoints=1783 max_delays_ns=0.889

What was run
------------

A session of the layout tool opened each stage at the slow corner in both
modes, read the constraints with each exception noted as it was read, and
searched each exception's own objects with ``find_timing_paths``, one path per
endpoint, setup and hold, on two threads. It then applied the held-back false
paths and searched all paths between the clocks. The script, its output and
the copies of the constraints before (``a``) and after (``b``) the patch lie
in ``build/ce4/constraints_work``. The stages are those that the derivative's
build wrote with ``ce4/hierarchy.patch`` applied and release 1.2's functional
constraints.

Not checked
-----------

- No whole sign-off run has judged the patch. The counts come from the early
  runs' audit (ideal clocks, no parasitics) and from the sessions above,
  which read no parasitics either.
- The derivative's layout was built with release 1.2's functional
  constraints. The patch changes that file, so synthesis and every layout
  stage will run again. The patched constraints bound and cut the same
  endpoints with the same required times, but the rebuilt layout was not
  counted.
- The fast corner was not searched, as sign-off's audit does not search it.
- That ``status_held`` and the bank fields stay still while they are read is
  taken from the specification (section Clocks, resets and test) and the
  configuration's crossing entries, and was not proved again here.
