# Eldfell-CE

Eldfell-CE is an uplink channel estimator for 5G NR type-1 DMRS. It estimates up to 16 layers on two
scrambling identities, one chunk of up to 16 PRBs at a time, and cancels the pilot interference
between the two identities in one or two rounds. It is hardened as one flat ASAP7 macro on a
1.125 GHz core clock, with an APB configuration port, a 512-bit pass-through bus from the FFT to the
equalizer, and two SRAMs per estimator lane. It is built with three lanes.

**Status: release 1.2 signed off on both configurations, release bars included (SIGNOFF PASS with
`--release` on each).** The release commit is abf0122. Its release run signed off the ECO's layout
with `--record` (30 checks passed) and release 1.1's with `--release`. A later run, one
`make signoff SIGNOFF_FLAGS=--release ECO_SIGNOFF_FLAGS=--release` from a clean checkout of e306a1f
with an empty build folder, gave SIGNOFF PASS with `--release` for `signoff/eldfell_ce_eco.toml` (31
checks passed, record 16 of 16) and for `signoff/eldfell_ce.toml` (29 checks passed, record 16 of
16), and every own check and both hand-off checks passed. e306a1f differs from abf0122 only in
documents, the ECO's record rows and an equal copy of the four-lane derivative's locked limits, and
its build equals abf0122's (final DEF and netlist byte for byte, GDS equal in geometry; run record
Release 1.2: the status loop by ECO, section Release bars of both configurations).
`signoff/pending` is empty.

**The four-lane derivative `eldfell_ce4` is not signed off.** It has been laid out to GDS from its
first synthesis (154,325 cells, eight SRAMs, 296.4 x 199.3 um) and its own checks pass. Its first
whole sign-off run passed 29 checks, the timing audit among them, and failed only the record check,
which needs a first run with `--record` (section Eldfell-CE4 below, run record Eldfell-CE4: first
pass to GDS). Its first release will be release 2.0.

Release 1.2 makes a CORE_STATUS read return its four bits as one word that the core held in a single
core cycle, and ends a bank's release on that word, so driver software reads it once
(`doc/release_notes.rst`). It is an ECO on release 1.1's routed layout: release 1.1's sources,
constraints and scripts are unchanged, the RTL and test changes are the patches in `eco/`, and the
ECO stage renames CORE_STATUS's eight synchronizer flops in place, adds 65 cells of the status loop,
and places 288 spare cells whose flops hang from the clock trees (run record Release 1.2: the status
loop by ECO).

![Floorplan of the release 1.2 layout](runs/floorplan_view_eco.png)

The picture shows the release 1.2 layout (260.4 x 175.2 um) with its cells coloured by block: lane 0
blue, lane 1 green, lane 2 purple, the pass-through stages orange in their fenced strips at the west
and east edges, shared control red (sequencer, APB registers, pilot input, Gold generator, output),
and taps, clock tree and scan buffers grey. The status loop's cells are marked magenta beside the APB
registers at the north edge, and the 24 spare clusters black on their 6 by 4 grid. The six SRAMs
stand dark in one row along the south edge, with the M8 supply straps (yellow) across them and the
north-south M9 straps (black) over the whole die. It was drawn by `scripts/layout_picture.py` from
the ECO's final DEF (`make eco-picture`). Release 1.1's view is `runs/floorplan_view.png`.

## Targets and measured results

Unless a row names another run, every figure comes from the release run (`make signoff` from
abf0122): the ECO's sign-off run (`signoff/eldfell_ce_eco.toml`, `--record`, SIGNOFF PASS) and the
own checks that the run made on the ECO's layout. The same layout, byte for byte, was judged
before by `signoff run --only` runs at 4511dde (run record Release 1.2: the status loop by ECO).
Timing and power rest on the typical-only SRAM view, so they are estimates. "Met" means that the
figure meets the target.

| target | requirement | measured | run | status |
| --- | --- | --- | --- | --- |
| core clock, setup at SS | 889 ps, 25 ps uncertainty, 5% OCV | sign-off +22.8 ps (22.816; release 1.1 22.793); flow +20.8 ps, TNS 0 | release run, slack check; flow: ECO stage | met |
| hold at FF and SS, both modes | 8 ps uncertainty | sign-off +4.9 ps (4.922; release 1.1 4.899), `pt_in_data[106]` at FF as in release 1.1; flow +8.4 ps at FF | same | met |
| sign-off timing | every mode and corner | slack 36 of 36 items, corners 11 of 11, electrical 13 of 13, parasitics 3 of 3, sdc 23 of 23, clocks 16 of 16, constrained 19 of 19, exceptions 3 of 3 | release run | met |
| unclocked register pins | none | 0 in func and in shift (24 in each on the first loop's layout); sign-off's constrained check 19 of 19 | `make eco-unclocked` and the release run | met |
| function of the ECO | patched RTL equal to the ECO's netlist | sign-off's equiv 6 of 6 and rtl 7 of 7; equivalence checker: equivalent (`make eco-equivalence`) | release run | met |
| frozen release 1.1 layout | ports, placement, pins, pin order, outline kept | frozen 6 of 6 items: 430 cells added, 34 removed (listed), 0 resized, 0 moved, 281 nets routed again; goals 7 of 7 | release run | met |
| coherent CORE_STATUS | one word held in one `clk` cycle; F and the age bound of the specification | loop bench 10 of 10 runs pass on release 1.2 (oldest word 7.79 `apb_clk` cycles with the model, bound 9.71), its 5 runs with the random model fail on release 1.1; faults 9 of 9 planted loop faults caught | `make eco-loop-bench` and sign-off's faults check, release run | met |
| locked testbench | passes on the patched RTL and both netlists | bench 16 of 16 items, gatesim 24 of 24 | release run | met |
| coverage and mutants of the patched RTL | sign-off's bars | coverage 7 of 7 items (100% of lines and branches), mutants 2 of 2 items (93.3% and 85.0%) | release run | met |
| clock crossings | every crossing listed and of its scheme | crossings 10 of 10 items | release run | met |
| SLVT share | at most 25% of cells | 6.02% (7,145 of 118,694) | `scripts/slvt_share.py` in the release run | met |
| clock gating | at least 90% of own flops | 99.09% (20,005 of 20,188) | `scripts/clock_gating.py` in the release run | met |
| idle power | at most 15% of full load | 0.094 (2.872 of 30.506 mW standard cells) | routed power runs in the release run | met |
| partial-load power | at most 55% of full load | 0.517 (15.771 of 30.506 mW standard cells) | routed power runs in the release run | met |
| static IR drop | at most 3% per rail | 1.82% (12.7 mV) on the worse rail | release run | met |
| DRC, LVS | no class beyond a stock block's | DRC 3 of 3 items, no marker beyond a stock block's in the 98 windows checked; LVS 7 of 7 items | release run | met |
| latency | residual read to tap write in at most 12 cycles | lane assertion holds in all 12 bench runs | sign-off's bench check | met |
| four streams, 16 layers, two rounds | at most 7,500 cycles | 4,509 (first pilot RE of the first job to the last estimate beat of the second) | bench `workload` run, `FIGURE chunk_cycles` | met |
| die area | at most 45,630 um2 | 45,627.8 um2 (260.388 x 175.230 um) | floorplan stage | met |
| starting utilization | 54% | 54.0% (fixed outline of the RTL freeze) | floorplan stage | met |
| scan | every chain shifts on the routed netlist | 8 of 8 chains of 2,647 to 2,661 flops | `scripts/scan_shift` in the release run | met |
| size | about 50,000 placed cells | 118,694 final (104,134 synthesized copy) | ECO layout | estimate, see RTL freeze |
| SRAMs | eight | six (three lanes) | | see RTL freeze |

Release 1.2 against release 1.1 on the same flow: 396 more cells (118,298 to 118,694), 51 more hold
buffers (6,190 to 6,241: pass-through inputs 651, scan links 1,237, between registers 3,546, other
807), the same flow and sign-off margins, and 0.049 mW more at full load (30.457 to 30.506 mW).

## Eldfell-CE4, the four-lane derivative

`eldfell_ce4` is the planned four-lane block: eight SRAMs, a 128-bit pilot input and four streams
of a chunk in one job, with release 1.2's function (Eldfell-CE specification, section Four-lane
derivative). Its top `ce4/eldfell_ce4.sv` sets `LANES = 4` on `eldfell_ce` and holds no logic, its
RTL is release 1.2's patched copy, its constraints release 1.2's with the patches in `ce4/`, and
release 1.1's scripts build it with `ce4/settings.tcl` in `build/ce4`. **It is not signed off.**

![Floorplan of the four-lane derivative](runs/floorplan_view_ce4.png)

The picture shows the derivative's second build (296.4 x 199.3 um): lanes 0 to 3 blue, green,
purple and cyan, the pass-through strips orange, shared control red along the north edge and in the
middle, the eight SRAMs along the south edge (`make ce4-layout-picture` draws it into its build
folder; this copy was drawn with `scripts/layout_picture.py --lanes 4 --within u_core`).

| target | requirement | measured (`eldfell_ce4`) | run | status |
| --- | --- | --- | --- | --- |
| four streams, 16 layers, two rounds | at most 7,500 cycles | 2,446 in one job | bench `workload` run at four lanes, CI at 4ece189 | met |
| testbench | 12 runs at four lanes | lock 3 of 3, design 14 of 14, bench 16 of 16 | CI dry run at 4ece189 | met |
| coverage and mutants | sign-off's bars | coverage 7 of 7; mutants 30 of 30 and 17 of 20 | `--only` run of the bench's changes at e1fcf68 | met |
| loop bench at four lanes | every run passes; each new check fails once on a bug | 20 of 20 runs (four lanes and three); 3 of 3 faults caught | `make ce4-loop-bench`, `--only faults` at d23d3a5 | met |
| placed setup | within 5% of the period (44.4 ps) | -33.9 ps (second build); -47.3 ps on the first | `make ce4-place` at 4ece189 | met on the second build |
| long wires (DR-28) | reported as path groups | tap reads +126.0 ps, enables +103.3 ps, drain reads +327.2 ps at worst | `make ce4-lane-paths` at 4ece189 | no register stage needed |
| flow setup / hold at SS / FF | 889 ps, both modes | +20.2 / +6.3 ps | second build, final stage, at 4ece189 | flow only |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 29 checks passed, record failed (no rows of the derivative in `runs/signoff.csv` yet); setup +21.2 ps, hold +5.5 ps, 1,779 excepted endpoints all named | whole run on the second build (4ece189), 19:16 to 21:19 | open: needs a run with `--record` |
| die area | outline from the first synthesis | 59,051.1 um2 (296.352 x 199.260 um), 54.0% at the first synthesis, 54.5% now | floorplan stage | fixed |
| scan | eight chains shift | 8 of 8 chains of 3,324 flops | `scripts/scan_shift`, second build | met |
| equivalence, reset check | routed netlist equal to the RTL; no unknown control output | equivalent; PASS | equivalence checker and `scripts/xprop_check`, second build | met |
| three-lane layouts unchanged (DR-29) | DEF and netlist byte for byte, GDS in geometry | equal, both layouts | `make compare-builds` of a build at 832a7e5 against the release-bar run | met |
| SLVT share | at most 25% | 5.53% (8,537 of 154,325) | second build | met |
| clock gating | at least 90% | 99.28% (25,381 of 25,566) | second build | met |
| routed power ratios | partial at most 0.55, idle at most 0.15 | 0.453 and 0.083 (36.824 mW full load) | routed power runs with the four-lane cases, second build | met |
| size | about 50,000 placed cells | 154,325 final, 136,715 synthesized | second build | estimate |
| SRAMs | eight | eight | | met |

## Open items

- The four-lane derivative is not signed off: its first whole sign-off run passed 29 checks and
  failed only the record check, since `runs/signoff.csv` holds no row of it until a run with
  `--record` writes them (`signoff/pending`). Its placed WNS was -47.3 ps on the first build (5.3% of the period) and -33.9 ps on the
  second; mutants 95 and 104 of its configuration are argued to change no output and were not proved,
  and 97 survives the locked bench and is caught by the loop bench's send rule. No hand-off views of
  it were written.
- The derivative fixes two of release 1.1's open items at their cause: every exception of its
  constraints names only the endpoints of its comment, and its pass-through inputs are padded to a
  15.2 ps guard from the FF spread. Sign-off reads hold +5.5 ps at worst on the derivative.

- Mutant 94 of the control set (`u_seq_ctrl.u_status_refresh_sync.stage2` stuck at 1) survives the
  locked testbench, which has no reset during which the core's word changes. The loop bench's
  `core_reset` runs catch it (`reset word`), and the ECO configuration plants it as the fault
  `refresh_seen_stuck`. Survivors 1, 2, 96 and 103 lie outside the loop, as
  in release 1.1.
- The loop bench's reset-word check accepts the cleared word 0 for a few cycles after each clear,
  does not hold a release's duration to its bound, and rests on the bound checkers' record of sends
  (Eldfell-CE verification, section Status loop of release 1.2).
- A read in the first two `apb_clk` cycles of an APB reset can return 0, a word the core did not
  hold; the specification states it.
- Release 1.1's open items stand: sign-off hold of 4.9 ps on the pass-through inputs (a 15.5 ps guard
  was not built), the 6 ps register hold guard only just covering the spread, downsizing left out,
  unneeded hold buffers on the APB-to-core scan links, the FF model hold on `pt_in_data` and
  `pilot_data`, the block's size against the planned 50,000 cells and eight SRAMs, the typical-only
  SRAM view, sign-off's RTL check leaving compare points to random runs, and DRC on 98 of 486
  windows.
- The four functional clock-domain exceptions cover 692 scan links and 165 `u_seq_ctrl.job_cfg`
  inputs that their written reason does not name (run record Excepted endpoints of release 1.1). The
  constraints are frozen, so they stand as they are.

## RTL freeze

The RTL is frozen at commit 65ca684 (`LANES = 3`). A later change to `rtl/` needs a reason from a
report, a review finding or a failing test, named in its commit. The outline follows from the
synthesized netlist of that commit at a starting utilization of 54% and an aspect ratio of 3:2:

| figure | value |
| --- | --- |
| synthesized cells, of them registers | 103,431, 21,176 |
| standard-cell area, cell footprints (Liberty area) | 15,205.5 um2 (15,034.3 um2) |
| SRAM area, six `fakeram_256x128` | 8,426.9 um2 |
| core | 256.068 x 170.910 um (43,764.6 um2) |
| die, with a 2.16 um margin | 260.388 x 175.230 um |

The lanes are set to three because the first synthesis gave 133,306 cells at four lanes
(record Lane count from the first synthesis), and three comes nearest the planned 50,000 placed cells. The size follows
from the arithmetic that the specification fixes: one lane is about 29,000 cells, of which the
transposed smoother is 16,900. Three lanes carry six SRAMs instead of the planned eight.

Since the freeze, `rtl/` has changed once: the lane's three schedule assertions wait until the
synchronized reset has been seen high, because an arbitrary start state could fire them before the
first reset. They stand outside synthesis. Synthesis now names the bits of unpacked arrays by bit
over the whole array, as sign-off's RTL check reads them, which gives 103,812 cells with the same
21,176 registers. The floorplan keeps the outline of the freeze as numbers and reports 54.0% for this
netlist.

## Using the repository

| command | what it does |
| --- | --- |
| `make ci` | the test command: for both variants side by side, model and unit tests, bench (coverage and mutants at three lanes), loop benches, the flow through placement, equivalence, early sign-off, floorplan and own checks |
| `make synth`, `make place` | synthesis and the layout through detailed placement, into `build/flow` |
| `make backend` | scan chains, clock trees, routing, repair, fill, GDS and the scan shift of the routed netlist |
| `make signoff` | every stage from a clean checkout to GDS, the release 1.2 ECO and the four-lane derivative, the three whole sign-off runs, and on each layout the routed netlist's equivalence, the project's own checks and the routed power runs |
| `make handoff` | the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) into `build/handoff`, and their checks against the final layout |
| `make handoff-check-signoff` | the views against the whole sign-off run of the same layout (`make signoff` runs it) |
| `make layout-picture` | the floorplan view of the final layout |
| `make eco-layout`, `make eco-gds` | the release 1.2 ECO on release 1.1's final layout, into `build/eco/flow` |
| `make eco-loop-bench` | the status loop's bench on the patched RTL, and its random synchronizer model's runs on release 1.1's RTL |
| `make eco-bench` | the ECO configuration's lock, design, bench, coverage and mutants, and the loop bench |
| `make eco-unclocked` | the count of register clock pins that no clock reaches on the ECO's layout |
| `make eco-signoff` | the ECO's sign-off run alone |
| `make ce4-place`, `make ce4-backend` | the four-lane derivative through placement, or to GDS, into `build/ce4` (every step takes `ce4-` in front) |
| `make ce4-lane-paths` | the derivative's lane path groups on its placement |
| `make ce4-loop-bench` | the status loop bench at four lanes, and at three on release 1.2's RTL |
| `make ce4-own-checks`, `make ce4-signoff` | the derivative's own checks on its routed layout, and its whole sign-off run |
| `make compare-builds REFERENCE=DIR` | release 1.1's and the ECO's final DEF and netlist byte for byte, and GDS in geometry, against another build |

The tools that run each step, with their versions, are listed in `tools/README.rst`. Besides them the
project needs the installed `signoff` command, which is the project's sign-off, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout, Verilator, and Python 3 with NumPy and pytest.
`.ci/run` installs what is missing from the package registries.

## Documents

- `doc/specification.rst`: arithmetic, schedule, microarchitecture, clocking
- `doc/interface.rst`: ports, registers, framing and reset behaviour
- `doc/verification.rst`: testbench runs and case files
- `doc/design_review.rst`: review cases, fixes and covering tests
- `doc/flow.rst`: floorplan, grid and layout flow
- `doc/integration.rst`: hand-off views and integration notes
- `doc/release_notes.rst`: what each release contains and changed, what is signed off and what is open
- `runs/runs.rst`: the run table, with a record of each run that decided something
- `runs/signoff_whole.rst` (Whole sign-off runs), `runs/own_checks.rst` (Own checks on the final
  layout), `runs/power_breakdown.rst` (Power breakdown and hold buffers of the final layout),
  `runs/timing_audit.rst` (Timing audit), `runs/handoff_check.rst` (Hand-off views against
  sign-off), `runs/mutants_answered.rst` (Mutants answered) and `runs/recovery.rst` (Area and power
  recovery), `runs/exceptions.rst` (Excepted endpoints of release 1.1) and `runs/eco_status_loop.rst`
  (Release 1.2: the status loop by ECO)
