# Dyersburgite-DNR

Dyersburgite-DNR is the variance-stabilized transform-domain denoiser of a time-of-flight depth processor. It takes
the raw four-tap frames of one VGA sensor on a 48-bit AXI4-Stream, stabilizes each tap with a generalized Anscombe
transform, denoises every overlapping 4x4 block of the four taps in a separable DCT domain with hard thresholding and
weighted overlap-add, and returns the taps on a 64-bit AXI4-Stream. It is one flat ASAP7 block at 1.06 GHz with
twelve SRAM macros, an AHB-Lite register bank, full scan, clock gating, memory BIST and an IEEE 1149.1 TAP.

[![Final layout with the standard cells coloured by unit: the twelve memories along the north edge, the pixel input on the west edge, the input and front end at the east end of the band beside the register bank and the TAP, the line buffers and the transform pool in the west and middle, overlap-add under the partial-sum memories, normalize and the output FIFO at the east edge by the pixel output, the keep-out at the northeast corner and the pin groups of each edge](doc/layout_small.png)](doc/layout.png)

The picture is drawn from the final DEF by `make picture` (scripts/layout_picture.py).

## Status

The design is signed off. Release 1.0.1 is commit 4b7c213. `make signoff THREADS=8 SIGNOFF_FLAGS=--record` from a
clean clone of it built the layout and ran the whole sign-off in 57 minutes, with the verdict `SIGNOFF PASS dnr: 27
passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record` (the locked files were not in reach
of that clone), and then every check of the project (`signoff passed`). `signoff run signoff/dnr.toml --release` on
the same build, with the locked files in reach, gave `SIGNOFF PASS dnr: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults`, and `make views` passed all 17 read-backs. The final DEF and netlist are those of release
1.0 (commit 9655e67) byte for byte. runs/release.rst holds the verdicts, the time of each step and excerpts, and
runs/signoff.csv the recorded figures. Release 1.0.1 mends the project's scan shift check, which failed at the last
commit of 1.0 (one list of the flops off the chains now serves the scan insertion, the chain view and the check),
opens the keep-out in the abstract, and adds the layout picture by unit and the records below. Only the run
record and this file have changed since 4b7c213 (`make release-check`).

The RTL is frozen at commit 823b4de, with eight engines (ENGINES = 8 since commit 0afea63). The two commits after
that count (the normalize tap write as a case, dbe291f, and the pool's constant clock-gate numbers, d9f2ef5 and
823b4de) leave the synthesized netlist the same byte for byte. The outline is fixed at a die of 307.152 x 192.780
um (59,212.8 um2) and a core of 304.992 x 190.620 um, 1.6:1, derived in doc/plan.rst (Die and core). Utilization
by the specification's measure (cells, taps and macros over the core less the keep-out) is 53.99% at the floorplan
and 61.4% on the routed layout.

The figures below are those of the release 1.0.1 runs and of the project's own checks in them. The layout is the same
byte for byte as in every earlier run of the eight-engine layout (runs/final_layout.rst).

| target | specification | measured | run |
|---|---|---|---|
| core clock, func and mbist | 0.943 ns | setup +25.1 ps (SS), hold +14.0 ps (FF) | sign-off, slack check |
| scan shift and capture | 10 ns | setup +1,610 ps (SS), hold +14.0 ps (FF) | sign-off, slack check |
| hclk, tck | 2.5 ns, 20 ns | met in every mode and corner (96 of 96 items) | sign-off, slack check |
| throughput | at least 96.0 Mpixel/s | 96.4 Mpixel/s (RTL bench) | sign-off, bench check |
| die | at most 59,800 um2, 1.6:1 | 59,212.8 um2, 307.152 x 192.780 um | sign-off, placement check |
| utilization | 54% at the floorplan | 53.99% at the floorplan, 61.4% routed | doc/plan.rst, runs/final_layout.rst |
| global route | no overflow | none in the final congestion report (tightest gcell 91%) | runs/global_route.rst |
| SLVT share | at most 35% of cells | 23.39% | make check-vt |
| hold buffers | under 10% of cell area | 6.71% | make check-vt |
| scan chains | 32, balanced within 10 flops | 32 chains of 669 to 670 flops, 9 lockup latches, all shift clean; 243 flops off the chains, each in flow/scan_exclude.txt | make scan-shift (also in CI) |
| keep-out | no cells, no M1 to M7 | empty, and open on M1 to M7 in the abstract | make check-keepout, make check-floorplan, make views-check |
| clock tree | skew and slew at every clock pin | skew 33.1 ps, slew 41.5 ps, 44 of 44 items | sign-off, clocks check; make check-clocks |
| static drop, functional | at most 2.4% | 1.48% (9.3 mV) | sign-off, ir check |
| static drop, MBIST and shift loads | at most 2.4% | 1.93% and 0.36% (worst rail) | make ir-loads |
| DRC, LVS, routing | clean | 0 violations, 0 router markers, LVS pass; the deck on 124 of 620 windows in the release run, 432 of 620 windows over 24 runs of the drc check (every window of the logic band) | sign-off, drc, lvs and routing checks; runs/drc_windows.rst |
| final netlist against the RTL | equal | rtl check pass (1,473 of 66,800 points by 20,000 random cycles); full proof by the equivalence tool | sign-off, rtl check; make equiv-final |
| gate simulation | every run on both netlists | 24 of 24, the MBIST run with stuck bits and bridged bit pairs in every macro, from every start | sign-off, gatesim check |
| coverage | 90% lines and branches | 99.52% and 99.53% | sign-off, coverage check |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 (whole design) | sign-off, mutants check |

### Open items and notes

- Four mutants survive, none of which can be seen through the specification's interfaces (tb/README.rst gives the
  argument for each).
- The rtl check proves all but 1,473 of its 66,800 compare points and covers those by random cycles, as its note
  says. The equivalence tool proves the whole final netlist against the RTL.
- The design is about 94,000 synthesized cells, about twice the estimate of 50,000, and no engine count in 8 to 16
  comes near it (runs/engine_count.rst).
- The global route reaches no overflow with a reserve of 15% on M4 and M6 in place of the platform's 25%; part of
  the gain is the smaller reserve itself (runs/global_route.rst).
- The sign-off figure utilisation_pct (108%) counts the macros against the rows alone.
- Not every window of the die has been checked by the DRC deck. The drc check runs it on a fifth of the die's 620
  windows, drawn by a seed. 24 runs with different seeds covered 432 windows with no marker: all 341 of the logic
  band and 91 of the 279 over the macro row. The check draws the macro row's windows about once in 80 draws each
  and gives no way to choose them, so the other 188 (all over the macro row) stay unchecked (runs/drc_windows.rst).
- The macros' timing and power views are typical only, so paths through them and the drop are estimates.
- The input and front end are placed at the east end of the band, beside the register bank, so the pixel input
  crosses the die from the west edge along the south edge through repair buffers (about 236 um) and the data then
  runs back west to the line buffers (doc/layout.png). Timing is met, but the band does not follow the data from
  west to east as doc/plan.rst (Physical plan) intends.
- The worst func path (+25.1 ps) carries two hold buffers that guard no failing check, one of them downsized by the
  capture ECO round at a cost of 32.6 ps to that path (runs/final_layout.rst, Worst path). The layout is unchanged
  in this release, so that margin is left.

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

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `eco` (the post-route repair in every mode), `final`,
`views`, `picture` (the layout coloured by unit), `engines` (the bench at 8, 12 and 16 engines in the simulator),
`unit` (the unit benches), `model-cases` and `range` (reference model vectors and range analysis), `release-check`.
runs/drc_cover.py runs the sign-off command's drc check on further seeds to cover the die's windows (runs/drc_windows.rst).

The project needs the installed sign-off command `signoff` (only its SIGNOFF PASS counts as signed off), the
OpenROAD flow scripts with the ASAP7 platform, and the tools named in tools/README.rst. `build/` may be a link to a
scratch folder; nothing under it is committed.
