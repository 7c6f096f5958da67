# Dyersburgite-DNR

Dyersburgite-DNR is the variance-stabilized transform-domain denoiser of a time-of-flight depth processor. It takes
the raw four-tap frames of one VGA sensor on a 48-bit AXI4-Stream, stabilizes each tap with a generalized Anscombe
transform, denoises every overlapping 4x4 block of the four taps in a separable DCT domain with hard thresholding and
weighted overlap-add, and returns the taps on a 64-bit AXI4-Stream. It is one flat ASAP7 block at 1.06 GHz with
twelve SRAM macros, an AHB-Lite register bank, full scan, clock gating, memory BIST and an IEEE 1149.1 TAP.

![Final layout: the twelve memories along the north edge in face-to-face pairs, the signal wires of M7 over the logic band and the macros, the keep-out at the northeast corner](doc/layout.png)

## Status

The design is signed off: one whole run of `make signoff` from a clean clone of commit 4a9ee4b ended with SIGNOFF
PASS and every check of the project passing (Sign-off run, below).

The RTL is frozen at commit 823b4de, with eight engines (ENGINES = 8 since commit 0afea63). The two commits after
that count (the normalize tap write as a case, dbe291f, and the pool's constant clock-gate numbers, d9f2ef5 and
823b4de) leave the synthesized netlist the same byte for byte. The outline is fixed at a die of 307.152 x 192.780
um (59,212.8 um2) and a core of 304.992 x 190.620 um, 1.6:1, derived in doc/plan.rst (Die and core). Utilization
by the specification's measure (cells, taps and macros over the core less the keep-out) is 53.99% at the floorplan
and 61.4% on the routed layout.

The figures below come from the eight-engine layout, made by `make final` and judged by the sign-off command
(runs/final_layout.rst). `make signoff` from a clean clone of commit 4a9ee4b rebuilt the same layout byte for byte
and ran the whole sign-off on it (Sign-off run, below).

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
| scan chains | 32, balanced within 10 flops | 32 chains of 669 to 670 flops, 9 lockup latches, all shift clean | make scan-shift |
| keep-out | no cells, no M1 to M7 | empty | make check-keepout, make check-floorplan |
| clock tree | skew and slew at every clock pin | skew 33.1 ps, slew 41.5 ps, 44 of 44 items | sign-off, clocks check; make check-clocks |
| static drop, functional | at most 2.4% | 1.48% (9.3 mV) | sign-off, ir check |
| static drop, MBIST and shift loads | at most 2.4% | 1.93% and 0.36% (worst rail) | make ir-loads |
| DRC, LVS, routing | clean | 0 violations, 0 router markers, LVS pass | sign-off, drc, lvs and routing checks |
| final netlist against the RTL | equal | rtl check pass (1,616 of 66,800 points by 20,000 random cycles); full proof by the equivalence tool | sign-off, rtl check; make equiv-final |
| gate simulation | every run on both netlists | 24 of 24, the MBIST run with 12 stuck bits and 12 bridges from every start | sign-off, gatesim check |
| coverage | 90% lines and branches | 99.52% and 99.53% | sign-off, coverage check |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 (whole design) | sign-off, mutants check |

### Sign-off run

`make signoff THREADS=6 SIGNOFF_FLAGS=--record` from a clean clone of commit 4a9ee4b took
75 minutes: synthesis and the layout to GDS, then one whole run of the sign-off command with every check, whose
verdict was `SIGNOFF PASS dnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`, then
the project's own checks, all passing (`signoff passed`). The run's figures are in runs/signoff.csv and an excerpt
of its report in runs/final_layout.rst. The commits after 4a9ee4b change documents, the run record and the make
targets of the project's own checks (`make equiv-final` joined `make signoff` later and was run apart), not the
RTL, the bench or the layout.

### Open items and notes

- Five mutants survive. Four cannot be seen through the specification's interfaces (tb/README.rst gives the
  argument for each). The fifth, a compare of the COMMIT count in the register bank, can be seen but needs about
  128 sets taken without a core reset, and no test for it exists yet.
- The rtl check proves all but 1,616 of its 66,800 compare points and covers those by random cycles, as its note
  says. The equivalence tool proves the whole final netlist against the RTL.
- The design is about 94,000 synthesized cells, about twice the estimate of 50,000, and no engine count in 8 to 16
  comes near it (runs/engine_count.rst).
- The global route reaches no overflow with a reserve of 15% on M4 and M6 in place of the platform's 25%; part of
  the gain is the smaller reserve itself (runs/global_route.rst).
- The sign-off figure utilisation_pct (108%) counts the macros against the rows alone.
- The DRC deck runs on the windows that sign-off draws (124 of 620), not on the whole die.
- The macros' timing and power views are typical only, so paths through them and the drop are estimates.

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
project's own checks (scan shift through every chain, the keep-out on the routed layout, BIST with injected faults
on the final netlist, the four-state reset check, clock skew and slew, threshold-voltage and hold-buffer shares, and
the drop under the MBIST and shift loads). Placement and routing always run on four threads, so a layout repeats
exactly. `make signoff SIGNOFF_FLAGS=--record` also writes the run's figures to runs/signoff.csv.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `eco` (the post-route repair in every mode), `final`,
`views`, `picture`, `engines` (the bench at 8, 12 and 16 engines), `model-cases` and `range` (reference model vectors
and range analysis).

The project needs the installed sign-off command `signoff` (only its SIGNOFF PASS counts as signed off), the
OpenROAD flow scripts with the ASAP7 platform, and the tools named in tools/README.rst. `build/` may be a link to a
scratch folder; nothing under it is committed.
