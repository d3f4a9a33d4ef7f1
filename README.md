# Eldfell-CE

Eldfell-CE is an uplink channel estimator for 5G NR type-1 DMRS. It estimates up to 16 layers on two
scrambling identities, one chunk of up to 16 PRBs at a time, and cancels the pilot interference
between the two identities in one or two rounds. It is hardened as one flat ASAP7 macro on a
1.125 GHz core clock, with an APB configuration port, a 512-bit pass-through bus from the FFT to the
equalizer, and two SRAMs per estimator lane. It is built with three lanes.

**Status: release 1.1, signed off.** The layout that `make signoff` built from a clean checkout of
commit 918449f passed the whole `signoff run` (SIGNOFF PASS, 28 checks passed) and every own check of
the project. The comparison of the hand-off views with that run passed once its measurement of the
lockup latches was corrected (commit 3333b87) and it was run again on the same layout. A run with the release bars on commit 6ba47ee, which holds that run's record,
ended in SIGNOFF PASS with 29 checks passed, the lock of the limits and the record among them. Release 1.1 gives back area and power from release 1.0 (commit 2d77b93)
without a change to the RTL, the constraints or the floorplan (`doc/release_notes.rst`). What remains
open is listed under "Open items".

![Floorplan of the release 1.1 layout](runs/floorplan_view.png)

The picture shows the release 1.1 layout (260.4 x 175.2 um) with its cells coloured by block: lane 0
blue, lane 1 green, lane 2 purple, the pass-through stages orange in their fenced strips at the west
and east edges, shared control red (sequencer, APB registers, pilot input, Gold generator, output),
and taps, clock tree and scan buffers grey. The six SRAMs stand dark in one row along the south edge,
a residual and a tap SRAM for each lane, with the M8 supply straps (yellow) across them and the
north-south M9 straps (black) over the whole die. It was drawn by `scripts/layout_picture.py` from
the final DEF (`make layout-picture`).

## Targets and measured results

Every figure comes from the layout that `make signoff` built from a clean checkout of commit 918449f
(release 1.1), and from the whole sign-off run of that layout (`runs/signoff.csv`; run record Area and
power recovery) unless the row names another run. Timing and power rest on the typical-only SRAM view,
so they are estimates. "Met" means that the figure meets the target.

| target | requirement | measured | run | status |
| --- | --- | --- | --- | --- |
| core clock, setup at SS | 889 ps, 25 ps uncertainty, 5% OCV | WNS +20.8 ps, TNS 0 (flow, extracted); sign-off +22.8 ps | `make signoff` (918449f), its sign-off run | met |
| hold at FF and SS, both modes | 8 ps uncertainty | +8.4 ps at FF, +23.2 ps at SS (flow); sign-off +4.9 ps | same | met |
| sign-off timing | every mode and corner | slack 36 of 36 items, corners 11 of 11; timing audit (sdc, clocks, exceptions, constrained) passed | same | met |
| static IR drop | at most 3% per rail, 4 mW per SRAM | 1.43% VDD (10.0 mV), 1.82% VSS (12.7 mV) | same | met |
| DRC, LVS | no class beyond a stock block's | DRC: no marker beyond a stock block's in the 98 windows checked; LVS 7 of 7 items | same | met |
| RTL against routed netlist | equal | sign-off's RTL check passed; equivalence checker: equivalent (`make equivalence-final`) | same | met |
| SLVT share | at most 25% of cells | 6.04% (7,145 of 118,298) | `scripts/slvt_share.py` in `make signoff` | met |
| clock gating | at least 90% of own flops | 99.17% (19,983 of 20,150) | `scripts/clock_gating.py` in `make signoff` | met |
| idle power | at most 15% of full load | 0.093 (2.847 of 30.457 mW standard cells) | routed power runs in `make signoff` | met |
| partial-load power | at most 55% of full load | 0.517 (15.737 of 30.457 mW standard cells) | routed power runs in `make signoff` | met |
| latency | residual read to tap write in at most 12 cycles | lane assertion holds in all 12 bench runs | sign-off's bench check | met |
| four streams, 16 layers, two rounds | at most 7,500 cycles | 4,509 (first pilot RE of the first job to the last estimate beat of the second) | bench `workload` run, `FIGURE chunk_cycles` | met |
| die area | at most 45,630 um2 | 45,627.8 um2 (260.388 x 175.230 um) | floorplan stage, sign-off's goals | met |
| starting utilization | 54% | 54.0% (fixed outline of the RTL freeze) | floorplan stage | met |
| scan | every chain shifts on the routed netlist | 8 of 8 chains of 2,647 flops | `scripts/scan_shift` | met |
| reset | no control output unknown after reset | 1,908 samples of six outputs known | `scripts/xprop_check` on RTL and `6_final.v` | met |
| size | about 50,000 placed cells | 118,298 final (103,812 synthesized) | `make signoff` | estimate, see RTL freeze |
| SRAMs | eight | six (three lanes) | | see RTL freeze |

Release 1.0 had 124,575 cells, 11,181 hold buffers and 18,774.7 um2 of standard cells, and drew
31.966 mW of standard-cell power at full load. Release 1.1 has 118,298 cells, 6,190 hold buffers and
18,183 um2, and draws 30.457 mW (release notes, section Release 1.0 against release 1.1).

## Open items

- Sign-off margins: release 1.1 signs off with setup +22.8 ps and hold +4.9 ps, against +28.1 and
  +6.1 ps in release 1.0. The flow's own figures rose (setup +20.8 against +20.1 ps, hold +8.4
  against +5.8 ps), and both stand at or above the recovery stage's guards. The lower sign-off hold
  is on the pass-through inputs, whose budgets sign-off counts from another reference register than
  the flow (Eldfell-CE layout flow, section Guard bands). A guard of about 15.5 ps there would give
  back release 1.0's 6.1 ps, and was not built.
- The hold guard of 6 ps covers the spread of the ends that start at a register only just: the
  worst such end within 50 ps of the limit read 6.1 ps lower at sign-off than in the flow on the
  first build of release 1.1. No register end came within 8.3 ps of the limit at sign-off.
- Downsizing on the routed layout was tried and left out: it cost 27 ps of setup after routing (run
  record Area and power recovery). Only threshold swaps give back leakage.
- The 346 links from an APB unit to the next core flop carry hold buffers that the extracted layout
  shows they do not need, and the cause was not found.
- `make signoff` was not run whole after the correction of the hand-off comparison. No input of the
  layout changed, and the comparison was run alone on the release 1.1 layout and its sign-off run
  (run record Area and power recovery, section Builds of release 1.1).
- Size: the block has 118,298 cells after routing against the planned 50,000, and six SRAMs against
  eight, because three lanes come nearest that size (see RTL freeze). Nothing was cut or padded.
- Partial-load power: 0.517 against 0.55, a margin of 3.3 points (0.509 in release 1.0). Full-load power fell by
  1.5 mW and partial-load power by 0.5 mW, because the pass-through bus (8.5 mW) runs alike in both and
  is most of the partial load.
- The SRAM has a typical-only timing view and a power placeholder, so every figure at the SRAMs is an
  estimate.
- Mutants 1 and 2 of the whole set and 95 and 102 of the control set survive. No test kills them,
  because none changes an output of the block under the interface's rules. That rests on reasoning
  and on 212 twin simulations each, not on a proof (record Mutants answered).
- Sign-off's RTL check leaves 651 of 65,076 compare points to 20,000 random cycles, as it notes. The equivalence
  checker proves the routed netlist equal to the RTL with scan held off.
- Sign-off's DRC runs on 98 of the die's 486 windows, and the rest is not checked.
- At FF, the timing model's hold on `pt_in_data` (126.9 ps) and `pilot_data` (121.7 ps) lies 7.3 and
  2.1 ps above the earliest `clk` insertion (119.6 ps), against 0.1 ps in release 1.0, so your
  launching registers' clock to output must cover them (Eldfell-CE integration, section Clock
  insertion). The views were not timed flat inside a top, and scan capture has no constraints of its
  own.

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
| `make ci` | the test command: model and unit tests, bench, coverage and mutants, the flow through placement, equivalence, early sign-off, floorplan and own checks |
| `make synth`, `make place` | synthesis and the layout through detailed placement, into `build/flow` |
| `make backend` | scan chains, clock trees, routing, repair, fill, GDS and the scan shift of the routed netlist |
| `make signoff` | every stage from a clean checkout to GDS, the whole sign-off run, the routed netlist's equivalence with the RTL, the project's own checks and the routed power runs |
| `make handoff` | the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) into `build/handoff`, and their checks against the final layout |
| `make handoff-check-signoff` | the views against the whole sign-off run of the same layout (`make signoff` runs it) |
| `make layout-picture` | the floorplan view of the final layout |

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
  recovery)
