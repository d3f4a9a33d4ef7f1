Eldfell-CE release 1.0
======================

Release 1.0 is the first release of Eldfell-CE as a hard macro for chip integration. Eldfell-CE is
an uplink channel estimator for 5G NR type-1 DMRS with successive pilot-interference cancellation,
laid out flat in ASAP7 with three estimator lanes and six SRAMs on a 1.125 GHz core clock.

Contents
--------

- The RTL of the three-lane block, frozen at commit 65ca684, with the one later change that the
  README's RTL freeze section names (the lane's assertions, outside synthesis), its reference
  model, the testbench, the unit benches and the case files.
- The layout flow, its constraints and settings, which rebuild the closing layout from a clean
  checkout with ``make signoff``, and the hand-off views that ``make handoff`` writes from that
  layout: GDS, LEF, Liberty at SS, TT and FF, the routed netlist, SPEF, and the constraints of the
  functional and shift modes. No built file is part of the release.
- The documents: specification, interface, verification, design review, layout flow and
  integration notes, and the run records under ``runs/``.

Closing layout
--------------

Every figure of the README comes from the layout that ``make signoff`` built from a clean checkout
of commit fc4277e, and from the whole sign-off run of that layout. The commits after fc4277e change
documents, run records, the record of figures (``runs/signoff.csv``) and one comment of the
hand-off read-back script, none of which is an input of the layout or of the sign-off checks.

=========================  ==============================================================
Figure                     Closing layout
=========================  ==============================================================
die                        260.388 x 175.230 um (45,627.8 um2)
cells                      103,812 synthesized, 124,575 after routing and repair
setup slack, sign-off      +28.1 ps at SS (889 ps period)
hold slack, sign-off       +6.1 ps
static drop                1.57% VDD, 1.68% VSS (at most 3%)
SLVT share                 10.36%
clock gating               99.17% of the block's own flops
power, standard cells      31.966 mW full load, partial 0.509, idle 0.093 of it
throughput                 4,509 cycles for four streams, 16 layers, two rounds
=========================  ==============================================================

What is signed off
------------------

The closing whole sign-off run ended in SIGNOFF PASS with 27 checks passed, and every own check of
the project passed on the same layout: the scan shift of all eight chains, the four-state reset
check, SLVT share, clock gating, the routed power ratios, the equivalence of the routed netlist with
the RTL, and the hand-off views against the final layout and against the sign-off run. The lock
of the limits was compared in the run of the same layout with the release bars, where it passed.

Release bars
------------

``signoff run signoff/eldfell_ce.toml --release`` on the closing layout, from a checkout of
fc4277e with the locked limits beside it, passed 28 checks, the lock among them, and failed one::

   FAIL  record       10 of 12 items passed, 0 s
           fail listed: 4 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
           fail bench_chunk_cycles: 4509, recorded as 2253 (within 45.1)
   SIGNOFF FAIL eldfell_ce (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

At release the figures of a run must equal those recorded in ``runs/signoff.csv``, which at fc4277e
still held an earlier run's. The closing run's record now stands in that file. A second run with
the release bars, on commit 462d196, which holds it, ended in SIGNOFF PASS with 29 checks passed::

   SIGNOFF PASS eldfell_ce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Open items
----------

- The block has 124,575 cells after routing against the planned 50,000, and six SRAMs against the
  planned eight, because three lanes come nearest the planned size. Nothing was cut or padded.
- Partial-load power has a margin of 4.1 points (0.509 against 0.55). The pass-through bus takes
  8.6 mW in every loaded run, and its hold buffers on ``pt_in`` carry more slack than they need.
- The SRAM has a typical-only timing view and a power placeholder, so timing and power at the SRAMs
  are estimates.
- Mutants 1 and 2 of the whole set and 95 and 102 of the control set survive. Reasoning and twin
  simulations show that none changes an output under the interface's rules, but no proof does.
- Sign-off's RTL check leaves 639 of 65,067 compare points to random cycles. The equivalence
  checker proves the routed netlist equal to the RTL with scan held off.
- Sign-off's DRC checks 98 of the die's 486 windows.
- ``make signoff`` from the clean checkout had its sign-off step killed for lack of memory. The same
  command was run again on the same layout and passed.
- The views were not timed flat inside a top, scan capture has no constraints, and at FF the
  model's hold on ``pt_in_data`` is 0.1 ps above the earliest insertion of ``clk``.
