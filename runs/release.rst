Releases
========

Release 1.3.1
-------------

Release 1.3.1 is commit 1ae10d1. It mends four faults of release 1.3 (hreadyout in reset, interrupts of saturated
counters, the status snapshot through a core reset, and the untimed scan_en) and the post-route ECO's blind spot on
test_mode's fanout, and lays the design out again with release 1.3's outline, flow settings and margins
(runs/bank_faults.rst). The synthesized netlist is new (94,969 cells in synthesis, 94,957 counted by sign-off).

``make signoff`` and the grade's sign-off ran from a clean clone of commit eaad37d beside the locked files, with
``build`` linked to an empty folder. The commits after it up to 1ae10d1 change only documents, testbench notes and
the run record, so every input of the layout and of both sign-off runs is the same at 1ae10d1. The clone was then
brought to 1ae10d1 and the release run and the views ran on the same build. The grade's sign-off was started once
the first step had written the final files, beside that step's sign-off, and the release run once the first step
had passed, beside the grade's:

.. list-table:: Steps of release 1.3.1
   :header-rows: 1

   * - step
     - time
     - verdict
   * - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at eaad37d: synthesis, layout to GDS with the ECO stage,
       the whole sign-off, then the project's own checks
     - 104 min 12 s (48 min 36 s to the final files)
     - ``SIGNOFF PASS dnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``, then
       ``signoff passed``
   * - ``make signoff-grade THREADS=4 SIGNOFF_FLAGS=--record`` at eaad37d: ``signoff run signoff/dnr_grade.toml -j 4
       --record --out build/signoff/grade``, every group
     - 72 min 36 s
     - ``SIGNOFF PASS dnr-grade: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
   * - ``signoff run signoff/dnr.toml -j 6 --release --out build/signoff/release`` at 1ae10d1
     - 48 min 2 s
     - ``SIGNOFF PASS dnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` (lock and record
       passed)
   * - ``make views THREADS=4`` at 1ae10d1, ending with ``make views-check``
     - 4 min 18 s
     - every view written; ``views check failed: 23 of 24 read-backs passed`` (below)

``.ci/run`` from a clean clone of 1ae10d1 with an empty HOME passed in 829 s, beside the release run.

Synthesized netlist md5 96556ca6..., final DEF 10105746..., final netlist df3faac0.... The layout picture is
runs/layout_1_3_1.png.

Sign-off figures of the first step at 0.943 ns (runs/signoff.csv, dnr): func setup +60.0 ps at SS, hold +15.1 ps
at FF in every mode, power 88.3 mW at the workload, drop 1.46% on VDD, 96.4 Mpixel/s, 94,957 synthesized cells, cell
area 18,400 um2, 1,323,800 um of wire, router and deck clean, mutants 29 of 30 and 18 of 20, coverage 99.52% of
lines and 99.53% of branches. scan_en is timed in shift and capture at 21,516 ends (the scan-enable pins of 21,441
scan flops and the test enables of 75 clock gates): setup +4,124.4 ps at SS and hold +27.4 ps at FF, the same in
both modes. Project checks of the first step: equiv-final (no difference), scan-shift (32 chains, 927 shift
cycles), check-keepout, check-clocks (160 spare clocks set aside; worst clock-path slew 58.7 ps at SS and 44.4 ps
at FF against 60), check-vt (SLVT 11.91%, hold buffers 2.94%, 7,979 cells), ir-loads (MBIST 1.92%, shift 0.33% at
0.943 ns), ir-loads-grade (MBIST 2.03% with 5.28 mW a macro, shift 0.33% at 0.893 ns), bist-netlist, xcheck,
check-floorplan and engines.

Sign-off figures of the grade's run at 0.893 ns (runs/signoff.csv, dnr-grade): func setup +10.0 ps at SS, from
u_core.u_pool.engine[7].u_engine.u[15] to u_core.u_pool.stage[2].entry[51].value[8], hold +15.1 ps at FF in every
mode, 101.8 Mpixel/s from the workload run at 0.893 ns, power 91.7 mW at that workload (macros counted at the locked
2.0 mW each), drop 1.51% on VDD, router and deck clean, mutants 29 of 30 and 18 of 20 (the same draw as the first
step's).

The views read-back passed 23 of 24 items: the GDS, the abstract, the twelve timing models (eight of the product,
four of the grade), the netlist (124,705 cells linked, 12 memories), the parasitics, the chains, both comparisons
with the ECO stage (within 0.1 ps) and the grade's comparison with sign-off (clk 893 ps, worst setup +10.0 ps and
hold +15.2 ps against sign-off's +10.0 and +15.1). The shift and capture models now give every input a budget (259
ports in each, none left untimed), scan_en among them with setup and hold arcs to clk and hclk. The product's
comparison with sign-off failed as in release 1.3: its worst setup is +19.8 ps, on hresetn to hreadyout, where
sign-off's worst is +60.0 ps and sign-off reads that path at +69.3 ps. The cause is the one given for release 1.3
below, and neither the check nor the flow's margins changed.

``make check-spares`` on the final DEF: 1,360 spares and 320 tie cells in 80 clusters, 1.17% of the cell area,
worst distance 18.60 um (ao22), the 12 revision pairs 0.16 to 1.46 um apart.

Release 1.3
-----------

Release 1.3 is commit 9c9c92b. It closes the design of release 1.2 at the 1.12 GHz speed grade, with clk at
0.893 ns (doc/plan.rst, Speed grade), and signs the one layout off twice: against the product's constraints at
0.943 ns (signoff/dnr.toml, with the lock) and against the grade's at 0.893 ns (signoff/dnr_grade.toml, named
dnr-grade). The RTL is release 1.2's. Synthesis and every layout stage read the grade's period, and the clock gate of
the shrink unit's coefficient registers is raised by two tree levels (runs/layout_1_3.rst). The synthesized netlist
is new (97,312 cells). The outline and the locked limits are release 1.2's.

The steps ran on one build from a clean clone of commit 9c9c92b beside the locked files, with ``build`` linked to an
empty folder. The grade's sign-off was started once the first step had written the final files, beside that step's
sign-off and on four jobs, and the release run once the first step's sign-off had passed, beside the grade's:

.. list-table:: Steps of release 1.3
   :header-rows: 1

   * - step
     - time
     - verdict
   * - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``: synthesis, layout to GDS with the ECO stage, the whole
       sign-off, then the project's own checks
     - 93 min 19 s (36 min to the final files)
     - ``SIGNOFF PASS dnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``, then
       ``signoff passed``
   * - ``make signoff-grade THREADS=4 SIGNOFF_FLAGS=--record``: ``signoff run signoff/dnr_grade.toml -j 4 --record
       --out build/signoff/grade``, every group
     - 76 min 28 s
     - ``SIGNOFF PASS dnr-grade: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
   * - ``signoff run signoff/dnr.toml -j 6 --release --out build/signoff/release``
     - 60 min 49 s
     - ``SIGNOFF PASS dnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` (lock passed)
   * - ``make views THREADS=8``, ending with ``make views-check``
     - 4 min 54 s
     - every view written; ``views check failed: 23 of 24 read-backs passed`` (below)

The build's synthesized netlist, final DEF and final netlist equal by md5 those of trial G2 of runs/layout_1_3.rst
(e84cbb53..., 30c35a71... and 6cf397eb...), whose layout picture is runs/layout_1_3.png.

Sign-off figures of the first step at 0.943 ns (runs/signoff.csv, dnr): func setup +59.9 ps at SS, hold +15.0 ps at
FF in every mode, power 88.3 mW at the workload, drop 1.45% on VDD, 96.4 Mpixel/s, 97,312 synthesized cells, cell
area 18,728 um2, 1,372,335 um of wire, router and deck clean, mutants 28 of 30 and 19 of 20. Project checks of the
first step: equiv-final (no difference), scan-shift (32 chains, 926 shift cycles), check-keepout, check-clocks (160
spare clocks set aside; worst clock-path slew 57.9 ps at SS and 43.9 ps at FF against 60), check-vt (SLVT 11.82%,
hold buffers 3.09%, 8,367 cells), ir-loads (MBIST 1.92%, shift 0.34% at 0.943 ns), ir-loads-grade (MBIST 2.03%
with 5.28 mW a macro, shift 0.34% at 0.893 ns), bist-netlist, xcheck, check-floorplan and engines.

Sign-off figures of the grade's run at 0.893 ns (runs/signoff.csv, dnr-grade): func setup +9.9 ps at SS, from
u_core.u_pool.engine[1].u_engine.u[5] to u_core.u_pool.stage[2].entry[29].value[18] (the same path reads +59.9 ps in
the first step), hold +15.0 ps at FF in every mode, 101.8 Mpixel/s
from the workload run at 0.893 ns, power 91.7 mW at that workload (macros counted at the locked 2.0 mW each), drop
1.50% on VDD, router and deck clean, mutants 28 of 30 and 18 of 20. Its draw of the control set counted
sram_256x128.v:102 (LB2) as a survivor, which the first step's draw set aside by rule; both survivors of the control
set are read in tb/README.rst.

The views read-back passed 23 of 24 items: the GDS, the abstract, the twelve timing models (eight of the product,
four of the grade), the netlist (125,868 cells linked, 12 memories), the parasitics, the chains, both comparisons
with the ECO stage (within 0.1 ps) and the grade's comparison with sign-off (clk 893 ps, worst setup +9.8 ps and hold
+15.0 ps against sign-off's +9.9 and +15.0). The product's comparison with sign-off failed: its worst setup is +14.0
ps, on hresetn to hreadyout, a path through the block on hclk, where sign-off's worst is +59.9 ps and sign-off reads
that path at +64.6 ps. The layout tool's timer and sign-off's count the port budgets from different clock arrivals
of the reference register, as runs/eco_rework.rst found on release 1.1.1, and the bound of 6 ps assumed that the worst
paths of both lie inside the block. In release 1.2 the flow's timer read that path at +68.1 ps, but the flow now
repairs to the grade's margins, which an hclk path does not follow. The check was not changed after the release
commit.

``make check-spares`` on the final DEF: 1,360 spares and 320 tie cells in 80 clusters, 1.15% of the cell area,
worst distance 18.58 um (ao22), the 12 revision pairs 0.16 to 1.13 um apart.

Release 1.2
-----------

Release 1.2 is commit 3c74ba9. It adds 80 clusters of spare cells over the band and the revision cells of the ID
register's bits 7:0 and the IDCODE's bits 31:28 (doc/plan.rst, Spare cells and Revision cells), and lays the design
out again with the scan-branch hold split, the threshold recovery's hold floor, a higher price of the period in the
repairs, the clock advance of the shrink unit's coefficient registers and the chain-end swap (runs/layout_1_2.rst).
The RTL of the register bank and the TAP changed, so the synthesized netlist is new (94,875 cells). The outline,
constraints and locked limits are release 1.1.2's.

The three steps ran on one build from a clean clone of commit 3c74ba9 beside the locked files, with ``build`` linked
to an empty folder. To end within the session, the release run was started once the first step had written the final
files, beside that step's sign-off and on four jobs in place of eight, after a first start on eight jobs beside it
was stopped at 5 minutes when free memory fell to 2 GB; ``make views`` ran after the first step ended:

.. list-table:: Steps of release 1.2
   :header-rows: 1

   * - step
     - time
     - verdict
   * - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``: synthesis, layout to GDS with the ECO stage, the whole
       sign-off, then the project's own checks
     - 78 min 0 s
     - ``SIGNOFF PASS dnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``, then
       ``signoff passed``
   * - ``signoff run signoff/dnr.toml -j 4 --release --out build/signoff/release`` on the same build, started while
       the first step's sign-off was running
     - 64 min 33 s
     - ``SIGNOFF PASS dnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` (lock passed)
   * - ``make views THREADS=8`` on the same build, ending with ``make views-check``
     - 2 min 43 s
     - ``views check passed: 17 of 17 read-backs passed``

A first release build from a clean clone of commit 9766c83 gave ``SIGNOFF PASS dnr: 28 passed`` in its first step,
with the same figures, but two of the project's checks failed, so the step ended ``signoff failed: check-clocks
engines`` (84 min 27 s). check-clocks found the 160 spare flops' clock pins reached by no clock (their clocks are
tied low), and engines could not elaborate the revision cells' tie cells, which its file list did not name. The
clock check now sets aside a spare flop's clock only where a tie cell holds it low (commit e31b254), and the
simulator wrapper takes modules that a file list leaves out from rtl/ and the kit's tie cells (commit f089dbe); the
specification's utilization figures and the layout picture were added from that build (3c74ba9). The release run
was then made again from 3c74ba9. Its synthesized netlist, final DEF and final netlist equal the first build's by md5
(988fc62a..., f51cd6d6... and 919068f1...), so the layout picture, the stage tables and the rehearsal, made on the
first build, hold for the release.

Sign-off figures of the first step (runs/signoff.csv): func setup +47.4 ps at SS (u_core.u_pool.u_shrink
coefficient register to stage 3 of the pool), hold +15.0 ps at FF in every mode, power 87.8 mW at the workload,
drop 1.45% on VDD, 96.4 Mpixel/s. The rtl check proved 20,202 of 21,676 registers' next states and left 1,474 of
66,800 compare points to 20,000 random cycles; the drc check ran its deck on 124 of the 620 windows; mutants 28 of
30 and 19 of 20. Project checks of the first step: equiv-final (no difference), scan-shift (32 chains, 926 shift
cycles), check-keepout, check-clocks (160 spare clocks set aside; worst clock-path slew 58.7 ps at SS, 43.6 ps at FF
against 60), check-vt (SLVT 14.73%, hold buffers 2.94%), ir-loads (MBIST 1.92%, shift 0.36%), bist-netlist, xcheck,
check-floorplan and engines. ``make check-spares`` on the final DEF passed (runs/layout_1_2.rst).

The views read-back: GDS (the file sign-off judged), abstract (outline 307.152 x 192.780 um, 281 signal pins as in
the final DEF, 38 straps a supply on M9, the keep-out open on M1 to M7), the eight timing models (281 pins each),
the netlist (123,382 cells linked, 12 memories), the parasitics (every driven net annotated; 1,657 drivers without
parasitics drive nothing or are tie cells or unread inputs, 1,381 more than on release 1.1.2, close to the count of
the 1,360 spares, whose outputs are open), the constraints (func at SS setup +46.7 ps, worst hold +15.0 ps, against
sign-off's +47.4 and +15.0 ps) and the chain file (32 chains of 669 to 670 flops, 17 lockup latches, 403 flops
excluded, the 160 spare flops among them).

Release 1.1.2
-------------

Release 1.1.2 is commit 8720ae9. It is release 1.1.1 with the views check's two scripts mended (commit ff7e51b: a
port among the drivers without parasitics is read as a port, and the setup bound against sign-off is 6 ps), the
integration guide's note on that bound, and the layout picture drawn from 1.1.1's final DEF. The RTL (823b4de), the
synthesized netlist (md5 3c60abcc...), the constraints, the flow and the locked limits are those of release 1.1.1.

The three steps ran in sequence on one build from a clean clone of commit 8720ae9 beside the locked files, with
``build`` linked to an empty folder, and each passed:

.. list-table:: Steps of release 1.1.2
   :header-rows: 1

   * - step
     - time
     - verdict
   * - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``: synthesis, layout to GDS with the ECO stage, the whole
       sign-off, then the project's own checks
     - 76 min 41 s
     - ``SIGNOFF PASS dnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``, then
       ``signoff passed``
   * - ``signoff run signoff/dnr.toml -j 8 --release --out build/signoff/release`` on the same build, after the
       first step ended
     - 45 min 13 s
     - ``SIGNOFF PASS dnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` (lock passed)
   * - ``make views THREADS=8`` on the same build, ending with ``make views-check``
     - 3 min 2 s
     - ``views check passed: 17 of 17 read-backs passed``

The lock check passed in both sign-off runs (3 of 3 items). The release run had a folder of its own, so the first
step's report (build/signoff/dnr/report.json) stands. The final DEF and netlist equal release 1.1.1's by md5
(6784f46d... and 7f2fc03c...), and the first step wrote runs/signoff.csv with the same figures as 1.1.1's, so the
figures of release 1.1.1 below hold for 1.1.2. The project's own checks in the first step gave the same results as
in 1.1.1 (below), in 27 s (equiv-final), 6 s (scan-shift), 19 s (check-keepout), 95 s (check-clocks: clk worst
58.3 ps at SS and 39.9 ps at FF against 60), 1 s (check-vt: SLVT 13.75%), 150 s (ir-loads: MBIST 1.93%, shift
0.37%), 11 s (bist-netlist), 2 s (xcheck), 5 s (check-floorplan) and 6 s (engines).

The views read-back: GDS (the file sign-off judged), abstract (outline 307.152 x 192.780 um, 281 signal pins as in
the final DEF, 38 straps a supply on M9, the keep-out open on M1 to M7 and obstructed on M8 only over its five
straps), the eight timing models (281 pins each), the netlist (123,982 cells linked, 12 memories), the parasitics
(every driven net annotated; 276 drivers without parasitics drive nothing or are tie cells or unread inputs), the
constraints (func at SS setup +57.3 ps, worst hold +15.1 ps, against sign-off's +60.0 and +15.1 ps) and the chain
file (32 chains of 669 to 670 flops, 17 lockup latches, 243 flops excluded).

Release 1.1.1
-------------

Release 1.1.1 is commit 1d9829a. It keeps release 1.1's netlist, placement, clock tree and routing settings and
changes the post-route ECO stage (runs/eco_rework.rst): routed wires are extracted by OpenROAD with the platform's
via resistances, so the flow's parasitics equal sign-off's and its margins carry over, and the ECO's first round
moves cells with setup slack to spare from SLVT to LVT and from LVT to RVT (flow/vt_recover.tcl). The views
check's setup bound against sign-off is 1 ps, and make drc-full shows its log on a failure. The RTL (823b4de), the
synthesized netlist (md5 3c60abcc...), the outline, the clocks and the locked limits are unchanged.

The steps ran on one build from a clean clone of commit 1d9829a beside the locked files, with ``build`` linked to an
empty folder. A first clone of the commit before (2afb8b3) was stopped in its ECO stage (trial H of
runs/eco_rework.rst); its build was removed.

.. list-table:: Steps of release 1.1.1
   :header-rows: 1

   * - step
     - time
     - verdict
   * - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``: synthesis, layout to GDS with the ECO stage, the whole
       sign-off, then the project's own checks
     - 79 min 56 s
     - ``SIGNOFF PASS dnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``, then
       ``signoff passed``
   * - ``signoff run signoff/dnr.toml -j 6 --release --out build/signoff/release`` on the same build, started as
       the first step's own checks began
     - 50 min 38 s
     - ``SIGNOFF PASS dnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` (lock passed)
   * - ``make views THREADS=8`` on the same build, ending with ``make views-check``
     - 3 min 0 s
     - failed: every view was written, but the read-back of the parasitics and constraints stopped in each of the
       eight sessions (``get_property was given no object`` at flow/views_check.tcl line 118)
   * - ``make views THREADS=8`` on the same build at commit ff7e51b, which mends the read-back
     - 3 min 0 s
     - ``views check passed: 17 of 17 read-backs passed``

The release run had a folder of its own, so the first step's report (build/signoff/dnr/report.json) stands. The
final DEF, netlist and GDS are those of this build (DEF md5 6784f46d..., netlist 7f2fc03c...).

The views read-back lists the drivers without parasitics and takes each for a cell's output pin. OpenROAD's
extraction, new in this release, writes no net for the 18 inputs that read no logic (haddr[1:0], hsize, htrans[0],
hwdata[31:20]), so the list began with the port haddr[0], and the session stopped. Commit ff7e51b reads such a
driver as a port, and puts the setup bound of the read-back against sign-off back to 6 ps: the port budgets count
from the register nearest the mean clock arrival, which the flow's timer and sign-off's choose differently, so the
flow's worst func setup is the output s_axis_tready at +57.3 ps where sign-off's is +60.0 ps (runs/eco_rework.rst).
With both, ``make views`` on this build passed every read-back: the SDC read-back gave setup +57.3 ps and hold
+15.1 ps, as the ECO stage timed them, against sign-off's +60.0 and +15.1 ps. Release 1.1.1 therefore did not pass
``make views`` at its own commit, and commit ff7e51b changes files outside the run record after it, so
``make release-check`` fails at the head against 1d9829a. The three steps are to be run again at the head.

.. list-table:: Figures recorded by the first step (runs/signoff.csv) against release 1.1
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.1.1
   * - setup slack, func and mbist at SS
     - +58.3 ps
     - +60.0 ps (u_core.u_pool.engine[4].select[5] to engine[4].u_engine.u[15])
   * - hold slack, every mode at FF
     - +13.2 ps
     - +15.1 ps in every mode (u_core.u_cfg.pend_gain[50] to pend_gain[34])
   * - power at the workload, func at SS
     - 90.2 mW
     - 88.0 mW
   * - cell area
     - 18,135.2 um2
     - 18,136.0 um2
   * - routed wire
     - 1,377,120 um
     - 1,377,768 um
   * - throughput (RTL bench)
     - 96.4 Mpixel/s
     - 96.4 Mpixel/s

.. list-table:: Further figures of the first step's report
   :header-rows: 1

   * - figure
     - value
   * - power at the workload, func at SS (1.1 in brackets)
     - 88.0 mW (90.2): macros 59.8 (59.8), internal 49.6 (50.8), switching 11.0 (11.0), leakage 3.4 (4.4);
       combinational 14.6 (16.6), sequential 9.7 (10.0), clock 3.8 (3.8)
   * - clock arrival at the registers, clk / hclk / tck
     - SS 310.4 / 313.1 / 88.8 ps, TT 225.5 / 226.8 / 64.6 ps, FF 178.8 / 176.8 / 51.2 ps
   * - clock skew, port skew, clock slew at the registers (TT)
     - 45.0 ps, 20.3 ps, 44.6 ps
   * - static drop at the workload
     - 1.46% (9.2 mV)
   * - coverage, lines and branches
     - 99.52% and 99.53%
   * - mutants killed, whole design and control
     - 28 of 30 (93.3%) and 18 of 20 (90%)
   * - rtl check
     - 20,205 of 21,676 registers' next states proved, 0 differences in 64 random runs of 20,000 cycles
   * - DRC
     - 0 router violations; no marker outside the rules that stock blocks break too on the drawn windows

.. list-table:: The project's own checks in make signoff
   :header-rows: 1

   * - check
     - time (s)
     - result
   * - equiv-final
     - 27
     - the final netlist equal to the RTL
   * - scan-shift
     - 7
     - 32 chains shift in 926 cycles; the control with a wrong table is rejected (chains 5 and 12)
   * - check-keepout
     - 18
     - keep-out empty on M1 to M7
   * - check-clocks
     - 80
     - every mode at SS and FF within the 60 ps clock-path limit, on OpenROAD's extraction: clk worst 58.3 ps at SS
       and 39.9 ps at FF, skew 49.7 ps at SS over 20,576 sinks
   * - check-vt
     - 1
     - SLVT 13.75% of cells (17,035; limit 35%), hold buffers 3.76% of cell area (10,058 cells, 681.7 um2; limit
       10%)
   * - ir-loads
     - 128
     - MBIST load 1.93% (VSS), shift load 0.37% (VDD), limit 2.4%
   * - bist-netlist
     - 11
     - clean run passes, the faults are found and read back through the TAP, the controls are rejected
   * - xcheck
     - 2
     - the four-state reset check of the final netlist passes
   * - check-floorplan
     - 5
     - keep-out empty with its blockages, pins on their sides
   * - engines
     - 6
     - the bench at 8, 12 and 16 engines passes in every run

Release 1.1
-----------

Release 1.1 is commit 3fde90f. It lays out the frozen netlist again (synthesized netlist md5 3c60abcc..., the same
as release 1.0.1's): placement bounds that follow the data from west to east, hold repair that keeps the func setup
margin, a clock-path slew limit of 60 ps met by the tree, scan runs reordered by leaf clock net, and HB delay cells
for hold. The RTL, the outline, the clocks and the locked limits are unchanged, and the testbench is now compared
with its locked copy by the lock check. runs/layout_rework.rst records the trials and stages.

The steps ran on one build from a clean clone of commit 3fde90f beside the locked files, with ``build`` linked to an
empty folder.

.. list-table:: Steps of release 1.1
   :header-rows: 1

   * - step
     - time
     - verdict
   * - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``: synthesis, layout to GDS with the ECO stage, the whole
       sign-off, then the project's own checks
     - 55 min 9 s
     - ``SIGNOFF PASS dnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``, then
       ``signoff passed``
   * - ``signoff run signoff/dnr.toml -j 8 --release`` on the same build
     - 39 min 43 s
     - ``SIGNOFF PASS dnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - ``make views THREADS=8`` on the same build, ending with ``make views-check``
     - 1 min 41 s
     - ``views check failed: 16 of 17 read-backs passed``: the SDC read-back's worst hold (+15.0 ps, the flow's
       extraction) differs from sign-off's (+13.2 ps) by 1.8 ps, over the check's bound of 1 ps

The views were all written, and every other read-back passed: GDS, abstract (outline, 281 pins, supplies, the
keep-out open), the eight timing models, the netlist, the parasitics and the chain file (32 chains, 17 lockup latches,
243 flops excluded). The SDC read-back timed every mode and corner with the views, and its figures equal the ECO
stage's (func at SS setup +53.2 ps, worst hold +15.0 ps); only its comparison with sign-off failed. The bound of
1 ps was set on release 1.0's layout, where the two extractions differed by 0.2 ps in hold; on this layout sign-off
reads the worst hold 1.8 ps below the flow (+13.2 against +15.0 ps). The release therefore stands with its views check
open, and the bound is to be set again from both layouts in the next release.

The lock check passed in both sign-off runs (3 of 3 items: the locked limits, the testbench and the test inputs).
The release run wrote into the same folder as the first step (build/signoff/dnr), which it empties first, so the
first step's report.json is gone; its verdict and check list stand in its log, and its recorded figures in
runs/signoff.csv. The final DEF and netlist equal those of the clean build on which runs/layout_rework.rst was
measured (md5 7d19961c... and c3e85cbd...).

.. list-table:: Figures recorded by the first step (runs/signoff.csv) against release 1.0.1
   :header-rows: 1

   * - figure
     - release 1.0.1
     - release 1.1
   * - setup slack, func and mbist at SS
     - +25.1 ps
     - +58.3 ps
   * - hold slack, every mode at FF
     - +14.0 ps
     - +13.2 ps
   * - power at the workload, func at SS
     - 88.5 mW
     - 90.2 mW
   * - cell area
     - 18,250.5 um2
     - 18,135.2 um2
   * - routed wire
     - 1,209,080 um
     - 1,377,120 um
   * - throughput (RTL bench)
     - 96.4 Mpixel/s
     - 96.4 Mpixel/s

.. list-table:: Figures of the --release run's report (the same layout)
   :header-rows: 1

   * - figure
     - value
   * - clock arrival at the registers, clk / hclk / tck
     - SS 310.6 / 313.1 / 89.1 ps, TT 225.6 / 226.8 / 64.8 ps, FF 178.9 / 176.8 / 51.4 ps, the same in every mode
   * - clock skew, port skew, clock slew at the registers (TT)
     - 45.0 ps, 20.4 ps, 44.5 ps
   * - static drop at the workload
     - 1.48% (9.3 mV)
   * - power at the workload, func at SS (1.0.1 in brackets)
     - 90.2 mW (88.5): macros 59.8 (59.8), internal 50.8 (50.2), switching 11.0 (10.3), leakage 4.4 (3.9), of
       which the clock 3.8 (3.7)
   * - coverage, lines and branches
     - 99.52% and 99.53%
   * - mutants killed, whole design and control
     - 28 of 30 (93.3%) and 18 of 20 (90%)
   * - rtl check
     - 20,205 of 21,676 registers' next states proved, 1,471 of 66,800 compare points on 20,000 random cycles in 64
       runs with no difference
   * - DRC
     - no marker outside the rules that stock blocks break too on the drawn windows, 0 router violations

.. list-table:: The project's own checks in make signoff
   :header-rows: 1

   * - check
     - time (s)
     - result
   * - equiv-final
     - 26
     - the final netlist equal to the RTL (EQUIVALENT), registers free and scan_en held at 0
   * - scan-shift
     - 6
     - 32 chains, 21,433 of 21,433 scan flops, 243 flops excluded by the list, lengths 669 to 670, 17 lockup
       latches, every chain shifts in 926 cycles; the control with a wrong table fails on chains 5 and 12 only
   * - check-keepout
     - 18
     - keep-out empty on M1 to M7
   * - check-clocks
     - 18
     - every mode at SS and FF within the 60 ps clock-path limit: clk worst 58.4 ps at SS and 40.7 ps at FF, skew
       49.5 ps at SS over 20,576 sinks
   * - check-vt
     - 0
     - SLVT 26.95% of cells (limit 35%), hold buffers 3.75% of cell area (limit 10%)
   * - ir-loads
     - 121
     - MBIST load 1.94% (VSS), shift load 0.40% (VDD), limit 2.4%
   * - bist-netlist
     - 9
     - clean run passes, the faults are each found and read back through the TAP, and the three controls are
       rejected
   * - xcheck
     - 2
     - the four-state reset check of the final netlist passes, and its control (an open irq driver) is reported
   * - check-floorplan
     - 5
     - keep-out empty with its blockages, pins on their sides
   * - engines
     - 7
     - the bench at 8, 12 and 16 engines passes in every run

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
