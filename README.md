# Dyersburgite-DNR

Dyersburgite-DNR is the variance-stabilized transform-domain denoiser of a time-of-flight depth processor. It takes
the raw four-tap frames of one VGA sensor on a 48-bit AXI4-Stream, stabilizes each tap with a generalized Anscombe
transform, denoises every overlapping 4x4 block of the four taps in a separable DCT domain with hard thresholding and
weighted overlap-add, and returns the taps on a 64-bit AXI4-Stream. It is one flat ASAP7 block at 1.06 GHz with
twelve SRAM macros, an AHB-Lite register bank, full scan, clock gating, memory BIST and an IEEE 1149.1 TAP, and a
1.12 GHz speed grade of the same layout.

[![Final layout of release 1.3.1 with the standard cells coloured by unit: the twelve memories along the north edge, the input and front end against the west edge by the pixel input, the line buffers under their four memories, the transform pool in the middle of the band, the overlap-add under the partial-sum memories, normalize and the output FIFO against the east edge by the pixel output, the register bank, TAP and MBIST on the south edge by their pins, 80 spare-cell clusters on a staggered grid over the band, the 24 revision cells in the register bank and TAP, the keep-out at the northeast corner and the pin groups of each edge](runs/layout_1_3_1_small.png)](runs/layout_1_3_1.png)

The picture is drawn by `make picture` (scripts/layout_picture.py) from the final DEF of release 1.3.1's release
build (commit 1ae10d1, md5 10105746…). It shows units, clock tree, hold buffers, spare clusters and revision cells,
not threshold flavours. It lies in runs/, since the documents of a release stay as the release commit has them.

## Status

Release 1.3.1 is commit 1ae10d1. It is release 1.3 with four faults mended and laid out again: hreadyout is high
through a bus reset, an event sets its interrupt bit also once its counter has saturated, the status snapshot holds
still through a core reset, and scan_en is timed in shift and capture (runs/bank_faults.rst). The post-route ECO
also repairs the slew of test_mode's fanout, which its timer had not seen and sign-off failed on the first layout
of this RTL. Outline, pins, memories, spares, revision cells, flow settings and margins are release 1.3's. From a
clean clone beside the locked files, on one build:

- `make signoff THREADS=8 SIGNOFF_FLAGS=--record` built the layout and ran the product's sign-off at 0.943 ns:
  `SIGNOFF PASS dnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`, then every check
  of the project (`signoff passed`), in 104 minutes (49 to the final files). It ran at commit eaad37d, whose inputs
  to every stage and check are those of 1ae10d1, which adds only documents and the run record.
- `make signoff-grade THREADS=4 SIGNOFF_FLAGS=--record`, the grade's sign-off at 0.893 ns in its own folder, every
  group, beside the first step's sign-off (73 minutes): `SIGNOFF PASS dnr-grade: 28 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults, record`.
- `signoff run signoff/dnr.toml --release` on the same build at commit 1ae10d1, in its own folder (48 minutes on six
  jobs): `SIGNOFF PASS dnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, lock included.
- `make views`: every view written, `views check failed: 23 of 24 read-backs passed` (4 minutes). The shift and
  capture timing models now give scan_en its setup and hold arcs to clk and hclk. The product's SDC read-back times
  hresetn to hreadyout, a path through the block on hclk, at +19.8 ps in the layout tool's timer, where sign-off
  reads the same path at +69.3 ps and its worst at +60.0 ps (Open items).
- `.ci/run` from a clean clone of 1ae10d1 with an empty HOME: `ci passed` (14 minutes).

runs/release.rst holds the verdicts, the time of each step and the project's checks, and runs/signoff.csv the
recorded figures of both configurations (dnr and dnr-grade). The figures below come from these runs. Since 1ae10d1
only the run record, this file and the metal-only ECO's own files may change (`make release-check`), with one
exception: the project's copy of the locked control bench (tests/unit/ctl_tb.sv, run by `make unit`) now matches the
locked file, which connects the status crossing's stat_events and expects an interrupt from a saturated counter, and
the testbench notes (tb/README.rst) changed with it. `make signoff` reads neither file, and `make unit` passes with
all four locked unit benches; `make release-check` names these two files and fails. Releases 1.3
(9c9c92b), 1.2 (3c74ba9), 1.1.2 (8720ae9), 1.1.1 (1d9829a), 1.1 (3fde90f) and 1.0.1 (4b7c213) stay buildable from
their commits.

Every aim of release 1.3.1 is met but the global route's, which stays open with its best figure (below).
The views check of the release build fails one of its 24 read-backs, for the same cause as in release 1.3, and the
flow's DRC deck over the macro row was not run on this GDS (Open items).

| figure | aim | release 1.3 | release 1.3.1 | met |
|---|---|---|---|---|
| func and mbist setup at SS, grade (0.893 ns), OCV and 28 ps uncertainty | at least 0 ps | +9.9 ps | +10.0 ps | yes |
| func and mbist setup at SS, product (0.943 ns) | at least +50 ps | +59.9 ps | +60.0 ps | yes |
| hold, every mode, FF, both configurations | at least +14 ps | +15.0 ps | +15.1 ps (product), +15.1 ps (grade) | yes |
| scan_en, shift and capture, 4 ns budget | timed and met | not timed | setup +4,124.4 ps (SS), hold +27.4 ps (FF), 21,516 ends (21,441 scan flops, 75 clock gates) | yes |
| throughput | at least 96.0 Mpixel/s at 0.943 ns, 101.0 at 0.893 ns | 96.4 and 101.8 | 96.4 and 101.8 Mpixel/s (RTL bench) | yes |
| static drop, every load, each grade | at most 2.4% | func 1.45% and 1.50%, MBIST 1.92% and 2.03%, shift 0.34% | func 1.46% (0.943 ns) and 1.51% (0.893 ns); MBIST 1.92% and 2.03%; shift 0.33% | yes |
| hold buffers, share of cell area | at most 5.0% | 3.09% | 2.94% (7,979 cells, 541.3 um2) | yes |
| SLVT share of cells | at most 35% | 11.82% | 11.91% | yes |
| power at the product's workload, func at SS, 0.943 ns | not above 90.0 mW | 88.3 mW | 88.3 mW; 91.7 mW at the grade's workload, 0.893 ns | yes |
| clock slew, every tree pin, SS and FF, every mode | 60 ps | 57.9 / 43.9 ps | 58.7 / 44.4 ps | yes |
| global route | no overflow after the last incremental route | 1 track on 1 edge after the global-route stage; 20 edges after the ECO | 6 tracks on 6 edges after the global-route stage; 16 edges at 1 track after the ECO's last incremental route | no |
| spares and revision cells | as in release 1.2 | 1.15%, worst 18.58 um | 1.17%, worst 18.60 um (ao22), 12 pairs 0.16 to 1.46 um apart (make check-spares) | yes |
| DRC, LVS, routing | clean, make drc-full over the macro row recorded | clean; drc-full not finished | clean (sign-off); make drc-full not run on this GDS | clean yes; drc-full record open |

The fastest clock at which the release layout closes, the period less the worst func setup slack at SS, is
883.0 ps (1.133 GHz) at the grade's sign-off.

The specification's targets, from the same runs:

| target | specification | measured | run |
|---|---|---|---|
| core clock, func and mbist | 0.943 ns | setup +60.0 ps (SS), hold +15.1 ps (FF) | sign-off dnr, slack check |
| core clock of the speed grade | 0.893 ns | setup +10.0 ps (SS), hold +15.1 ps (FF) | sign-off dnr-grade, slack check |
| scan shift and capture | 10 ns | setup +1,579.9 ps (SS), hold +15.1 ps (FF); scan_en timed in both | sign-off, slack check |
| hclk, tck | 2.5 ns, 20 ns | met in every mode and corner (96 of 96 items, both configurations) | sign-off, slack check |
| throughput | at least 96.0 Mpixel/s | 96.4 Mpixel/s at 0.943 ns, 101.8 at 0.893 ns (RTL bench) | sign-off, bench check |
| die | at most 59,800 um2, 1.6:1 | 59,212.8 um2, 307.152 x 192.780 um | sign-off, placement check |
| SLVT share | at most 35% of cells | 11.91% | make check-vt |
| hold buffers | under 10% of cell area | 2.94% | make check-vt |
| scan chains | 32, balanced within 10 flops | 32 chains of 670 to 671 flops, all shift clean; 403 flops off the chains (160 of them spares), each in flow/scan_exclude.txt | make scan-shift (also in CI) |
| keep-out | no cells, no M1 to M7 | empty | make check-keepout, make check-floorplan, make views-check |
| clock tree | slew at every clock pin | 60 ps limit met at every pin of every tree, every mode, SS and FF (worst 58.7 and 44.4 ps) | make check-clocks; sign-off, clocks check |
| static drop, functional | at most 2.4% | 1.46% (9.2 mV) at 0.943 ns, 1.51% at 0.893 ns | sign-off, ir check |
| static drop, MBIST and shift loads | at most 2.4% | MBIST 1.92% (0.943 ns) and 2.03% (0.893 ns), shift 0.33% | make ir-loads, make ir-loads-grade |
| DRC, LVS, routing | clean | router and deck clean on the windows sign-off drew, LVS pass | sign-off, drc, lvs and routing checks |
| final netlist against the RTL | equal | rtl check pass; full proof by the equivalence tool | sign-off, rtl check; make equiv-final |
| gate simulation | every run on both netlists | 24 of 24 at each period | sign-off, gatesim check |
| coverage | 90% lines and branches | 99.52% and 99.53% | sign-off, coverage check |
| mutants | 26 of 30, 14 of 20 | 29 of 30 and 18 of 20 (dnr), 29 of 30 and 18 of 20 (dnr-grade, its own draw) | sign-off, mutants check |
| register bank faults of release 1.3 | mended | hready_reset, saturated_irq, saturated_events and core_reset_take pass (each fails on release 1.3's RTL) | make bank (also in CI) |

### Open items and notes

- Global route: the global-route stage ends with 6 tracks over its reserved capacity on 6 gcell edges, and the
  ECO's last incremental route leaves 16 gcell edges at 1 track over (reports/.../congestion_eco_2.rpt of the
  build). Detailed routing is clean. No fix was tried, so the aim stays open, as in release 1.3.
- Views: the read-back of the product's constraints fails its bound of 6 ps against sign-off's worst setup, as in
  release 1.3. Its worst path is hresetn to hreadyout, now one AND gate between two AHB-Lite ports on hclk (2.5 ns,
  1.1 ns outside on each side), which the layout tool's timer reads at +19.8 ps and sign-off at +69.3 ps. The two
  timers count port budgets from different clock arrivals of the reference register (runs/eco_rework.rst). The
  flow closes against the grade with its setup margins lowered by 50 ps, and an hclk path does not move with the
  grade, so the flow keeps such a path near 10 to 20 ps of its own timer's slack. The grade's read-back passes
  (+10.0 ps against +10.0). Neither the check nor the flow's margins were changed in this release. An integrator
  timing the block with the views sees +19.8 ps on that path at 2.5 ns.
- The metal-only ECO rehearsal (revision B: eco/, flow/metal_eco.tcl, flow/metal_eco_edits.py,
  signoff/dnr_revb.toml, make metal-eco and the targets after it) is not part of the build or CI. Its change file is
  written against release 1.3's RTL and runs at commit 9c9c92b (runs/metal_eco.rst); it does not apply to the RTL
  of release 1.3.1.
- The mutant in dnr_status.v:106 (the status snapshot loaded in every cycle) survives sign-off's draw, since the
  locked sign-off bench cannot see it. Applied by hand, it fails three of the four bank benches (tb/README.rst,
  Mutants of the whole design). The mutant in dnr_engine.v:101 is read in tb/README.rst (Saturation of the engine).
- The grade's sign-off counts a macro at the locked 2.0 mW, the figure of 1.06 GHz, since an including
  configuration cannot change it; at 1.12 GHz a macro draws 2.11 mW. The project's MBIST load at the grade counts
  5.28 mW a macro.
- Spares: the bounds along the west and east edges and the control bound hold about 1.0 to 1.2 clusters per 1,000
  cells, the others 0.65 to 0.7. Spare flops are off the chains, so a fix that uses one is not covered by scan.
- Power and drop are estimates, since the memories' views are typical only.
- Sign-off's electrical check reads the clock-path slew limit but was seen to pass release 1.0.1's tree with 354
  pins over it, so `make check-clocks` is the check that judges the limit. No pin of release 1.3.1's tree is over.
- Sign-off's DRC deck draws about a fifth of the die's 620 windows a run; the flow's own deck over the macro row is a
  record, not sign-off (runs/drc_full_die.rst). It was not run on release 1.3.1's GDS, and its run on release 1.3's
  GDS did not finish.
- The design is about 95,000 synthesized cells, about twice the estimate of 50,000 (runs/engine_count.rst).
- The sign-off figure utilisation_pct counts the macros against the rows alone.

Earlier releases, in runs/release.rst: 1.3 closed the layout at the 1.12 GHz speed grade (runs/layout_1_3.rst);
1.2 added spares and revision cells and rehearsed a metal-only ECO
(runs/layout_1_2.rst, runs/metal_eco.rst); 1.1.1 changed the post-route ECO and its extraction
(runs/eco_rework.rst); 1.1 placed the units in the order of the data and kept hold repair off the func-critical
paths (runs/layout_rework.rst). The RTL is frozen at commit 823b4de but for the revision cells of release 1.2
(commit 8597a49) and the register bank mends of release 1.3.1 (commit 8390354), with eight engines, and the testbench and its test inputs are compared with locked copies.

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
views-check`, which reads each one back with the tool that uses it (4 minutes in all on release 1.3.1's build). They come from the final database of the post-route ECO stage (`orfs/results/asap7/dnr/base_eco/6_final.odb`),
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
mutant checks, the register bank benches (`make bank`, tb/README.rst), the flow through placement with its checks, the scan shift through every chain of the placed netlist
(so that a change to the chain scripts fails at once), the equivalence of the placed netlist with the RTL, the
early sign-off of the placed layout and the floorplan check.

`make signoff` rebuilds everything from a clean checkout to GDS and runs the sign-off command together with the
project's own checks (scan shift through every chain, the keep-out on the routed layout, BIST with injected faults
on the final netlist, the four-state reset check, clock skew and slew, threshold-voltage and hold-buffer shares, and
the drop under the MBIST and shift loads). Placement and routing always run on four threads, so a layout repeats
exactly. `make signoff SIGNOFF_FLAGS=--record` also writes the run's figures to runs/signoff.csv.

`make signoff-grade` runs the speed grade's sign-off (signoff/dnr_grade.toml, clk at 0.893 ns) on the same build, in
its own folder, and `make ir-loads-grade` the MBIST and shift loads at the grade; `make signoff` runs the latter.

`make views` and `make views-check` build and read back the hand-off views (Hand-off views, above).

A release is the head commit on which `make signoff` ran from a clean checkout, followed by `signoff run
signoff/dnr.toml --release` and `make views` on the same build. After it only the run record (runs/) and the README
lines that quote the run may land, and `make release-check` names any other file changed since the release commit.
A change to anything that `make signoff` runs needs a new release run.

The flops left off the scan chains are listed once, with the reason for each group, in flow/scan_exclude.txt. The
scan insertion, the chain view and the scan shift check all read it.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `eco` (the post-route repair, all modes at once), `final`,
`views`, `picture` (the layout coloured by unit), `engines` (the bench at 8, 12 and 16 engines in the simulator),
`unit` (the locked unit benches), `bank` (the register bank benches), `model-cases` and `range` (reference model vectors and range analysis), `release-check`,
`stage-report` (the timing, hold buffers, wire and units of every stage of a layout), `setup-paths` (the func setup
paths at SS by cause) and `drc-full` (the flow's DRC deck over the macro row).
runs/drc_cover.py runs the sign-off command's drc check on further seeds to cover the die's windows (runs/drc_windows.rst).

The project needs the installed sign-off command `signoff` (only its SIGNOFF PASS counts as signed off), the
OpenROAD flow scripts with the ASAP7 platform, and the tools named in tools/README.rst. `build/` may be a link to a
scratch folder; nothing under it is committed.
