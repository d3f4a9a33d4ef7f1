Release of two banks in consecutive accesses
============================================

With both clocks running, a bank released one access before the other bank
stayed releasing until the other bank's request was answered too. It then
took 10 ``apb_clk`` cycles where the interface gives six, and 11 where it
gives 10 with a word in flight. This was seen at the ports of ``eldfell_ce``,
``eldfell_ce4`` and ``LANES = 5``. No data was wrong.

Cause
-----

The register file ended a release on ``release_asked & ~refresh_open`` with
the loaded word showing the bank unseen. ``refresh_open`` is shared by both
banks. The other bank's release, waiting for the open step, stepped the
refresh in the cycle after this bank's answer arrived, so at this release's
sixth cycle the refresh was open again, and the release waited for the other
bank's answer.

Fix
---

Commit deb5d6e. Each bank keeps ``release_answered``, set in the first cycle
in which the refresh is closed with ``release_asked`` 1, which is the cycle
after the arrival of the answer to its own step. A release ends on
``release_answered`` (or the same condition in the present cycle), a loaded
word and the bank unseen. Every word loaded after the answer was formed after
it, so the word need not echo the present level. The second bank's step still
waits for the first's answer, since the loop carries one request at a time,
and stays within the 14 cycles that the interface gives for a release made
with another request outstanding. Two flops were added. The other decisions
on the APB side that wait on the refresh (a step, and the release of a bank
whose own step is open) wait on a request of their own or one that must be
answered before their own can be made.

Checks
------

Each new check was run on the register file of commit 873ff65 (before the
mend), with the fault ``release_held_by_other_bank`` planted, and on the
mended RTL. Figures are ``apb_clk`` cycles from a RELEASE to the last read
that still found the bank releasing:

===================================  ==================================  ==================================
check                                before the mend                     mended RTL
===================================  ==================================  ==================================
loop bench ``pair`` run, plain       fails (pair bound), first bank      pass, 217 pairs, first 6.0,
synchronizer, three lanes            releasing at 10.0 against 6         second 8.0
loop bench ``pair`` run, random      fails (pair bound), first bank      pass, 212 pairs, first 8.0
synchronizer model, three lanes      releasing at 12.0 against 10        (bound 10), second 12.0 (14)
loop bench ``pair`` runs, four       not run                             pass, same figures
lanes
register file unit test, lanes 3,    0 of 6 runs pass (pair bound, and   6 of 6 pass, first 6, second 8
4, 5                                 a release held after its answer)    or 9
===================================  ==================================  ==================================

With the random synchronizer model, the first release with no word in flight
lasts 8 cycles on the mended RTL too. The refresh synchronizer can take an
extra edge that the commit synchronizer does not, and the core then sends
the changed word before it sees the refresh, so the answer waits for that
send. The interface's six cycles hold only without an extra edge; the
interface, specification and integration notes now give 10 for that case,
and the bench holds the first release to 10 with the model.

Layouts
-------

Both configurations were laid out anew by the ordinary flow from commit
deb5d6e's sources, the three-lane block on four threads and the derivative
on eight, side by side, from 10:39 to 11:39. Figures at the slow corner in
the functional mode, on the typical-only SRAM view, so they are estimates:

=========================  ==================  ==================  ==================  ==================
figure                     three lanes,        three lanes, now    four lanes,         four lanes, now
                           c06d9f0                                 c06d9f0
=========================  ==================  ==================  ==================  ==================
synthesized cells          103,074             102,164             131,995             132,833
placed WNS (CI's path)     -28.5 ps            -24.5 ps            -67.0 ps            -19.1 ps
global route WNS / hold    +18.3 / +6.6 ps     +12.0 / +1.6 ps     +11.1 / +6.6 ps     +6.0 / +2.1 ps
flow final setup / hold    +20.8 / +6.2 ps     +20.9 / +6.3 ps     +8.4 / +6.3 ps      +16.2 / +7.2 ps
final cells                118,965             118,015             149,413             150,156
router violations          0                   0                   0                   0
=========================  ==================  ==================  ==================  ==================

The derivative's placement now meets the 44.4 ps (5% of the period) that it
is held to. Nothing in its settings changed, so the gain comes from the
placer's start on the new netlist and is not a fix of the earlier miss.

Own checks
----------

=========================  =======================================  =======================================
check                      three lanes                              four lanes
=========================  =======================================  =======================================
equivalence, routed        equivalent                               equivalent
scan shift                 8 of 8 chains of 2,649 to 2,650 flops    8 of 8 chains of 3,325 flops
SLVT share                 10.68% (12,606 of 118,015)               5.64% (8,463 of 150,156)
clock gating               99.05% (19,983 of 20,174)                99.24% (25,381 of 25,576)
reset check (X)            PASS, 1,908 samples known                PASS, 1,908 samples known
routed power, full load    31.696 mW                                36.351 mW
partial / idle ratio       0.531 / 0.093                            0.450 / 0.082
hand-off views             against the layout 0 failed, against     not written
                           sign-off 1 failed
=========================  =======================================  =======================================

Sign-off
--------

Both whole runs started at 12:27 from the tree at commit 4d75397, side by
side, each with ``-j 4 --record`` (``signoff run signoff/eldfell_ce.toml -j 4
--out build/signoff/eldfell_ce --record``, and the same for
``signoff/eldfell_ce4.toml``). The three-lane run ended at 14:04::

    figures: bench_chunk_cycles=4509 synth_cells=1.0216e+05 die_area_um2=45628 core_area_um2=43765 cell_area_um2=18139 wire_length_um=9.6903e+05 power_mw=72.02 period_ns=0.889 setup_slack_ns=0.019549 hold_slack_ns=0.005916 timed_endpoints=88757 exceptions=12 excepted_endpoints=1812 max_delays_ns=0.889
    SIGNOFF PASS eldfell_ce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The derivative's ended at 14:35::

    figures: bench_chunk_cycles=2446 synth_cells=1.3282e+05 die_area_um2=59051 core_area_um2=56929 cell_area_um2=23149 wire_length_um=1.1988e+06 power_mw=90.575 period_ns=0.889 setup_slack_ns=0.023319 hold_slack_ns=0.004917 timed_endpoints=1.1098e+05 exceptions=20 excepted_endpoints=1816 max_delays_ns=0.889
    SIGNOFF PASS eldfell_ce4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

=========================  ==================  ==================  ==================  ==================
sign-off figure            three lanes,        three lanes, now    four lanes,         four lanes, now
                           a1d850c                                 a1d850c
=========================  ==================  ==================  ==================  ==================
setup slack                +27.5 ps            +19.5 ps            +18.9 ps            +23.3 ps
hold slack                 +3.1 ps             +5.9 ps             +6.2 ps             +4.9 ps
static IR drop             1.83%               1.94%               1.14%               1.31%
mutants (all / control)    86.7% / 90.0%       90.0% / 90.0%       96.7% / 85.0%       96.7% / 75.0%
faults                     13 of 13            14 of 14            3 of 3              4 of 4
excepted endpoints         1,804               1,812               1,808               1,816
=========================  ==================  ==================  ==================  ==================

The three-lane survivors are 1, 2, 29, 95 and 102, as before the mend, without
11. The derivative's are 16, 96, 98, 99, 101 and 108. Survivor 101 sets
``release_answered`` instead of clearing it when a release ends; a RELEASE
clears it and it is read only while the bank is releasing, so it is argued to
change no output, which was not proved. 98 (a load in every cycle), 16, 96 and
108 were not answered, and 99 is caught by the loop bench as the fault
``resend_unchanged``.

The hand-off views of the three-lane layout were written again and checked
against the layout (0 failed), but their check against this sign-off run
failed one item::

    FAIL signoff: shift tt worst setup 1298.4 ps against 1306.1, hold 11.6 ps against 10.9, within 5 ps

The worst shift path at the typical corner runs from ``apb_wdata[24]`` to
``apb_slverr``, port to port, with 1.3 ns of slack. Flat timing on the views
reads it 7.7 ps worse than sign-off, against 4.4 ps on release 1.2's views.
Both timers report the same 32 cells and the same clock latencies (reference
register at 206.5 ps); the data arrival differs by 7.5 ps. The hand-off SPEF,
the router's extraction, carried more capacitance on the path's nets than
sign-off's own extraction (4.74 against 4.08 fF at the AND4 output, 1.73
against 1.56 fF at the first hold buffer), and the path's 18 hold buffers add
the differences up. The views are now written on sign-off's extraction of the
same layout, and the item passes at 1,306.1 against 1,306.1 ps (Hand-off views
against sign-off, section Present layout).
