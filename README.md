# Eldfell-CE

Eldfell-CE is an uplink channel estimator for 5G NR type-1 DMRS. It estimates up to 16 layers on two
scrambling identities, one chunk of up to 16 PRBs at a time, and cancels the pilot interference
between the two identities in one or two rounds. It is hardened as one flat ASAP7 macro on a
1.125 GHz core clock, with an APB configuration port, a 512-bit pass-through bus from the FFT to the
equalizer, and two SRAMs per estimator lane. It is built with three lanes.

**Status: both configurations are signed off on the present RTL: the three-lane block `eldfell_ce` and the four-lane derivative `eldfell_ce4` each give SIGNOFF PASS (29 and 30 checks passed).** The RTL carries four repairs of release 1.2: a bank
released with the core clock stopped no longer frees while it is stopped, the core sees an APB reset
made while its clock is stopped, `pilot_ready` and `est_valid` are low in every cycle of the
synchronized core reset, and a bank's release is no longer held by a RELEASE of the other bank written
after it (`doc/release_notes.rst`, section After release 1.2; run records Repairs at a core clock stop
and in a core reset, and Release of two banks in consecutive accesses). Both configurations were laid
out anew from commit deb5d6e's sources by the ordinary flow. The figures below come from `make
signoff SIGNOFF_FLAGS=--record` at commit 777b48b, with no uncommitted change (15:39 to 17:53 UTC
on 2026-12-24, on layouts that the same checkout had built from the same sources that day): both whole sign-off runs side by side, each with `--record`, the project's own checks on
both layouts, and the three-lane hand-off views checked against the sign-off run. The target exited
0, and every own check passed.

Release 1.2 (abf0122) stays the last release. Its layout was release 1.1's with the status loop
added by an ECO. The ECO's scripts, patches and configuration stay in `eco/` and
`signoff/eldfell_ce_eco.toml`, outside the build and CI, and run at commit 27e8337. The repaired
block is not a release yet.

![Floorplan of the three-lane layout](runs/floorplan_view.png)

The picture shows the three-lane layout (260.4 x 175.2 um) with its cells coloured by block: lane 0
blue, lane 1 green, lane 2 purple, the pass-through stages orange in their fenced strips at the west
and east edges, shared control red (sequencer, APB registers, pilot input, Gold generator, output),
the status loop's registers magenta beside the APB registers, and taps, clock tree and scan buffers
grey. The six SRAMs stand dark in one row along the south edge, with the M8 supply straps (yellow)
across them and the north-south M9 straps (black) over the whole die. It was drawn by
`scripts/layout_picture.py` from the final DEF (`make layout-picture`).

## Targets and measured results

Unless a row names another run, every figure comes from the three-lane sign-off run at commit
777b48b (`signoff/eldfell_ce.toml`, `--record`, in `make signoff`) or from the own checks on its layout. Timing
and power rest on the typical-only SRAM view, so they are estimates. "Met" means that the figure
meets the target.

| target | requirement | measured | run | status |
| --- | --- | --- | --- | --- |
| core clock, setup at SS | 889 ps, 25 ps uncertainty, 5% OCV | sign-off +19.5 (19.549) ps; flow +20.9 ps, TNS 0 | sign-off run, slack check; flow: final stage | met |
| hold at FF and SS, both modes | 8 ps uncertainty | sign-off +5.9 (5.916) ps; flow +6.3 ps at FF | same | met |
| sign-off timing | every mode and corner | slack 39 of 39 items, corners 11 of 11, electrical 13 of 13, parasitics 3 of 3, sdc 23 of 23, clocks 16 of 16, constrained 19 of 19, exceptions 3 of 3 (12 exceptions, 1,812 excepted endpoints) | sign-off run | met |
| function | routed netlist equal to the RTL | sign-off's equiv 6 of 6 and rtl 7 of 7; equivalence checker: equivalent, placed and routed | sign-off run; `make equivalence equivalence-final` | met |
| locked testbench | passes on the RTL and both netlists | bench 16 of 16, gatesim 24 of 24 | sign-off run | met |
| coverage and mutants | sign-off's bars | coverage 7 of 7 items (100% of lines and branches), mutants 2 of 2 items (90.0% and 90.0%) (survivors 1, 2, 29, 95, 102; 29 is caught by the register file's unit test) | sign-off run | met |
| status loop and the repairs | every loop and repair check fails once on a planted bug | loop bench 14 of 14 runs, the pair run among them; faults 14 of 14 planted faults caught | `make loop-bench`, sign-off's faults check | met |
| clock crossings | every crossing listed and of its scheme | crossings 10 of 10 items | sign-off run | met |
| SLVT share | at most 25% of cells | 10.68% (12,606 of 118,015) | `scripts/slvt_share.py` on the final netlist | met |
| clock gating | at least 90% of own flops | 99.05% (19,983 of 20,174) | `scripts/clock_gating.py` on the final netlist | met |
| idle power | at most 15% of full load | 0.093 (2.948 of 31.696 mW standard cells) | routed power runs | met |
| partial-load power | at most 55% of full load | 0.531 (16.837 of 31.696 mW standard cells) | routed power runs | met |
| static IR drop | at most 3% per rail | 1.94% on the worse rail | sign-off run | met |
| DRC, LVS | no class beyond a stock block's | DRC 3 of 3 items, LVS 7 of 7 items | sign-off run | met |
| latency | residual read to tap write in at most 12 cycles | lane assertion holds in all 12 bench runs | sign-off's bench check | met |
| four streams, 16 layers, two rounds | at most 7,500 cycles | 4,509 (first pilot RE of the first job to the last estimate beat of the second) | bench `workload` run, `FIGURE chunk_cycles` | met |
| die area | at most 45,630 um2 | 45,627.8 um2 (260.388 x 175.230 um) | floorplan stage | met |
| starting utilization | 54% | 54.0% (fixed outline of the RTL freeze) | floorplan stage | met |
| placed setup | reported at placement | -24.5 ps, TNS -148.9 ps | `make place` | flow only |
| scan | every chain shifts on the routed netlist | 8 of 8 chains of 2,649 to 2,650 flops | `scripts/scan_shift` | met |
| hand-off views | views agree with the layout and the sign-off run | written from the final layout on parasitics extracted as sign-off extracts them (the same SPEF past its header); checks against the layout: 0 failed; against the sign-off run: 0 failed (typical corner, views against sign-off: worst setup 166.5 against 167.6 ps in func and 1,306.1 against 1,306.1 ps in shift, hold 10.9 against 10.9 ps in both; tolerance 5 ps) | `make handoff`, `make handoff-check-signoff`, both in `make signoff` | met |
| size | about 50,000 placed cells | 118,015 final (102,164 synthesized) | final stage | estimate, see RTL freeze |
| SRAMs | eight | six (three lanes) | | see RTL freeze |

## Eldfell-CE4, the four-lane derivative

`eldfell_ce4` is the planned four-lane block: eight SRAMs, a 128-bit pilot input and four streams
of a chunk in one job (Eldfell-CE specification, section Four-lane derivative). Its top
`ce4/eldfell_ce4.sv` sets `LANES = 4` on `eldfell_ce` and holds no logic. It takes the tree's RTL,
its constraints with the patches in `ce4/`, and the flow's scripts with `ce4/settings.tcl` in
`build/ce4`. **It is signed off:** its whole sign-off run at commit 777b48b (in `make signoff`, with `--record`) gave SIGNOFF PASS with 30 checks passed (record 16 of 16 among them), slack 39 of 39, drc, lvs, gatesim 24 of 24, mutants and faults 4 of 4 among them. No hand-off views of the derivative were written.

![Floorplan of the four-lane derivative](runs/floorplan_view_ce4.png)

The picture shows the derivative's layout (296.4 x 199.3 um): lanes 0 to 3 blue, green, purple and
cyan, the pass-through strips orange, shared control red along the north edge and in the middle,
the eight SRAMs along the south edge (`make ce4-layout-picture`).

| target | requirement | measured (`eldfell_ce4`) | run | status |
| --- | --- | --- | --- | --- |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed | sign-off run at 777b48b | met |
| core clock, setup at SS | 889 ps | sign-off +23.3 (23.319) ps; flow +16.2 ps | sign-off run; flow: final stage | met |
| hold at FF and SS, both modes | 8 ps uncertainty | sign-off +4.9 (4.917) ps; flow +7.2 ps | same | met |
| four streams, 16 layers, two rounds | at most 7,500 cycles | 2,446 in one job | bench `workload` run at four lanes | met |
| loop bench at four lanes | every run passes | 14 of 14 runs | `make ce4-loop-bench` | met |
| placed setup | within 5% of the period (44.4 ps) | -19.1 ps, TNS -29.4 ps | `make ce4-place` | met |
| die area | outline from the first synthesis | 59,051.1 um2 (296.352 x 199.260 um), 53.9% at the floorplan | floorplan stage | fixed |
| scan | eight chains shift | 8 of 8 chains of 3,325 flops | `scripts/scan_shift` | met |
| equivalence, reset check | routed netlist equal to the RTL; no unknown control output | equivalent; PASS | `make ce4-own-checks` | met |
| SLVT share | at most 25% | 5.64% (8,463 of 150,156) | `make ce4-own-checks` | met |
| clock gating | at least 90% | 99.24% (25,381 of 25,576) | `make ce4-own-checks` | met |
| routed power ratios | partial at most 0.55, idle at most 0.15 | 0.450 and 0.082 (36.351 mW full load) | `make ce4-own-checks` | met |
| size | about 50,000 placed cells | 150,156 final, 132,833 synthesized | final stage | estimate |
| SRAMs | eight | eight | | met |

## Open items

- No hand-off views of the derivative were written, and no release has been made of the present RTL.
- Of two banks released in consecutive accesses, the second takes up to 14 cycles, because the loop
  carries one request at a time. With a synchronizer that takes an extra edge at the refresh but not
  at the commit level, a single release lasts up to 10 cycles with no word in flight; the documents
  give both bounds, and the loop bench's pair run reached 8 and 12 cycles with its random model.
- The loop bench's `restart` run, which holds the two clock-stop repairs, runs with the plain
  synchronizer only. With the random synchronizer model it fails on the repaired RTL (`in-flight`),
  because the model takes an extra edge at the first edge after a stop for an input that settled long
  before, which a synchronizer does not do. The core's clear after an APB reset inside a stop lasts
  the two edges of its reset synchronizer, as many as the taken level's synchronizer needs, so it has
  no margin over such an edge. The loop bench's own core-reset check keeps the older bound of three
  cycles (the main testbench holds the new one).
- Mutants of the present draw: in the three-lane run, 29 (the refresh wanted in every cycle) survives
  the locked testbench and is caught by the register file's unit test, planted as the fault
  `refresh_always_wanted`; 1, 2, 95 and 102 are argued to change no output and were not proved. In
  the derivative's run the survivors are 16 (the second stage of the core's APB reset synchronizer
  without its clear), 96, 98 (a status load in every cycle), 99 (the send rule's condition stuck at
  1, which the loop bench catches as the fault `resend_unchanged`), 101 (`release_answered` set
  instead of cleared at the end of a release, argued to change no output since a RELEASE clears it
  and it is read only while releasing, not proved) and 108; 16, 96, 98 and 108 were not answered. The
  derivative's control mutant score fell from 85.0% to 75.0% and still passes sign-off's bar.
- Sign-off hold is +5.9 ps on the three-lane block and +4.9 ps on the derivative (release 1.2:
  +4.9 ps); the flow's hold guard of 6 ps covers it only partly, and it was not traced.
- A read in the first two `apb_clk` cycles of an APB reset can return 0, a word the core did not
  hold; the specification states it.
- Release 1.1's open items stand for the three-lane block: the 6 ps register hold guard only just
  covering the spread, downsizing left out, unneeded hold buffers on the APB-to-core scan links, the
  FF model hold on `pt_in_data` and `pilot_data`, the block's size against the planned 50,000 cells
  and eight SRAMs, the typical-only SRAM view, sign-off's RTL check leaving compare points to random
  runs, and DRC on a sample of windows. Its four functional clock-domain exceptions still cover scan
  links and `u_seq_ctrl.job_cfg` inputs that their written reason does not name (run record
  Excepted endpoints of release 1.1); the derivative's narrowed exceptions name every endpoint.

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

Since the freeze, `rtl/` has changed four times. The lane's three schedule assertions wait until
the synchronized reset has been seen high, because an arbitrary start state could fire them before
the first reset; they stand outside synthesis. The status loop of release 1.2 sends the CORE_STATUS
word whole (it was an ECO patch and is now the tree's RTL). The repairs of commit c06d9f0 end a
release on a word that answers it, let the core see an APB reset at the pin, and gate the port
handshakes by the synchronized core reset, each for a failing test named in that commit. Commit
deb5d6e ends a bank's release on the answer to its own request, for the loop bench's pair run and
the register file's pair case. Synthesis of the present RTL gives 102,164 cells with 21,200
registers, and the floorplan keeps the outline of the freeze as numbers and reports 54.0%.

## Using the repository

| command | what it does |
| --- | --- |
| `make ci` | the test command: for both variants side by side, model and unit tests, bench (coverage and mutants at three lanes), loop benches, the flow through placement, equivalence, early sign-off, floorplan and own checks |
| `make synth`, `make place` | synthesis and the layout through detailed placement, into `build/flow` |
| `make backend` | scan chains, clock trees, routing, repair, fill, GDS and the scan shift of the routed netlist |
| `make loop-bench` | the status loop bench at three lanes, into `build/loop_bench` |
| `make signoff` | every stage of both layouts from a clean checkout to GDS, the hand-off views, both whole sign-off runs side by side, and on each layout the routed netlist's equivalence, the project's own checks and the routed power runs |
| `make handoff` | the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) into `build/handoff`, and their checks against the final layout |
| `make handoff-check-signoff` | the views against the whole sign-off run of the same layout (`make signoff` runs it) |
| `make layout-picture` | the floorplan view of the final layout |
| `make ce4-place`, `make ce4-backend` | the four-lane derivative through placement, or to GDS, into `build/ce4` (every step takes `ce4-` in front) |
| `make ce4-lane-paths` | the derivative's lane path groups on its placement |
| `make ce4-loop-bench` | the status loop bench at four lanes |
| `make ce4-own-checks`, `make ce4-signoff` | the derivative's own checks on its routed layout, and its whole sign-off run |
| `make compare-builds REFERENCE=DIR` | both final DEFs and netlists byte for byte, and GDS in geometry, against another build |

The release 1.2 ECO's steps (`make eco-gds`, `make eco-signoff` and the rest) run at commit 27e8337.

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
  recovery), `runs/exceptions.rst` (Excepted endpoints of release 1.1), `runs/eco_status_loop.rst`
  (Release 1.2: the status loop by ECO), `runs/ce4_first_pass.rst` (Eldfell-CE4: first pass to GDS)
  `runs/repairs.rst` (Repairs at a core clock stop and in a core reset) and `runs/release_pair.rst`
  (Release of two banks in consecutive accesses)
