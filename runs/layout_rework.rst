Layout rework of release 1.1
============================

Release 1.1 lays out the frozen netlist again (synthesized netlist md5 3c60abcc, the same as release 1.0.1's). The
outline, macro row, clocks, constraints and limits are unchanged but for the clock-path slew limit of 60 ps. The
baseline is release 1.0.1 (runs/setup_baseline.rst): +25.1 ps of func setup at SS by sign-off, the pool's engines
placed at the west edge a median 154 um from the stage registers they write, hold buffers on 184 of the 200 worst
paths (hold40912 alone on 67), hold buffers 6.71% of cell area, the input and front end at the east end of the band,
and 354 clock pins over 60 ps at SS.

The trials below were run in build folders of their own from the same netlist, each judged at placement and global
route, and routed only where those read well. Figures are the flow's own: global route from its final congestion
report (GRT-0096) and its timing report, the rest from the ECO stage's report (one mode and corner a session, as
sign-off times them; the flow reads setup about 5 ps below sign-off). Hold cells are counted by
scripts/layout_picture.py (instances named hold, as the repair names them).

.. list-table:: Trials of the rework (ps, tracks, um2)
   :header-rows: 1

   * - trial
     - change against the one before
     - overflow
     - setup at global route
     - setup, func SS
     - hold, FF
     - clock pins over 60 ps
     - hold cells
   * - 1.0.1
     - release layout
     - 0
     - +13.8
     - +20.4
     - +14.2
     - 354
     - 1,223.9 (6.71%)
   * - 1
     - placement bounds (fill 0.5, control bound a fifth of the band), ECO in one session of all modes
     - 85
     - +19.0
     - +19.8
     - +5.2
     - 499
     - not taken
   * - 2
     - setup margin of 50 ps for the repairs and the hold repair at placement and the tree, ECO margins 50 and 15 ps,
       hold cells only for ends under the margin
     - 124
     - +29.2
     - +47.8
     - +14.7
     - 407
     - 1,202.1 (6.54%)
   * - 4
     - HB delay cells for hold, tree aimed at 45 ps, clock drivers sized after the tree
     - 137
     - +30.2
     - +56.3
     - +11.0
     - 21
     - not taken
   * - 6, 8, 10
     - control bound an eighth, 8% and 8% at 60% fill (to global route)
     - 63, 46, 11
     - +38.1, +43.5, +44.3
     - not routed
     -
     -
     -
   * - 7
     - control bound in the southeast corner (to global route)
     - 145
     - +44.8
     - not routed
     -
     -
     -
   * - 12
     - trial 10 routed, drivers sized for 45 ps
     - 24
     - +10.5
     - +32.9
     - +14.0
     - 0
     - not taken
   * - 15
     - gates sized to ICGx3 before the tree, 60 um between tree cells, drivers sized for 56 ps
     - 21
     - +32.0
     - +51.2
     - +15.0
     - 0
     - 1,310.4 (7.0%)
   * - 16
     - scan runs reordered by leaf clock net after the tree
     - 15
     - -4.1
     - +27.2
     - +14.5
     - 0
     - 693.3 (3.9%)
   * - 17
     - tree skew bound 70 ps with 40 ps of useful skew
     - 27
     - +36.6
     - +57.7
     - +15.0
     - 0
     - 898.4 (4.9%)
   * - 18
     - tree skew bound 25 ps instead
     - 19
     - +32.6
     - +55.4
     - +9.9
     - 0
     - 683.9 (3.8%)
   * - 20, 21, 22
     - trial 17 with 10%, then 5% reserve on M4 and M6, then 22% on M2 (from its clock tree database)
     - 2, 1, 0
     - +40.3, +48.4, +45.9
     - +55.6 (trial 20)
     - +15.1 (trial 20)
     - 0
     - 821.3 (4.5%)
   * - final
     - all of the above from a clean build, ECO delay cell at ends left under the hold margin
     - 0
     - see Stages
     - +53.2
     - +15.0
     - 0
     - 680.3 (3.75%)

Trials 3, 5, 9, 11, 13, 14 and 19 are left out of the table. Trial 3 (a tree skew bound of 25 ps and 40 um between
tree cells) stopped for memory in the ECO, trial 5 showed that sizing clock drivers in the ECO moved the clock
arrivals and broke hold by 11.6 ps, trial 9 (a control bound 5% tall) stopped in global placement, trial 11 (the
placer's routability target at 0.6) left 40 tracks, trial 13 (the tree evened out again after sizing) was undone by
the tool for clk, trial 14 gave +36.9 ps, and trial 19 (placement blockages at 40% density under each channel mouth)
left 89 tracks.

What each change gained
-----------------------

Placement bounds. The units follow the data from west to east (doc/plan.rst, Placement bounds). The pixel input now
reaches its first registers over 21.1 um of wire on average (at most 25.8 um, through four to six cells), against
248.5 um in release 1.0.1 (scripts/port_wires.py on each final DEF). The bounds lengthened the global route's wire
from 1,440,307 to about 1,600,000 um, mostly horizontal, and the overflow that followed lay first in the pool's
centre above the control bound and then, with a flat control bound, under the channel mouths of the macro row
(trials 6 to 22). The last tracks were taken by a smaller reserve on M4 and M6 (5%, they hold no cell pins) and M2
(22%).

Hold repair that spares func setup. At placement and behind the tree the repairs time the flow's constraints, which
hold func and mbist together with scan enable free, so that scan paths get hold repair while func setup is timed;
both repairs aim at a setup margin of 50 ps (SETUP_SLACK_MARGIN) and the hold repair keeps it on the paths it
touches. The post-route ECO times all four modes at SS and FF in one session (set_mode and define_scene), so hold
repair for shift and capture sees func setup. That was chosen over a setup margin measured against func in each
mode's own session because the tool times the modes together, and hold repair then refuses a cell that takes any
mode under the margin. In release 1.0.1 the shift and capture rounds of the ECO added 2,666 hold cells on paths with
1.6 ns of slack at 10 ns. Setup at global route rose from +19.0 to +29.2 ps with the margin (trials 1 and 2).

Scan hops. Hold cells were mostly on scan hops between flops on different leaves of the tree: in trial 15, 9,869 of
19,177 hold cells drove scan inputs alone and 3,854 drove further hold cells. Reordering each run of directly
shifting flops by leaf clock net (flow/restitch.tcl) cut the hops between leaves from 13,778 to 6,088, the tree
stage's hold cells from 10,480 to 5,425, and the hold cells from 7.0% to 3.9% of cell area. The repair places the
cell of a scan hop on the scan input's own branch (a buffer driving the SI pin alone), so no functional net carries
it. The HB delay cells (RVT), freed for hold repair alone, give two to three times a buffer's delay for their area.

Clock tree. The slew limit needed the 75 gates sized to ICGx3 (an ICGx1 drove its subtree's root at 111 ps), at
most 60 um between tree cells and the drivers sized after the tree; a tree aimed at 45 ps at the registers (trials
4 and 12) grew its skew to 66 to 74 ps and lost setup. The launch registers of the worst paths (the shrink unit's
coefficient registers) sit late in the tree: in trial 16 the worst path's launch clock trailed its capture clock by
61 ps. A tighter skew bound (25 ps, trial 18) cut that but left +9.9 ps of hold; useful skew of up to 40 ps within a
70 ps bound (trial 17) gave +57.7 ps of setup and +15.0 ps of hold, and was kept. A shared deeper branch for the
shrink unit and the stage registers was not tried.

ECO. A hold end that the repair left under its margin (RSZ-0064, an overlap-add sum register fed straight by a full
adder, at +12.6 ps with 85 ps of setup) now gets a delay cell of its own where its setup allows, which brought hold
at FF to +15.0 ps.

Stages of the final layout
--------------------------

runs/layout_rework_stages.rst holds one table a stage (placement, clock tree, global route, route, the two ECO
rounds, final) with setup and hold WNS and TNS for each mode at SS and FF, hold buffers with their area and the stage
that added them, wire length, the global route's overflow and each unit's centre and boxes; runs/release_1_0_1_stages.rst
holds the same for release 1.0.1. Both were made by ``make stage-report`` (scripts/stage_timing.tcl and
scripts/stage_report.py) on the clean build of commit b3d06e3, whose layout the release run rebuilt (runs/release.rst).
The summary, worst of the modes:

.. list-table:: Stages of the release 1.1 layout (flow's timing, ps)
   :header-rows: 1

   * - stage
     - setup WNS SS
     - hold WNS FF
     - hold buffers
     - wire length (um)
   * - placement (ideal clocks)
     - -32.9
     - -3.2
     - 2
     - not routed
   * - clock tree
     - -2.2
     - -7.0
     - 5,606
     - not routed
   * - global route (0 tracks of overflow)
     - +18.8
     - -6.5
     - 9,939
     - 1,600,680 (global route)
   * - route
     - +26.1
     - -1.0
     - 9,939
     - 1,378,262
   * - ECO round 1
     - +53.2
     - +14.7
     - 10,031
     - 1,378,455
   * - ECO round 2 and final
     - +53.2
     - +15.0
     - 10,033
     - 1,378,448

Hold buffers by the stage and the constraints that added them:

.. list-table:: Hold buffers (count)
   :header-rows: 1

   * - stage, constraints
     - release 1.0.1
     - release 1.1
   * - placement, flow constraints (func and mbist, scan enable free)
     - 0
     - 2
   * - clock tree, flow constraints
     - 8,858
     - 5,603
   * - global route, flow constraints
     - 4,046
     - 4,334
   * - ECO, shift alone
     - 2,331
     -
   * - ECO, capture alone
     - 335
     -
   * - ECO, func alone
     - 70
     -
   * - ECO, mbist alone
     - 65
     -
   * - ECO, all four modes in one session (two rounds)
     -
     - 94
   * - total, area and share of cell area
     - 15,705, 1,223.9 um2, 6.71%
     - 10,033, 680.2 um2, 3.75%

Of the 10,034 hold cells that scripts/layout_picture.py counts on the final netlist, 4,437 drive scan inputs alone,
2,058 functional D pins alone, 1,659 further hold cells, 1,372 other functional pins, 262 further hold cells and
functional pins, and 156 a scan input together with functional pins; 85 drive no cell input. Those 156 are hold
cells on a flop's output net that also feeds logic, and whether their functional loads needed the delay was not
checked.

runs/hold_mixed_probe.tcl, run by the layout tool on release 1.1.1's final database and SPEF (build of 1d9829a; the
ECO of 1.1.1 left the same 156 cells), reads in each mode at FF the worst hold slack through each functional load
of those cells and the cell's own delay on that path. The 156 cells drive 159 functional loads, all constrained, and
every mode gave the same figures: the worst slack through them is +23.5 ps. Less the cell's delay, 3 loads (3 cells)
would miss hold (-4.1, -2.5 and -0.3 ps), 80 more would fall under the ECO's 15 ps margin, and the functional loads
of 73 cells keep 15 ps or more without the delay: those 73 could have stood on the scan branch alone. Taking out the
cell's delay leaves out the change in wire and load that moving it would bring, so these are estimates. The layout
was not changed for this.

Units
-----

.. list-table:: Unit centres and central boxes (um; the box leaves out the outer 5% of cell centres each way)
   :header-rows: 1

   * - unit
     - 1.0.1 centre
     - 1.1 centre
     - 1.1 central box
   * - input and front end
     - 253.8, 37.4
     - 8.0, 52.5
     - 2.1, 6.1 to 18.8, 87.6
   * - line buffers and their control
     - 68.8, 85.0
     - 46.1, 98.7
     - 6.6, 93.0 to 84.9, 105.2
   * - transform pool
     - 116.2, 45.7
     - 150.9, 46.3
     - 25.0, 9.6 to 275.5, 81.1
   * - overlap-add
     - 187.0, 74.9
     - 181.5, 94.2
     - 99.1, 84.1 to 260.8, 104.6
   * - normalize and output FIFO
     - 285.7, 77.1
     - 295.5, 52.9
     - 286.1, 7.7 to 304.5, 101.4
   * - register bank (with the configuration copy)
     - 276.3, 22.2
     - 136.0, 10.4
     - 13.7, 1.8 to 281.3, 30.4
   * - TAP and MBIST
     - 265.6, 80.5
     - 141.0, 6.3
     - 108.8, 2.6 to 218.5, 9.0

The register bank's central box spans the band because the picture's unit includes the configuration copy
(u_core.u_cfg), which has no bound and sits by the units it configures.

.. list-table:: s_axis wire from the pin to the first registers (scripts/port_wires.py, um)
   :header-rows: 1

   * - layout
     - mean
     - longest
     - cells on the way
   * - release 1.0.1
     - 248.5
     - 264.1 (s_axis_tvalid)
     - 4
   * - release 1.1
     - 21.1
     - 25.8 (s_axis_tdata[9])
     - 4 to 6

Setup paths after the rework
----------------------------

``make setup-paths`` on the final layout (func at SS, the flow's extraction; compare with the flow-extraction column
of runs/setup_baseline.rst) reads a worst slack of +53.4 ps, no endpoint under +50 ps (433 in release 1.0.1) and
5,762 under +100 ps (6,174). The pool's engine to stage paths remain the bulk (4,475 of the 5,762), now between +50 and
+100 ps.

.. list-table:: Func setup slack histogram of the final layout at SS (flow's extraction, endpoints)
   :header-rows: 1

   * - slack (ps)
     - 50 to 60
     - 60 to 70
     - 70 to 80
     - 80 to 90
     - 90 to 100
     - 100 to 150
     - 150 to 200
     - 200 and over
   * - endpoints
     - 16
     - 430
     - 1,525
     - 2,124
     - 1,667
     - 3,077
     - 1,140
     - 35,536

.. list-table:: Main cause of the 200 worst paths, by the test of runs/setup_baseline.rst
   :header-rows: 1

   * - cause
     - release 1.0.1 (sign-off's extraction)
     - release 1.1 (flow's extraction)
     - mean gain if removed (ps), release 1.1
   * - hold buffers on the path
     - 85
     - 15
     - 49.8
   * - wire length and distance
     - 53
     - 85
     - 70.5
   * - logic depth
     - 59
     - 80
     - 68.5
   * - clock lag
     - 3
     - 20
     - 41.6

None of the 200 is logic-limited by that test. Hold buffers now lead on 15 paths, where the hold repair used setup
slack down to its margin of 52 ps; the paths now end near the margin of the repairs, so wire length and logic depth
lead, as a layout that meets its aim evenly would show.

Clock slew
----------

``make check-clocks`` on the final database read every clock-tree pin in each mode at SS and FF and passed: the
worst pin of clk is at 58.4 ps at SS and 40.7 ps at FF, hclk 40.7 and 26.5 ps, tck 31.2 and 18.9 ps, against the
limit of 60 ps; clk's skew over all its 20,576 sinks reads 49.5 ps at SS and 31.5 ps at FF. With a copy of the
constraints whose limit is 55 ps, below the tree's worst, the check of func at SS failed on 215 pins (exit 1), and
on the release 1.0.1 tree it fails with the committed limit (354 pins at SS).

Worst paths of the final layout
-------------------------------

From sign-off's timing reports of the release run (runs/release.rst), func at SS for setup and each mode at FF for
hold. Latencies are the launch and capture clock arrivals at the registers, data is the launch clock pin to the D
pin, and the credit is clock reconvergence pessimism.

.. list-table:: Three worst func setup paths at SS (ps)
   :header-rows: 1

   * - slack
     - launch, capture
     - launch / capture latency
     - data
     - cells
     - hold cells
     - credit
   * - +58.3
     - u_core.u_ola.window_add to u_core.u_ola.window_column[2].window_row[1].sums_q[22]
     - 335.3 / 289.8
     - 794.0
     - 28
     - one, 40.5
     - 11.4
   * - +63.5
     - u_core.u_pool.u_shrink.multiplier[3].coefficient[18] to u_core.u_pool.stage[3].entry[52].value[11]
     - 346.6 / 290.8
     - 786.6
     - 28
     - none
     - 6.3
   * - +64.5
     - u_core.u_normalize.square_gain[2] to u_core.u_normalize.partial_high[28]
     - 325.8 / 280.0
     - 821.2
     - 24
     - none
     - 31.5

The worst path's hold cell is the delay cell that the ECO gave the end left under the hold margin (its setup slack
was 85 ps before). The launch registers of all three (the overlap-add's window_add, the shrink unit's coefficient
registers, normalize's square_gain) are clocked 45 to 56 ps after the capture registers, on registers of wide
fanout that the tree reaches late.

.. list-table:: Worst hold path of each mode at FF (ps)
   :header-rows: 1

   * - mode
     - slack
     - launch, capture
     - launch / capture latency
     - data
     - hold cells
   * - func, mbist
     - +13.6
     - u_core.u_ola.window_column[1].window_row[1].sums_q[22] to u_core.u_ola.window_column[0].window_row[1].sums_q[22]
     - 167.8 / 202.3
     - 54.2
     - none
   * - shift, capture
     - +13.2
     - u_regs.stat_ack (hclk) to u_core.u_status.u_ack_sync.stage1 (clk)
     - 164.0 / 188.5
     - 51.6
     - none

Both hold paths read +15.0 ps or more on the flow's own extraction, the ECO's margin; the shift and capture path is
a crossing into a synchronizer that the test modes time as synchronous, since clk and hclk come from one tester
clock there.
