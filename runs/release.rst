Release 1.0
===========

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
-------------

The commits after 9655e67 change the hand-off views (``make views`` with ``make views-check``), the netlist MBIST
check (eleven faults in nine macros), the drop script's report of the worst pins, the documents and the run records, and none of the RTL, the bench, the
constraints or the layout's settings. ``make views``, ``make bist-netlist`` and ``make ir-loads`` of the last commit ran
on the release build and passed: all seventeen read-backs of the views (the timer on the views gives setup +20.4 ps
and hold +14.2 ps, as the ECO stage's table), the MBIST check's clean run, fault run and three controls, and the
drop under the MBIST and shift loads with each rail's worst pin (the same figures as the release run's).
