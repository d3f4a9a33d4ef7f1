Eldfell-CE release notes
========================

Eldfell-CE is an uplink channel estimator for 5G NR type-1 DMRS with successive pilot-interference
cancellation, laid out flat in ASAP7 with three estimator lanes and six SRAMs on a 1.125 GHz core
clock. Each release is a commit from which ``make signoff`` rebuilds the layout and signs it off.

After release 1.2
-----------------

These changes are on the main line and are not yet a release.

- A bank released with the core clock stopped no longer frees while it is stopped. A release asks
  the core for a word formed after it could have seen the RELEASE, and ends on that word (Eldfell-CE
  interface, section Bank commit and release). With both clocks running a release takes six
  ``apb_clk`` cycles, up to 10 with a word in flight or an extra synchronizer edge and up to 14 with
  another request outstanding.
- The core sees an APB reset at the pin, also one that begins and ends while its clock is stopped: it
  copies no bank until it has sampled the commit levels afresh, and CORE_STATUS shows no bank that the
  reset freed (Eldfell-CE interface, section Resets).
- ``pilot_ready`` and ``est_valid`` are low in every cycle of the synchronized core reset, from the
  second ``clk`` cycle after ``rst_n`` falls (the third with an extra synchronizer edge).
- A bank's release is no longer held by a RELEASE of the other bank written after it. Each bank keeps
  the arrival of the answer to its own request, so of two banks released in consecutive accesses the
  first ends within six cycles (10 with a word in flight or an extra synchronizer edge), where it
  took up to 11, and the second within 14.
- The three-lane block is laid out anew from the repaired RTL by the ordinary flow, and release 1.2's
  ECO leaves the build. Its scripts stay in ``eco/`` and run at commit 27e8337. The four-lane
  derivative is laid out from the same RTL.
- The hand-off SPEF is extracted as sign-off extracts the layout, from the final DEF, and the timing
  models are written on it. On the present layout it carries 153.4 pF of wire capacitance, where the
  router's own extraction, which release 1.2's SPEF carried, reads 165.9 pF; flat timing on the views
  now gives sign-off's worst setup and hold at the typical corner within 1.1 ps.

Release 1.2
-----------

Release 1.2 makes a CORE_STATUS read return its four bits (BUSY, READY, BANK0_SEEN, BANK1_SEEN) as one
word that the core held in a single ``clk`` cycle, and ends a bank's release on that word, so driver
software reads it once and never sees READY 1 with STATE free after its last release (Eldfell-CE
integration, section Software). It is an ECO on release 1.1's layout: release 1.1's sources,
constraints and scripts are unchanged, the change is the patches in ``eco/`` on a copy of them, and
the ECO stage edits release 1.1's final database (run record Release 1.2: the status loop by ECO).
The release commit is abf0122, from which ``make signoff`` ran on a clean checkout with an empty
build folder.

What changed
~~~~~~~~~~~~

- The core sends its CORE_STATUS word across whenever it changes, with one send in flight at a time
  (a held word, a toggle into ``apb_clk``, the APB side's taken level back), and the APB side loads
  it on the synchronized toggle (specification, section Status loop). BANKb_SEEN is taken one cycle
  late so that every bit of the word changes in the same cycle. Either reset clears the APB side's
  word, and a refresh after the clear brings the core's current word. A bank leaves releasing on the
  loaded word.
- Once the core has held a word for 10 ``apb_clk`` cycles, every read returns it, and no read returns
  a word older than that (8 cycles without an extra synchronizer edge). A release with both clocks
  running still takes six cycles unless a send is in flight, and then up to four more. A bank
  released with the core clock stopped stays releasing until the clock runs again.
- The ECO renames CORE_STATUS's eight synchronizer flops in place to the loop's APB registers, adds
  14 flops and 51 gates, sweeps 26 cells that fed only the old inputs, and repairs the new ends with
  69 hold buffers. Chain 3 grows by 14 flops, with no new lockup latch.
- 288 spare cells in 24 clusters across the core (gates, inverters, a buffer and a scan flop each)
  let a later fix change metal only. Their flops hang from clock leaves with slack, two of them on
  ``apb_clk`` beside the APB registers, so no register clock pin is unclocked (Eldfell-CE layout
  flow, section Spare cells).
- The loop has its own testbench, and nine planted loop faults reach sign-off through the ECO
  configuration's ``[[fault]]`` entries (Eldfell-CE verification, section Status loop of release
  1.2). The ECO's hand-off constraints come from its own patched copy.

What is signed off
~~~~~~~~~~~~~~~~~~

The release run, one ``make signoff`` from a clean checkout of abf0122 with an empty build folder,
rebuilt release 1.1's layout, applied the ECO and ran both sign-offs side by side. The ECO's layout is
signed off: ``signoff/eldfell_ce_eco.toml`` gave SIGNOFF PASS with ``--record``, 30 checks passed
(the timing audit, frozen 6 of 6, faults 9 of 9, bench 16 of 16, gatesim 24 of 24, coverage and
mutants among them), and its figures are in ``runs/signoff.csv``. Release 1.1's layout, rebuilt byte for byte, gave SIGNOFF PASS with ``--release`` against its record in ``runs/signoff.csv`` (29 checks passed, record 16 of 16), so its release bars pass. The hand-off views of both layouts matched their sign-off runs (0 failed each). Every own check passed
on both layouts: scan shift of all eight chains, the reset check, SLVT share (6.02%), clock gating
(99.09%), the routed power ratios (0.517, 0.094), the hold-buffer census, the equivalence of the
ECO's netlist with the patched RTL, no unclocked register pin, and the loop bench with its fault
shown on release 1.1.

Both configurations then passed their release bars from one clean checkout of commit e306a1f:
``make signoff SIGNOFF_FLAGS=--release ECO_SIGNOFF_FLAGS=--release`` gave SIGNOFF PASS for the
ECO (31 checks passed, record 16 of 16 against its recorded run) and for release 1.1's layout (29
checks passed, record 16 of 16), with every own check and both hand-off checks passing. The release
commit stays abf0122. e306a1f differs from it only in documents, the ECO's record rows in
``runs/signoff.csv`` and an equal copy of the four-lane derivative's locked limits, without which
sign-off's lock check now fails. Its build equals abf0122's: the final DEF and netlist of both
layouts byte for byte and their GDS in geometry (run record Release 1.2: the status loop by ECO,
section Release bars of both configurations).

Release 1.1 against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========================================  =====================  =====================
Figure                                      release 1.1            release 1.2
==========================================  =====================  =====================
standard cells                              118,298                118,694
hold buffers                                6,190                  6,241
flops (clock-gating census)                 20,150                 20,188
sign-off setup / hold                       +22.8 / +4.9 ps        +22.8 / +4.9 ps
flow setup / hold                           +20.8 / +8.4 ps        +20.8 / +8.4 ps
power, full load                            30.457 mW              30.506 mW
partial / idle ratio                        0.517 / 0.093          0.517 / 0.094
static drop, worse rail                     1.82%                  1.82%
==========================================  =====================  =====================

Open items
~~~~~~~~~~

- Mutant 94 of the control set survives the locked testbench; the loop bench catches it, and the ECO
  configuration plants it as a fault.
- The loop bench's reset-word check accepts the cleared word 0 for a few cycles after each clear,
  and a release's duration is not held to its bound. The four-lane derivative's loop bench, which
  also runs at three lanes on release 1.2's RTL, holds both (Eldfell-CE verification, section
  Four-lane bench).
- Release 1.1's open items stand.

Release 1.1
-----------

Release 1.1 gives back area and power from the layout of release 1.0. The RTL, the testbench, the
constraints, the uncertainties, the derates, the port budgets and the floorplan are those of release
1.0. Its layout is the one that ``make signoff`` built from a clean checkout of commit 918449f, with
an empty build folder (run record Area and power recovery).

What changed
~~~~~~~~~~~~

- The clock trees are built without a skew bound. With the bound of 20 ps the tree builder split
  the leaves small and padded the branches. The core clock tree now has about 830 buffers in place
  of 1,309, and the registers are clocked 50 to 75 ps earlier at SS.
- The scan chains are ordered again along the built clock trees, before the hold repair, and each
  APB unit of a chain sits behind a lockup latch clocked by the core flop ahead of it (346 latches
  in place of 6). The chains keep eight equal lengths and their ports on the north edge.
- A recovery stage on the routed layout raises the threshold of logic cells on paths with setup
  slack above a 20 ps guard (with 1.5 ps more for the fill that follows), and takes the hold buffers
  off the pass-through inputs and pads them again on the extracted wires to a 14 ps guard. Cells on
  SRAM paths, registers, clock cells and the pass-through strips keep their thresholds.
- ``make slack-spread`` compares the flow's endpoint slack with a sign-off run's, which sets the
  guards (Eldfell-CE layout flow, section Guard bands).
- The hand-off read-back times the lockup latches at their falling edge, as sign-off does, and
  compares each edge's model insertion with its own sinks.

Release 1.0 against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each column comes from the ``make signoff`` build of its release (fc4277e and 918449f), its whole
sign-off run and its routed power runs at the typical corner (run record Area and power recovery).
Hold buffers are counted by ``scripts/hold_buffers.py``. For release 1.1 the census ran on the
layout that ``make signoff`` rebuilt from a clean checkout of da36c6a, whose netlist and DEF are
identical to those of the 918449f build.

==========================================  =====================  =====================
Figure                                      Release 1.0            Release 1.1
==========================================  =====================  =====================
cells after routing                         124,575                118,298
standard-cell area (sign-off)               18,774.7 um2           18,183 um2
hold buffers                                11,181                 6,190
hold buffers, pass-through inputs           1,240                  651
hold buffers, scan links                    6,479                  1,221
hold buffers, between registers             2,886                  3,511
hold buffers, other                         576                    807
lockup latches                              6                      346
SLVT share                                  10.36%                 6.04%
setup at SS, flow / sign-off                +20.1 / +28.1 ps       +20.8 / +22.8 ps
hold at FF, flow / sign-off                 +5.8 / +6.1 ps         +8.4 / +4.9 ps
standard-cell power, full load              31.966 mW              30.457 mW
partial load, ratio to full                 16.268 mW, 0.509       15.737 mW, 0.517
idle, ratio to full                         2.986 mW, 0.093        2.847 mW, 0.093
standard-cell leakage, full load            0.188 mW               0.112 mW
clock network, full load                    5.030 mW               4.197 mW
pass-through bus, full load                 8.613 mW               8.519 mW
static drop, VDD / VSS                      1.57% / 1.68%          1.43% / 1.82%
DRC beyond a stock block's (98 windows)     none                   none
global-route overflow                       0                      0
wire length (sign-off)                      932,034 um             950,847 um
==========================================  =====================  =====================

Release 1.1 has 6,277 fewer cells, 4,991 fewer hold buffers, 40% less leakage and 1.5 mW less
standard-cell power at full load. Partial-load power fell by less, since the pass-through bus runs
alike at full and partial load, so the partial ratio rose to 0.517.

What is signed off
~~~~~~~~~~~~~~~~~~

The whole sign-off run of the release 1.1 layout ended in SIGNOFF PASS with 28 checks passed::

   SIGNOFF PASS eldfell_ce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The same ``make signoff`` ran the project's own checks on the layout, and they passed: the scan shift
of all eight chains, the four-state reset check, SLVT share (6.04%), clock gating (99.17%), the
routed power ratios, and the equivalence of the routed netlist with the RTL. Its comparison of the
hand-off views with the sign-off run failed three items on a fault of the comparison, which commit
3333b87 corrected. Run again at commit 6ba47ee on the same layout and sign-off run, it passed every
item.

Release bars
^^^^^^^^^^^^

``signoff run signoff/eldfell_ce.toml --release`` on commit 6ba47ee, which holds the record of this
run, with the locked limits beside it and on the same layout, ended in SIGNOFF PASS::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS eldfell_ce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release commit of release 1.1 is 6ba47ee. The commits after it change documents and run records
only.

Open items
~~~~~~~~~~

- Sign-off margins: setup +22.8 ps and hold +4.9 ps, against +28.1 and +6.1 ps in release 1.0. The
  flow reads both higher than in release 1.0 and at or above the recovery guards. The hold figure
  is on the pass-through inputs, whose budgets sign-off counts from another reference register
  than the flow. A guard of about 15.5 ps there would give back release 1.0's hold, and was not
  built.
- The hold guard of 6 ps covers the spread of the ends that start at a register only just (6.1 ps
  at worst within 50 ps of the limit, on the first build of release 1.1).
- Downsizing on the routed layout was tried and left out, since it cost 27 ps of setup.
- The links from the APB units to the next core flop carry hold buffers that they do not need on
  the extracted layout, and the cause was not found.
- ``make signoff`` was not run whole after the correction of the hand-off comparison.
- At FF, the models' hold on ``pt_in_data`` (126.9 ps) and ``pilot_data`` (121.7 ps) lies 7.3 and
  2.1 ps above the earliest ``clk`` insertion (119.6 ps), which the clock to output of your
  launching registers must cover.
- Sign-off counts 1,744 excepted endpoints against 372 in release 1.0, with the same 11 exceptions.
  The added endpoints were not traced.
- The open items of release 1.0 on size, the SRAM view, the surviving mutants, the RTL check's
  random compare points (651 of 65,076 now) and the DRC windows stand as before.

Release 1.0
-----------

Release 1.0 is the first release of Eldfell-CE as a hard macro for chip integration. Its release
commit is 2d77b93, which holds the record of its closing run, and its layout is the one that
``make signoff`` builds at commit fc4277e. A ``make signoff`` from a clean checkout of 2d77b93
rebuilds that layout, and such a run with the locked limits beside it ended in SIGNOFF PASS with 29
checks passed.

Contents
~~~~~~~~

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
~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~

The closing whole sign-off run ended in SIGNOFF PASS with 27 checks passed, and every own check of
the project passed on the same layout: the scan shift of all eight chains, the four-state reset
check, SLVT share, clock gating, the routed power ratios, the equivalence of the routed netlist with
the RTL, and the hand-off views against the final layout and against the sign-off run. The lock
of the limits was compared in the run of the same layout with the release bars, where it passed.

Release bars
~~~~~~~~~~~~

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
~~~~~~~~~~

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
