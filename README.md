# Dyersburgite-DNR

Dyersburgite-DNR is the variance-stabilized transform-domain denoiser of a time-of-flight depth processor. It takes
the raw four-tap frames of one VGA sensor on a 48-bit AXI4-Stream, stabilizes each tap with a generalized Anscombe
transform, denoises every overlapping 4x4 block of the four taps in a separable DCT domain with hard thresholding and
weighted overlap-add, and returns the taps on a 64-bit AXI4-Stream. It is one flat ASAP7 block at 1.06 GHz with
twelve SRAM macros, an AHB-Lite register bank, full scan, clock gating, memory BIST and an IEEE 1149.1 TAP.

[![Final layout of release 1.1.1 with the standard cells coloured by unit: the twelve memories along the north edge, the input and front end against the west edge by the pixel input, the line buffers under their four memories, the transform pool in the middle of the band, the overlap-add under the partial-sum memories, normalize and the output FIFO against the east edge by the pixel output, the register bank, TAP and MBIST on the south edge by their pins, the keep-out at the northeast corner and the pin groups of each edge](doc/layout_small.png)](doc/layout.png)

The picture is drawn from release 1.1.1's final DEF (md5 6784f46d…, the same at the head) by `make picture`
(scripts/layout_picture.py). It shows units, clock tree and hold buffers, not threshold flavours.

## Status

Release 1.2 is in progress on main: spare-cell clusters over the band and revision cells for the ID and IDCODE
version fields (doc/plan.rst, Spare cells and Revision cells), laid out again with the scan-branch hold split, and
then a metal-only ECO rehearsed on that layout. Until release 1.2 is recorded, the figures below are release 1.1.2's,
and the head's layout is not signed off.

The design is signed off, and every aim of release 1.1 is met. Release 1.1.2 is commit 8720ae9. From a clean clone of
it beside the locked files, the three release steps ran in sequence on one build and each passed:

- `make signoff THREADS=8 SIGNOFF_FLAGS=--record` built the layout and ran the whole sign-off in 77 minutes:
  `SIGNOFF PASS dnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`, then every check
  of the project (`signoff passed`).
- `signoff run signoff/dnr.toml --release` on the same build, in a folder of its own: `SIGNOFF PASS dnr: 29 passed;
  not applicable: frozen, antenna, rebuilt, levels, faults`, lock included (45 minutes).
- `make views`: `views check passed: 17 of 17 read-backs passed` (3 minutes).

Release 1.1.2 is release 1.1.1 (commit 1d9829a) with the views check's read-back mended: at 1d9829a `make views`
had stopped on the inputs that read no logic, for which OpenROAD's extraction writes no net. Its final DEF and
netlist equal 1.1.1's by md5, and its recorded figures are 1.1.1's. runs/release.rst holds the verdicts, the time of
each step and the project's checks, and runs/signoff.csv the recorded figures; the figures below come from these
runs. Since 8720ae9 only the run record and this file have changed (`make release-check` passes). Releases 1.1.1
(1d9829a), 1.1 (3fde90f) and 1.0.1 (4b7c213) stay buildable from their commits.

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

The RTL is frozen at commit 823b4de, with eight engines (ENGINES = 8 since commit 0afea63), and the testbench and
its test inputs are now compared with locked copies. The outline is fixed at a die of 307.152 x 192.780 um
(59,212.8 um2) and a core of 304.992 x 190.620 um, 1.6:1, derived in doc/plan.rst (Die and core).

The aims of release 1.1, with the sign-off figures of the first step of releases 1.1.1 and 1.1.2, which are the same
(runs/signoff.csv), and the project's checks:

| figure | release 1.0.1 | aim | release 1.1 | release 1.1.1 and 1.1.2 | met |
|---|---|---|---|---|---|
| setup, func and mbist, SS with OCV and 28 ps uncertainty | +25.1 ps | at least +50 ps | +58.3 ps | +60.0 ps | yes |
| hold, every mode, FF | +14.0 ps | at least +14 ps | +13.2 ps | +15.1 ps (every mode; u_core.u_cfg.pend_gain[50] to pend_gain[34]) | yes |
| hold buffers, share of cell area | 6.71% | at most 5.0% | 3.75% | 3.76% (10,058 cells, 681.7 um2) | yes |
| power at the workload, func at SS | 88.5 mW | not above 88.5 mW | 90.2 mW | 88.0 mW | yes |
| SLVT share of cells | 23.39% | at most 35% | 26.95% | 13.75% | yes |
| clock slew | no limit set | a limit in every mode, met at every clock-tree pin at SS and FF | 58.4 / 40.7 ps | 60 ps in every mode; worst 58.3 ps (SS) and 39.9 ps (FF) | yes |
| pixel input wire, pin to first register | 248.5 um on average | input at the west end | 21.1 um on average | the same routing | yes |

The SLVT share rose in release 1.1 because the repairs aim at 50 to 60 ps of setup margin and reach it partly by
threshold swaps; in 1.1.1 the ECO gives back the swaps that the paths do not need (16,378 cells from SLVT to LVT and
11,408 from LVT to RVT in its first round).

The specification's targets, from the same runs:

| target | specification | measured | run |
|---|---|---|---|
| core clock, func and mbist | 0.943 ns | setup +60.0 ps (SS), hold +15.1 ps (FF) | sign-off, slack check |
| scan shift and capture | 10 ns | setup +1,407 ps (SS, worst of every path group: rst_n to m_axis_tvalid), hold +15.1 ps (FF) | sign-off, slack check |
| hclk, tck | 2.5 ns, 20 ns | met in every mode and corner (96 of 96 items) | sign-off, slack check |
| throughput | at least 96.0 Mpixel/s | 96.4 Mpixel/s (RTL bench) | sign-off, bench check |
| die | at most 59,800 um2, 1.6:1 | 59,212.8 um2, 307.152 x 192.780 um | sign-off, placement check |
| global route | no overflow | none in the final congestion report (tightest gcell 111% of what detailed routing fills, on 0.3% of the die) | runs/layout_rework.rst |
| SLVT share | at most 35% of cells | 13.75% | make check-vt |
| hold buffers | under 10% of cell area | 3.76% | make check-vt |
| scan chains | 32, balanced within 10 flops | 32 chains of 669 to 670 flops, 17 lockup latches, all shift clean; 243 flops off the chains, each in flow/scan_exclude.txt | make scan-shift (also in CI) |
| keep-out | no cells, no M1 to M7 | empty, and open on M1 to M7 in the abstract | make check-keepout, make check-floorplan, make views-check |
| clock tree | slew at every clock pin | 60 ps limit met at every pin of every tree, every mode, SS and FF; skew 45.0 ps, slew at the registers 44.6 ps (TT) | make check-clocks; sign-off, clocks check |
| static drop, functional | at most 2.4% | 1.46% (9.2 mV) | sign-off, ir check |
| static drop, MBIST and shift loads | at most 2.4% | 1.93% and 0.37% (worst rail) | make ir-loads |
| DRC, LVS, routing | clean | router and deck clean on the windows sign-off drew, LVS pass; the flow's deck over the macro row in runs/drc_full_die.rst | sign-off, drc, lvs and routing checks |
| final netlist against the RTL | equal | rtl check pass (20,205 of 21,676 registers proved, the rest by 64 random runs of 20,000 cycles); full proof by the equivalence tool | sign-off, rtl check; make equiv-final |
| gate simulation | every run on both netlists | 24 of 24 | sign-off, gatesim check |
| coverage | 90% lines and branches | 99.52% and 99.53% | sign-off, coverage check |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 (whole design) | sign-off, mutants check |

### Open items and notes

- The two aims left open by release 1.1 are met in 1.1.1: hold (+15.1 ps against +14) and power (88.0 mW against
  88.5). Hold took two attempts (a delay cell at ends left under the margin in 1.1; sign-off's extraction in the
  ECO in 1.1.1). Power took three: the layout tool's own
  power recovery, which took back every move; threshold recovery ahead of hold repair, which reached 87.9 mW but
  left hold at +11.5 ps on an end critical both ways; and the recovery after hold repair, which is in the flow
  (runs/eco_rework.rst).
- The power margin is 0.5 mW, and the memories' 59.8 mW of it come from a typical-only view, so power and drop are
  estimates.
- Sign-off's electrical check reads the clock-path slew limit but was seen to pass release 1.0.1's tree with 354
  pins over it, so `make check-clocks` is the check that judges the limit, at every pin of every tree in every mode
  at SS and FF. On the tree of releases 1.1 to 1.1.2 no pin is over, so no pending row is open for it.
- The global route reaches no overflow with reserves of 5% on M4 and M6 and 22% on M2, in place of the platform's
  25%; the tightest gcell is at 111% of what detailed routing fills, which it routed clean (runs/layout_rework.rst).
- 156 hold cells drive a scan input together with functional pins of the same flop output. Read on the 1.1.1
  layout in every mode at FF (runs/layout_rework.rst), 3 are needed by their functional loads, 80 more keep those
  loads above zero but under the 15 ps margin without their delay, and 73 could have stood on the scan branch alone
  (estimates; the layout was not changed for this).
- A shared deeper clock branch for the shrink unit's coefficient registers and the stage registers they feed, whose
  launch clock trails, was not tried; useful skew of up to 40 ps was.
- Not every window of the die has been checked by sign-off's DRC deck: its drc check draws about a fifth of the 620
  windows a run, and 188 over the macro row were never drawn in 24 runs on release 1.0.1 (runs/drc_windows.rst). The
  flow's own deck was run over the macro row instead (the whole die passed 12 GB): on release 1.0.1 it found 117,589
  markers, all in rules that stock blocks break too (runs/drc_full_die.rst). On release 1.1's layout it found 118,648
  markers in 10 rules, again all stock rules, and on release 1.1.2's (the layout of 1.1.1, with its threshold
  swaps) 118,646 in the same 10 rules, with none in the deck's threshold rule. This is a record, not sign-off.
- Four mutants survive, none of which can be seen through the specification's interfaces (tb/README.rst gives the
  argument for each).
- The design is about 94,000 synthesized cells, about twice the estimate of 50,000, and no engine count in 8 to 16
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
views-check`, which reads each one back with the tool that uses it (about 2.5 minutes on four threads). They come
from the final database of the post-route ECO stage (`orfs/results/asap7/dnr/base_eco/6_final.odb`), except the GDS
and the netlist, which are copies of `final/`. No view is committed.

| view | file | read back by |
|---|---|---|
| GDS, merged and filled, the one sign-off judged | `dnr.gds` | KLayout |
| abstract: outline, pins, M9 straps as supply pins, obstructions on M1 to M8 except the keep-out, which is open on M1 to M7 and obstructed on M8 only over the five M8 straps | `dnr.lef` | the layout tool |
| timing models for func, mbist, shift and capture at SS and FF | `dnr_MODE_CORNER.lib` | the layout tool |
| final netlist with the macros as instances | `dnr.v` | the timer, linked |
| parasitics, one extraction for both corners (the kit's rules hold one model) | `dnr.spef` | the timer |
| constraints of each mode as the chip applies them | `dnr_MODE_CORNER.sdc` | the timer, with the netlist and parasitics |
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
