Eight-engine layout and its sign-off
====================================

The frozen RTL (commit 823b4de) was taken from synthesis to GDS by ``make final`` with the fixed outline, the
global-route settings of grt14 and the post-route ECO stage. The layout was first made in a scratch checkout of
commit 87d4f90 and then again by ``make signoff`` from a clean clone of commit 4a9ee4b. The two final DEFs and
netlists are the same byte for byte (md5 16305b6b... and 765e5d2a...), and the synthesized netlist is the same as
that of every global-route run of grt14 (md5 3c60abcc...). Synthesis takes under a minute and the layout about 9
minutes on four threads (route 4 min 38 s, ECO and finish 3 min 54 s).

Global route and detailed route
-------------------------------

The global route repeats grt14: 10,284 tracks of overflow on the first routes, none in the router's final
congestion report, the tightest gcell at 91% of what detailed routing can fill. Detailed routing ended with no
violation, and sign-off's routing check read 1,209,083 um of wire and 1,271,635 vias with no marker.

Post-route ECO
--------------

.. list-table:: ECO rounds (the flow's own extraction, worst slack in ps before the round)
   :header-rows: 1

   * - round
     - setup, slow
     - hold, slow
     - hold, fast
     - buffers added
     - cells resized
   * - shift
     - 1,547.0
     - 9.1
     - 5.3
     - 2,331
     - 506
   * - capture
     - 1,552.2
     - 22.1
     - 4.7
     - 335
     - 93
   * - func
     - 11.4
     - 28.9
     - 14.1
     - 70
     - 41
   * - mbist
     - 20.8
     - 28.9
     - 14.1
     - 65
     - 14

The stage's table after the last round reads setup +20.4 ps (func and mbist, slow corner) and hold +14.2 ps (every
mode, fast corner), with no slew or capacitance miss. Sign-off read +25.1 ps and +14.0 ps, so hold agrees within
0.2 ps and the flow's setup is 4.7 ps the more pessimistic, for the reasons given in runs/eco.rst.

Sign-off of the layout
----------------------

Every layout and netlist check ran on the scratch layout (``--only`` without bench, coverage, mutants, gatesim
and rtl, which ran apart). Excerpts of its report::

    PASS  slack        96 of 96 items passed
    PASS  clocks       44 of 44 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 124 of the die's 620 windows; --seed draws others
    PASS  ir           2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    SIGNOFF PARTIAL dnr (not signed off): 21 passed; not applicable: lock, antenna

.. list-table:: Figures of sign-off on the eight-engine layout
   :header-rows: 1

   * - figure
     - value
   * - setup, func and mbist (SS, TT, FF)
     - +25.1, +191.9, +209.1 ps
   * - hold, every mode (SS, TT, FF)
     - +28.5, +19.9, +14.0 ps
   * - setup, shift and capture (SS)
     - +1,610.1 ps
   * - clock skew, port skew, clock slew
     - 33.1 ps, 14.5 ps, 41.5 ps
   * - static drop (func)
     - 1.48% (9.3 mV)
   * - power (func workload, SS)
     - 88.5 mW, of which 59.8 mW macros
   * - die
     - 307.152 x 192.780 um, 59,212.8 um2
   * - synthesized cells, registers
     - 94,161, 21,676
   * - DRC, router markers
     - 0, 0 (92,129 stock markers in 17 rules are not judged)

The rtl check passed on the same netlist in 19 minutes at a patience of 4 (the configuration now gives 12): 65,184 of
66,800 compare points were proved, and 1,616 (sums of the front end) rest on 20,000 random cycles, as its note
says. The project's own equivalence run of the final netlist against the RTL (``make equiv`` with
``PLACE_NETLIST`` set to the final netlist, now ``make equiv-final``) gave EQUIVALENT in 40 s with registers free. Gate simulation,
coverage and mutants passed on the same layout with the bench of that time (gate simulation after its pending row
was taken out).

The project's own checks on the layout: ``make check-vt`` (SLVT 23.39% of cells, hold buffers 6.71% of cell
area), ``make scan-shift`` (32 chains of 669 to 670 flops, 9 lockup latches, every chain shifts), ``make
check-clocks``, ``make bist-netlist``, ``make xcheck``, ``make ir-loads`` (MBIST load 1.93%, shift load 0.36%),
``make check-floorplan`` (placed utilization 58.6%) and ``make check-keepout`` all passed. Utilization on the
routed layout is 61.4% by the specification's measure and 61% by the flow's final report (35,195 um2).

Whole sign-off
--------------

``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` ran from a clean clone of commit 4a9ee4b: synthesis and the
layout to GDS, the whole sign-off in one run (58 minutes, the clocks, sdc, constrained and exceptions checks last),
then the project's own checks. The layout is the one above, byte for byte. The run's figures are in
runs/signoff.csv. Excerpt of its report::

    PASS  bench        17 of 17 items passed
            figures: bench_mpixels_per_s=96.4
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  slack        96 of 96 items passed
    PASS  goals        2 of 2 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks of the same run passed: equivalence of the final netlist was not yet among them at that
commit, and was run apart (above); scan shift, keep-out, clocks, threshold and hold-buffer shares, the drop under
the MBIST and shift loads, BIST with injected faults, the four-state reset check, the floorplan check and the bench
at 8, 12 and 16 engines.

Not checked
-----------

The DRC deck ran on the windows that sign-off draws, not on the whole die. Clock skew by the project's own check
reads 66.3 ps at the slow corner against 33.1 ps by sign-off. The project's check takes the spread of late
latency over all 20,568 sinks of clk and judges only the slew limits that the constraints set, which they set
for no clock path, so it passes without a bound on skew.
