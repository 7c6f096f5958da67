# Dyersburgite-DNR

Dyersburgite-DNR is the variance-stabilized transform-domain denoiser of a time-of-flight depth processor. It takes
the raw four-tap frames of one VGA sensor on a 48-bit AXI4-Stream, stabilizes each tap with a generalized Anscombe
transform, denoises every overlapping 4x4 block of the four taps in a separable DCT domain with hard thresholding and
weighted overlap-add, and returns the taps on a 64-bit AXI4-Stream. It is one flat ASAP7 block at 1.06 GHz with
twelve SRAM macros, an AHB-Lite register bank, full scan, clock gating, memory BIST and an IEEE 1149.1 TAP.

![Final layout: the twelve memories along the north edge, logic band below, keep-out at the northeast corner](doc/layout.png)

## Status

The design is not signed off. The RTL is frozen at commit cacfbf2. The figures below come from the layout of
commit a8edd0c (flow) on that RTL, judged by the sign-off command in one run of every layout and netlist check
(`--only` with all checks but bench, coverage, mutants and rtl; runs/clock_tree_and_routing.rst) and by the project's
own checks. That run's verdict was SIGNOFF FAIL, because the goal check had no throughput figure in a run without the
bench. Open items:

- rtl (final netlist against the RTL) has not completed on any layout. It was stopped after 73 minutes on an
  earlier layout. equiv (final netlist against the synthesized one) passes.
- gatesim: the MBIST run with a stuck bit in every memory reads pass on the synthesized and the final netlist in the
  sign-off command's gate simulation, while the project's own MBIST check on the same final netlist finds both
  injected faults at their addresses. The cause is not found (tb/pending).
- mutants: the whole-design check cannot run, since its rewrite of the RTL misreads one variable part-select in
  normalize (a `tool:` row in tb/pending). A run with normalize kept as written stands in and meets both bars.
- The bench's twelve runs take 58 s in the bench check's own measure, over its 40-second guide.
- The design is about 104,000 synthesized cells, twice the estimate of 50,000 (runs/engine_count.rst).
- Global routing leaves 80 tracks of overflow that detailed routing clears with no violation.
- The sign-off figure utilisation_pct (106%) counts the macros against the rows alone. The floorplan's own measure
  (cells, taps and macros over the core less the keep-out) is 60%.

| target | specification | measured | run |
|---|---|---|---|
| core clock, func and mbist | 0.943 ns | setup +34.7 ps (SS), hold +10.3 ps (FF) | final sign-off run |
| scan shift and capture | 10 ns | setup +1,639 ps (SS), hold +2.3 ps (FF) | final sign-off run |
| hclk, tck | 2.5 ns, 20 ns | met in every mode and corner (slack check 96 of 96 items) | final sign-off run |
| throughput | at least 151 Mpixel/s | 151.49 Mpixel/s (RTL bench) | bench, commit 7d20ef1 |
| SLVT share | at most 35% of cells | 31.36% | make check-vt, final layout |
| hold buffers | under 10% of cell area | 5.30% | make check-vt, final layout |
| scan chains | 32, balanced within 10 flops | 32 chains of 682 to 683 flops, 6 lockup latches, all shift clean | make scan-shift, final netlist |
| utilization | 54% at the floorplan | 54.0% at the floorplan, 60% final | runs/clock_tree_and_routing.rst |
| die | 1.6:1 | 314.1 x 197.4 um | final DEF |
| keep-out | no cells, no M1 to M7 | empty | make check-floorplan, final layout |
| static drop, functional | at most 2.4% | 1.70% (10.7 mV) | final sign-off run |
| static drop, MBIST and shift loads | at most 2.4% | 2.08% and 0.42% (worst rail) | make ir-loads, final layout |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | final sign-off run |
| MBIST diagnosis | failing macro and first address | both injected faults found at their addresses | make bist-netlist, final netlist |
| coverage | 90% lines and branches | 99.53% and 99.54% | coverage check, commit 0174f23 |
| mutants | 26 of 30, 14 of 20 | 26 and 16 (stand-in with normalize kept) | mutants check, commit 0174f23 |

## Documents

- doc/plan.rst: the specification (arithmetic, slot pipeline, memories, clocking, test, physical plan)
- doc/interface.rst: ports, registers, resets, TAP and MBIST, as seen from outside
- doc/design_review.rst: the review of the plan and the tests that cover each finding
- doc/integration.rst: hand-off views and what the chip must provide
- runs/: the table of runs and a record of each run that decided something
- tools/README.rst: the tools of the flow, their versions and which one runs each step

## Building and testing

The test command is `make ci` (called by `.ci/run`). It runs the sign-off command's lock, design, bench, coverage and
mutant checks, the flow through placement with its checks, the equivalence of the placed netlist with the RTL, the
early sign-off of the placed layout and the floorplan check.

`make signoff` rebuilds everything from a clean checkout to GDS and runs the sign-off command together with the
project's own checks (scan shift through every chain, BIST with injected faults on the final netlist, the four-state
reset check, clock skew and slew, threshold-voltage and hold-buffer shares, and the drop under the MBIST and shift
loads).

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `views`, `picture`, `engines` (the bench at 8, 12
and 16 engines), `model-cases` and `range` (reference model vectors and range analysis).

The project needs the installed sign-off command `signoff` (only its SIGNOFF PASS counts as signed off), the
OpenROAD flow scripts with the ASAP7 platform, and the tools named in tools/README.rst. `build/` may be a link to a
scratch folder; nothing under it is committed.
