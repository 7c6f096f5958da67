# Dyersburgite-DNR

Dyersburgite-DNR is the variance-stabilized transform-domain denoiser of a time-of-flight depth processor. It takes
the raw four-tap frames of one VGA sensor on a 48-bit AXI4-Stream, stabilizes each tap with a generalized Anscombe
transform, denoises every overlapping 4x4 block of the four taps in a separable DCT domain with hard thresholding and
weighted overlap-add, and returns the taps on a 64-bit AXI4-Stream. It is one flat ASAP7 block at 1.06 GHz with
twelve SRAM macros, an AHB-Lite register bank, full scan, clock gating, memory BIST and an IEEE 1149.1 TAP.

[![Final layout of release 1.2 with the standard cells coloured by unit: the twelve memories along the north edge, the input and front end against the west edge by the pixel input, the line buffers under their four memories, the transform pool in the middle of the band, the overlap-add under the partial-sum memories, normalize and the output FIFO against the east edge by the pixel output, the register bank, TAP and MBIST on the south edge by their pins, 80 spare-cell clusters on a staggered grid over the band, the 24 revision cells in the register bank and TAP, the keep-out at the northeast corner and the pin groups of each edge](doc/layout_small.png)](doc/layout.png)

The picture is drawn by `make picture` (scripts/layout_picture.py) from the final DEF of release 1.2's first build
(commit 9766c83, md5 f51cd6d6…), whose layout the release build repeats (runs/release.rst). It shows units, clock
tree, hold buffers, spare clusters and revision cells, not threshold flavours.

## Status

Release 1.3 is in progress: the same block closed at a 1.12 GHz speed grade (clk at 0.893 ns) and signed off at
both periods from one layout (doc/plan.rst, Speed grade). Its release build runs from commit 9c9c92b; until its
record lands in runs/release.rst, the figures below are release 1.2's. The flow's trials at the grade are in
runs/layout_1_3.rst.

Release 1.2 is commit 3c74ba9: the layout with 80 clusters of spare cells over the band and revision cells for the
version fields of the ID register and the IDCODE, so that the block can be fixed and its revision changed in metal
alone (doc/plan.rst, Spare cells and Revision cells). From a clean clone of it beside the locked files, the three
release steps ran on one build:

- `make signoff THREADS=8 SIGNOFF_FLAGS=--record` built the layout and ran the whole sign-off in 78 minutes:
  `SIGNOFF PASS dnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`, then every check
  of the project (`signoff passed`).
- `signoff run signoff/dnr.toml --release` on the same build, in a folder of its own, started beside the first
  step's sign-off: `SIGNOFF PASS dnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, lock
  included (65 minutes on four jobs).
- `make views`: `views check passed: 17 of 17 read-backs passed` (3 minutes).

runs/release.rst holds the verdicts, the time of each step and the project's checks, and runs/signoff.csv the
recorded figures; the figures below come from these runs. Since 3c74ba9 only the run record, this file and the
metal-only ECO's own files have changed (`make release-check`). Releases 1.1.2 (8720ae9), 1.1.1 (1d9829a), 1.1
(3fde90f) and 1.0.1 (4b7c213) stay buildable from their commits.

Every aim of release 1.1 is met but two, which stay open with their best figures: func setup reads +47.4 ps at
sign-off against the aim of +50 ps, and the global route ends with 1 track over its reserved capacity on 1 gcell
edge, with free tracks there and a clean detailed route. The revision cells changed the RTL of the register bank and
the TAP only, but synthesis then gave a pool 570 cells larger, and the flow of release 1.1 reached only +28.4 ps
on it after the ECO's first round. Spares placed after global placement, a higher price of the period in the
repairs and one clock-tree level taken out above the shrink unit's coefficient registers, which launch the worst
paths, brought it to +47.4 ps.
runs/layout_1_2.rst records the trials, what each change gained, the spares, the stages against release 1.1.1 and
the worst paths; runs/release_1_2_stages.rst has the stage tables.

A metal-only ECO was rehearsed on release 1.2's final database (revision B, not a product): the version fields
changed to 0x444E5202 and 0x2D0E1001 and a REHEARSAL register added, by 160 connection edits on 4 revision cells and
26 spares in 7 clusters, routed in 8 s with no cell added, removed, moved, resized or swapped. runs/metal_eco.rst
gives the edits, the spares, the checks and the timing before and after.

Release 1.1.1 keeps release 1.1's layout up to routing and changes the post-route ECO stage (runs/eco_rework.rst).
Routed wires are now extracted by OpenROAD with the platform's via resistances: the flow's own extraction had read
a fifth more wire capacitance than sign-off's, so the ECO's hold margin of 15 ps had left 13.2 ps at sign-off; the
new SPEF equals sign-off's. The flow's hold now equals sign-off's (+15.1 ps), and its worst setup (+57.3 ps) is
2.7 ps under sign-off's, on an output whose budget counts from a reference register: the flow's timer counts it from
that register's early clock arrival, sign-off's from the late one (runs/eco_rework.rst, Reference pin of the output
budgets). After hold repair the ECO moves each cell outside the clock network whose paths keep over
60 ps of setup slack in every mode at both corners from SLVT to LVT and then to RVT, with no wire change
(flow/vt_recover.tcl), which cut the power at the workload from 90.2 to 88.0 mW. runs/release_1_1_1_stages.rst gives
the timing, hold cells and wire of each stage of this layout, from placement through each ECO round.

Release 1.1 laid out the frozen netlist again. The units are placed in the order of the data by placement bounds,
from the pixel input on the west edge to the pixel output on the east edge (doc/plan.rst, Placement bounds), hold
repair keeps the func setup margin (all four modes in one session after routing), the clock tree meets a slew limit
of 60 ps on every clock path, the scan runs are reordered by leaf clock net, and hold uses delay cells.
runs/layout_rework.rst records the trials, what each change gained, the stages and the worst paths, and
runs/setup_baseline.rst the setup paths of release 1.0.1 from which the fixes were chosen.

The RTL is frozen at commit 823b4de but for the revision cells of release 1.2 (commit 8597a49), with eight engines
(ENGINES = 8 since commit 0afea63), and the testbench and its test inputs are compared with locked copies. The
outline is fixed at a die of 307.152 x 192.780 um (59,212.8 um2) and a core of 304.992 x 190.620 um, 1.6:1, derived
in doc/plan.rst (Die and core).

The aims of release 1.1 hold for release 1.2. The sign-off figures of release 1.2's first release step
(runs/signoff.csv) and the project's checks, against release 1.1.2:

| figure | aim | release 1.1.2 | release 1.2 | met |
|---|---|---|---|---|
| setup, func and mbist, SS with OCV and 28 ps uncertainty | at least +50 ps | +60.0 ps | +47.4 ps (u_core.u_pool.u_shrink.multiplier[0].coefficient[13] to u_core.u_pool.stage[3].entry[14].value[19]) | no, 2.6 ps short |
| hold, every mode, FF | at least +14 ps | +15.1 ps | +15.0 ps (every mode) | yes |
| hold buffers, share of cell area | at most 5.0% | 3.76% (10,058 cells) | 2.94% (7,780 cells, 539.3 um2) | yes |
| power at the workload, func at SS | not above 88.5 mW | 88.0 mW | 87.8 mW, spares included | yes |
| SLVT share of cells | at most 35% | 13.75% | 14.73% | yes |
| clock slew | 60 ps at every clock-tree pin at SS and FF | 58.3 / 39.9 ps | 58.7 / 43.6 ps | yes |
| global route | no overflow | none | 1 track over the reserved capacity on 1 gcell edge (4 on 4 in the first route), with free tracks | no |
| DRC, LVS, routing | clean | clean | clean (sign-off drc, lvs and routing checks) | yes |
| spares | 1% to 2% of cell area, a spare of each type within 20 um of every cell | none | 1.18%, worst 18.79 um (ao22) | yes |

The specification's targets, from the same runs:

| target | specification | measured | run |
|---|---|---|---|
| core clock, func and mbist | 0.943 ns | setup +47.4 ps (SS), hold +15.0 ps (FF) | sign-off, slack check |
| scan shift and capture | 10 ns | setup +4,709 ps (SS, u_core.u_cfg.pend_a[40] to scan_lockup_7), hold +15.0 ps (FF) | sign-off, slack check |
| hclk, tck | 2.5 ns, 20 ns | met in every mode and corner (96 of 96 items) | sign-off, slack check |
| throughput | at least 96.0 Mpixel/s | 96.4 Mpixel/s (RTL bench) | sign-off, bench check |
| die | at most 59,800 um2, 1.6:1 | 59,212.8 um2, 307.152 x 192.780 um | sign-off, placement check |
| global route | no overflow | 1 track over the reserved capacity on 1 gcell edge with free tracks (tightest gcell 108% of what detailed routing fills, on 0.4% of the die) | runs/layout_1_2.rst |
| SLVT share | at most 35% of cells | 14.73% | make check-vt |
| hold buffers | under 10% of cell area | 2.94% | make check-vt |
| scan chains | 32, balanced within 10 flops | 32 chains of 669 to 670 flops, 17 lockup latches, all shift clean; 403 flops off the chains (160 of them spares), each in flow/scan_exclude.txt | make scan-shift (also in CI) |
| keep-out | no cells, no M1 to M7 | empty, and open on M1 to M7 in the abstract | make check-keepout, make check-floorplan, make views-check |
| clock tree | slew at every clock pin | 60 ps limit met at every pin of every tree, every mode, SS and FF (worst 58.7 and 43.6 ps); slew at the registers 44.5 ps (TT) | make check-clocks; sign-off, clocks check |
| static drop, functional | at most 2.4% | 1.45% (9.1 mV) | sign-off, ir check |
| static drop, MBIST and shift loads | at most 2.4% | 1.92% and 0.36% (worst rail) | make ir-loads |
| DRC, LVS, routing | clean | router and deck clean on the windows sign-off drew, LVS pass; the flow's deck over the macro row in runs/drc_full_die.rst | sign-off, drc, lvs and routing checks |
| final netlist against the RTL | equal | rtl check pass (20,202 of 21,676 registers proved, the rest over 20,000 random cycles); full proof by the equivalence tool | sign-off, rtl check; make equiv-final |
| gate simulation | every run on both netlists | 24 of 24 | sign-off, gatesim check |
| coverage | 90% lines and branches | 99.52% and 99.53% | sign-off, coverage check |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | sign-off, mutants check |
| spares and revision cells | every cell within 20 um of a spare of each type, 1% to 2% of cell area | worst 18.79 um, 1.18%, 12 revision pairs 0.22 to 0.97 um apart | make check-spares |

### Open items and notes

- Func setup is +47.4 ps at sign-off against the aim of +50 ps, one attempt at each cause short of it. The worst
  paths run from the shrink unit's coefficient registers through 31 to 35 cells of arithmetic into stage 3 of the
  pool, with the launch clock 47 ps behind the capture even after one level of their clock subtree was taken out. A
  second level, or a branch shared with the stage registers they feed, was not tried; the ECO's setup repair gains
  nothing more there (runs/layout_1_2.rst).
- The global route ends with 1 track over its reserved capacity on 1 gcell edge (4 on 4 edges in the first route's
  report, 3 of them on M2), all with free tracks, in the pool at (135.7, 46.7) um; detailed routing is clean. Release
  1.1.2 had none.
- Spares: the bounds along the west and east edges and the control bound hold about 1.0 to 1.2 clusters per 1,000
  cells, the others 0.65 to 0.7, because the uniform grid's edge clusters fall into them. Spare flops are off the
  chains, so a fix that uses one is not covered by scan. A missing cluster inside the grid does not fail
  `make check-spares`, since its neighbours still cover that place; one on the band's edge does.
- The metal-only ECO's edit generator weighs source nets by the start's setup slack and moves a gate whose source
  has no room next to it: on revision B func setup stays at +46.7 ps (product) and -3.3 ps (grade) in the flow,
  against +43.1 and -6.9 with the nearest net. Revision B's layout and decks groups are in runs/metal_eco.rst.
- Power is 87.8 mW against 88.5, and the memories' share comes from a typical-only view, so power and drop are
  estimates.
- Sign-off's electrical check reads the clock-path slew limit but was seen to pass release 1.0.1's tree with 354
  pins over it, so `make check-clocks` is the check that judges the limit, at every pin of every tree in every mode
  at SS and FF. On the tree of release 1.2 no pin is over, so no pending row is open for it.
- The layout picture doc/layout.png was drawn from the first build of release 1.2 (commit 9766c83); the release
  build's final DEF is compared with it in runs/release.rst.
- Not every window of the die has been checked by sign-off's DRC deck: its drc check draws about a fifth of the 620
  windows a run (124 on release 1.2). The flow's own deck was run over the macro row of releases 1.0.1, 1.1 and
  1.1.2 (runs/drc_full_die.rst), not of release 1.2. This is a record, not sign-off.
- The mutants check caught 28 of 30 mutants of the whole design and 19 of 20 of the control set on release 1.2's
  run. Of the two whole-design survivors, dnr_status.v:71 is argued in tb/README.rst; dnr_engine.v:101 (bit 0 of the
  saturation constant 20'h80000 inverted) is new to this draw and was not read, and the testbench is locked, so no
  test was added for it.
- The design is about 95,000 synthesized cells, about twice the estimate of 50,000, and no engine count in 8 to 16
  comes near it (runs/engine_count.rst).
- The sign-off figure utilisation_pct counts the macros against the rows alone.
- The macros' timing and power views are typical only, so paths through them and the drop are estimates.

## Documents

- doc/plan.rst: the specification (arithmetic, slot pipeline, memories, clocking, test, physical plan)
- doc/interface.rst: ports, registers, resets, TAP and MBIST, as seen from outside
- doc/design_review.rst: the review of the plan and the tests that cover each finding
- doc/test.rst: the TAP, scan entry and MBIST from the tester's side, with the result format and diagnosis
- doc/integration.rst: hand-off views and what the chip must provide
- runs/: the table of runs and a record of each run that decided something
- tools/README.rst: the tools of the flow, their versions and which one runs each step

## Hand-off views

`make views` writes the hand-off views into `views/` of the build folder (`build/dnr/views/`) and ends with `make
views-check`, which reads each one back with the tool that uses it (4 minutes in all on four jobs, on release 1.2's
build). They come from the final database of the post-route ECO stage (`orfs/results/asap7/dnr/base_eco/6_final.odb`),
except the GDS and the netlist, which are copies of `final/`. No view is committed.

| view | file | read back by |
|---|---|---|
| GDS, merged and filled, the one sign-off judged | `dnr.gds` | KLayout |
| abstract: outline, pins, M9 straps as supply pins, obstructions on M1 to M8 except the keep-out, which is open on M1 to M7 and obstructed on M8 only over the five M8 straps | `dnr.lef` | the layout tool |
| timing models for func, mbist, shift and capture at SS and FF | `dnr_MODE_CORNER.lib` | the layout tool |
| timing models of the 1.12 GHz speed grade for func and mbist at SS and FF | `dnr_grade_MODE_CORNER.lib` | the layout tool |
| final netlist with the macros as instances | `dnr.v` | the timer, linked |
| parasitics, one extraction for both corners (the kit's rules hold one model) | `dnr.spef` | the timer |
| constraints of each mode as the chip applies them | `dnr_MODE_CORNER.sdc` | the timer, with the netlist and parasitics |
| constraints of the speed grade for func and mbist | `dnr_grade_MODE_CORNER.sdc` | the timer, with the netlist and parasitics |
| scan chains: ports, length, ordered flops, lockup latches, flops left off with the reason | `dnr.chains` | checked against the netlist |

doc/integration.rst (Views) gives the details and the timing that the read-back gives.

## Building and testing

The test command is `make ci` (called by `.ci/run`). It runs the sign-off command's lock, design, bench, coverage and
mutant checks, the flow through placement with its checks, the scan shift through every chain of the placed netlist
(so that a change to the chain scripts fails at once), the equivalence of the placed netlist with the RTL, the
early sign-off of the placed layout and the floorplan check.

`make signoff` rebuilds everything from a clean checkout to GDS and runs the sign-off command together with the
project's own checks (scan shift through every chain, the keep-out on the routed layout, BIST with injected faults
on the final netlist, the four-state reset check, clock skew and slew, threshold-voltage and hold-buffer shares, and
the drop under the MBIST and shift loads). Placement and routing always run on four threads, so a layout repeats
exactly. `make signoff SIGNOFF_FLAGS=--record` also writes the run's figures to runs/signoff.csv.

`make views` and `make views-check` build and read back the hand-off views (Hand-off views, above).

A release is the head commit on which `make signoff` ran from a clean checkout, followed by `signoff run
signoff/dnr.toml --release` and `make views` on the same build. After it only the run record (runs/) and the README
lines that quote the run may land, and `make release-check` names any other file changed since the release commit.
A change to anything that `make signoff` runs needs a new release run.

The flops left off the scan chains are listed once, with the reason for each group, in flow/scan_exclude.txt. The
scan insertion, the chain view and the scan shift check all read it.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `eco` (the post-route repair, all modes at once), `final`,
`views`, `picture` (the layout coloured by unit), `engines` (the bench at 8, 12 and 16 engines in the simulator),
`unit` (the unit benches), `model-cases` and `range` (reference model vectors and range analysis), `release-check`,
`stage-report` (the timing, hold buffers, wire and units of every stage of a layout), `setup-paths` (the func setup
paths at SS by cause) and `drc-full` (the flow's DRC deck over the macro row).
runs/drc_cover.py runs the sign-off command's drc check on further seeds to cover the die's windows (runs/drc_windows.rst).

The project needs the installed sign-off command `signoff` (only its SIGNOFF PASS counts as signed off), the
OpenROAD flow scripts with the ASAP7 platform, and the tools named in tools/README.rst. `build/` may be a link to a
scratch folder; nothing under it is committed.
