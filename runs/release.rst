Releases
========

Release 1.0.1
-------------

Release 1.0.1 is commit 4b7c213. It changes no RTL, constraint or layout setting of release 1.0 and mends what was
found after it. At the last commit of 1.0 (3172455), ``make signoff`` from a clean checkout gave SIGNOFF PASS and
then failed the project's scan shift check: commit 890b9c5, made after the release run, had the chain
script fail on any flop neither on a chain nor excluded, and only ``make views`` passed it the exclusion list. The
flops left off the chains are now one list (flow/scan_exclude.txt) read by the scan insertion, the chain view and the
scan shift check, and CI runs the scan shift on the netlist that it places. The other changes are the abstract's
opening over the keep-out, the layout picture by unit, the unit benches and the engine-count runs in the simulator,
the flow's final report without its own drop analysis, and the records.

Three steps ran on one build from a clean clone of commit 4b7c213, with ``build`` linked to an empty folder. A first
run of ``make signoff`` at commit 6731a28 was stopped in its sign-off phase, with every check so far passed, when a
script moved after it, so that the release would be the head commit on which the runs were made.

.. list-table:: Steps of release 1.0.1
   :header-rows: 1

   * - step
     - time
     - verdict
   * - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``: synthesis, layout to GDS with the ECO stage, the whole
       sign-off, then the project's own checks
     - 57 min 27 s (sign-off 47 min)
     - ``SIGNOFF PASS dnr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``, then
       ``signoff passed``
   * - ``signoff run signoff/dnr.toml -j 8 --release`` on the same build
     - 43 min 32 s
     - ``SIGNOFF PASS dnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - ``make views THREADS=8`` on the same build, ending with ``make views-check``
     - 1 min 42 s
     - ``views check passed: 17 of 17 read-backs passed``

The lock check is not applicable in the first step because the clone stood where no locked files were in reach.
The release run was started again once they were, and there the lock check passed (the locked limits file is
equal to the project's copy and included). The recorded figures of the first step equal those in runs/signoff.csv,
which therefore did not change.

The final DEF and netlist are those of release 1.0 byte for byte (md5 16305b6b... and 765e5d2a...), as is the
synthesized netlist (3c60abcc...). The GDS differs from 1.0's only in the dates of its library and its 291 cell
records: ``runs/gds_compare.py`` gives both the same digest with those dates blanked (fdff6fdb...), and was seen to
fail on a copy with one byte of geometry changed.

.. list-table:: The project's own checks in make signoff
   :header-rows: 1

   * - check
     - time (s)
     - result
   * - equiv-final
     - 33
     - the final netlist equal to the RTL, a full proof with registers free and scan_en held at 0
   * - scan-shift
     - 8
     - 32 chains, 21,433 of 21,433 scan flops, 243 flops excluded by the list, lengths 669 to 670, 9 lockup
       latches, every chain shifts; the control with a wrong table fails on chains 5 and 12 only
   * - check-keepout
     - 18
     - keep-out empty on M1 to M7
   * - check-clocks
     - 21
     - func at SS: clk skew 66.3 ps over 20,568 sinks, slew at most 116.9 ps on the tree (no limit set)
   * - check-vt
     - 0
     - SLVT 23.39% of cells (limit 35%), hold buffers 6.71% of cell area (limit 10%)
   * - ir-loads
     - 151
     - MBIST load 1.93% (VDD), shift load 0.36% (VSS), limit 2.4%
   * - bist-netlist
     - 13
     - clean run passes, the eleven faults in nine macros are each found and read back through the TAP, and the
       three controls (wrong address, unlisted macro, clean macro) are rejected
   * - xcheck
     - 3
     - the four-state reset check of the final netlist passes, and its control (an open irq driver) is reported
   * - check-floorplan
     - 6
     - macro order, row, pins and signal layers as planned
   * - engines
     - 7
     - the bench passes at 8, 12 and 16 engines, five runs each, in the simulator (392 s in Verilator at 1.0)

Excerpt of the first step's report::

    PASS  bench        17 of 17 items passed, 305 s
    PASS  lvs          7 of 7 items passed, 533 s
    PASS  rtl          7 of 7 items passed, 1605 s
            note: not a full proof: 1473 of 66800 compare points rest on 20000 random cycles (...)
    PASS  gatesim      24 of 24 items passed, 1628 s
    PASS  routing      6 of 6 items passed, 1680 s
    PASS  drc          3 of 3 items passed, 2132 s
            note: the deck ran on 124 of the die's 620 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2235 s
    PASS  clocks       44 of 44 items passed, 2811 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS dnr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Excerpt of the release run's report::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        96 of 96 items passed, 1079 s
    PASS  rtl          7 of 7 items passed, 2022 s
    PASS  drc          3 of 3 items passed, 2036 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures are those of release 1.0: setup +25.1 ps (func, SS), hold +14.0 ps (every mode, FF), 96.4 Mpixel/s,
die 59,212.8 um2, drop 1.48% (9.3 mV), power 88.5 mW, coverage 99.52% of lines and 99.53% of branches, mutants 28 of
30 and 18 of 20, clock skew 33.1 ps.

The views of the third step equal release 1.0's (their first line, which names the file, aside) except the
abstract, whose obstructions are now cut around the keep-out. The read-back of the abstract gives::

    PASS  LEF      obstructions   die outside the keep-out covered on M1 M2 M3 M4 M5 M6 M7 M8; keep-out (30 x 30 um,
          northeast) open on M1 M2 M3 M4 M5 M6 M7 LVTN LVTP RVTN RVTP SLVTN SLVTP, M8 there 5 shapes over the 5 straps
          of the final DEF (1.6 um wide)

The same read-back fails on the release 1.0 abstract, which obstructs the keep-out on every layer up to M8::

    FAIL  LEF      obstructions   die outside the keep-out covered on M1 M2 M3 M4 M5 M6 M7 M8; keep-out (30 x 30 um,
          northeast) open on no layer, M8 there 1 shapes over the 5 straps of the final DEF (1.6 um wide)
          obstructions reach into the keep-out on M1 M2 M3 M4 M5 M6 M7 LVTN LVTP RVTN RVTP SLVTN SLVTP (on M1 over
          277.152 162.780 307.152 192.780)
          the M8 obstruction over 277.152 162.780 307.152 192.780 in the keep-out is no strap of the final DEF

The timer on the views gives func at SS setup +20.4 ps and a worst hold of +14.2 ps, as the ECO stage's table, against
sign-off's +25.1 and +14.0 ps.

CI (``.ci/run``, ``make ci`` from a clean clone with an empty HOME) passed at commit 5cd5821, which differs from
4b7c213 only in runs/, in 14 min 11 s beside two DRC runs, and the new scan shift step took 5 s on the placed
netlist. It had also passed at commit 6731a28 in 19 min 30 s, beside the layout and three DRC runs.

The DRC deck ran on the windows that this run's draw gives. Further seeds of the drc check, run on the same layout
to cover the rest of the die, are recorded in runs/drc_windows.rst.

Release 1.0
-----------

Release 1.0 is commit 9655e67 on the eight-engine layout. Two runs were made on one build.

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from a clean clone of the commit, with ``build`` linked to an
empty folder: synthesis, the layout to GDS with the post-route ECO, the whole sign-off, then the project's own
checks. It took 59 minutes. The layout is the same byte for byte as that of every earlier run of the eight-engine
layout (runs/final_layout.rst), and the recorded figures equal those already in runs/signoff.csv. Then
``signoff run signoff/dnr.toml --release`` ran on the same build (51 minutes), with the release bars and the record
check comparing the figures.

.. list-table:: Verdicts
   :header-rows: 1

   * - run
     - verdict
   * - make signoff, --record
     - ``SIGNOFF PASS dnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``, then
       ``signoff passed`` after the project's own checks
   * - --release
     - ``SIGNOFF PASS dnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``

Excerpt of the release run's report::

    PASS  bench        17 of 17 items passed
    PASS  coverage     6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 1473 of 66800 compare points rest on 20000 random cycles
    PASS  slack        96 of 96 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS dnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Figures of the release run
   :header-rows: 1

   * - figure
     - value
   * - throughput (bench workload)
     - 96.4 Mpixel/s
   * - setup, func and mbist at SS; hold, every mode at FF
     - +25.1 ps; +14.0 ps
   * - die
     - 59,212.8 um2 (307.152 x 192.780 um)
   * - static drop, functional load
     - 1.48% (an estimate on the typical-only macro view)
   * - power, functional workload at SS
     - 88.5 mW (an estimate for the macros)
   * - coverage, lines and branches
     - 99.52%, 99.53%
   * - mutants, all modules and control logic
     - 28 of 30 (93.3%), 18 of 20 (90.0%)
   * - rtl check
     - 65,327 of 66,800 points proved, 1,473 on 20,000 random cycles

The project's own checks in ``make signoff`` all passed on the release build: equiv-final (28 s), scan-shift,
check-keepout, check-clocks, check-vt, ir-loads, bist-netlist, xcheck, check-floorplan and engines.

Later commits
~~~~~~~~~~~~~

The commits after 9655e67 change the hand-off views (``make views`` with ``make views-check``), the netlist MBIST
check (eleven faults in nine macros), the drop script's report of the worst pins, the documents and the run records, and none of the RTL, the bench, the
constraints or the layout's settings. ``make views``, ``make bist-netlist`` and ``make ir-loads`` of the last commit ran
on the release build and passed: all seventeen read-backs of the views (the timer on the views gives setup +20.4 ps
and hold +14.2 ps, as the ECO stage's table), the MBIST check's clean run, fault run and three controls, and the
drop under the MBIST and shift loads with each rail's worst pin (the same figures as the release run's).
