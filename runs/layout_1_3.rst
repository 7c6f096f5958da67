Layout of release 1.3
=====================

Release 1.3 closes the same design at the 1.12 GHz speed grade (clk at 0.893 ns) and judges the one layout against
the product's constraints and the grade's. The RTL is release 1.2's. Synthesis and every layout stage read the
grade's period (specification, Speed grade), and the flow's setup margins fell by the 50 ps that the period lost,
so the flow aims at what release 1.2 aimed at, 50 ps of setup at 0.943 ns. The synthesized netlist changed with
the period (94,875 cells in release 1.2).

Worst paths of release 1.2 at the grade
---------------------------------------

Timed at 0.893 ns, release 1.2's layout misses by 3.3 ps at SS (the grade's views of release 1.2, and the metal
ECO's timing of its start). Every clk path and every pixel port moves by the same 50 ps between the two periods, so
the worst paths at the grade are those of release 1.2 at 0.943 ns. runs/launch_probe.tcl on release 1.2's final
database, with sign-off's SS parasitics, lists the 300 worst ends of each path group. 54 clk ends lie under +60 ps
at 0.943 ns, so under +10 ps at the grade:

.. list-table:: Worst func setup paths of release 1.2, by cause (ends under +10 ps at the grade)
   :header-rows: 1

   * - cause
     - ends
     - paths
     - worst at the grade
   * - late launch
     - 18
     - shrink coefficient registers to stage 3 entries of the pool, launched 47 to 48 ps after the capture
     - -3.3 ps
   * - data path
     - 36
     - engine operand and select registers to pool entries and engine registers (20), pool entries to the shrink
       unit's kept flags (4), the shrink unit's weight copies to pool entries (4), the pool's weight stage to the
       overlap-add (1), normalize's square_gain and square_value to its partial products (7)
     - +5.5 ps
   * - port budget
     - 0
     - s_axis_tready from u_clk_reset.stage2 is next, at +12.1 ps. hresetn to hreadyout (+68.1 ps) is on hclk and
       does not move with the grade
     - +12.1 ps
   * - macro and BIST multiplexer
     - 0
     - no path to or from a macro is among the 300 worst of clk, which end at +12.4 ps
     - over +12.4 ps
   * - hold repair
     - not counted
     - the probe does not count hold cells on the paths, and they were not read
     - not read

The launch clock of multiplier[0].coefficient[19] on release 1.2's final layout, at SS with sign-off's parasitics:
the clock gate of the 140 coefficient registers (u_shrink.u_operand_gate) hangs below four buffers of the main tree,
one of them with a fanout of one, and its gated subtree has three more levels of 31, 46 and 53 ps. The capture
register reaches its own gate after 123 ps, against 143 ps for the launch, and its subtree is faster:

::

    launch   clk 16.9  clkbuf_0 54.1  clkbuf_2_1 88.6  leaf_2 114.1  leaf_6 143.3  ICG 181.6  ... leaf_8 312.0  CLK 315.5
    capture  clk 14.6  clkbuf_0 47.0  clkbuf_2_2 72.2  leaf_4 93.7   leaf_9 115.9  ICG 144.0  ... leaf_10 266.1 CLK 267.4

Trials
------

Each trial ran from synthesis in a build folder of its own at four layout threads. The columns are those of the
release 1.2 record, all at the grade (0.893 ns): "tree" is the worst func setup at SS after the repair behind the
clock tree, "global route" after the global-route repair, "route" on the routed database before the ECO, and the
last column the ECO stage's final report. Release 1.2's figures are its own less 50 ps.

.. list-table:: Trials of release 1.3 (func setup at SS and hold at FF, ps at 0.893 ns)
   :header-rows: 1

   * - trial
     - change
     - tree
     - global route
     - route
     - after the ECO (setup / hold)
   * - 1.2
     - release layout, timed at 0.943 ns with a 50 ps margin
     - -28.1
     - -18.4
     - -11.2
     - -3.3 / +15.0
   * - G0
     - the grade's constraints and margins, release 1.2's flow otherwise
     - -30.0
     - -2.7
     - +3.5
     - not run (stopped for memory in the ECO)
   * - G1
     - G0 with the coefficient registers' clock gate one tree level higher
     - -10.8
     - +2.0
     - -3.0
     - +6.7 / +14.4
   * - G2
     - G0 with the gate two levels higher (CLOCK_EARLY_GATE_LEVELS = 2)
     - +10.5
     - +12.5
     - +20.1
     - +9.9 / +15.0

On the new netlist the clock advance of release 1.2 found no level that drives buffers only above the coefficient
registers (0 buffers taken out in every trial), so G0 shows the grade with the clock that the tree builder made.
Raising the gate by two levels connects it to the net of clkbuf_2 of the main tree and takes out the two buffers
that drove it alone. The tree's repair went from -30.0 to +10.5 ps, and the routed database came to the ECO with
+20.1 ps. The ECO's setup repair then stopped at its margin of 10 ps, where threshold recovery took back the rest.
G1's single level gained 19 ps at the tree but nothing that lasted past the route.

Three ECOs side by side (about 15 GB each, with a metal ECO of 17 GB beside them) ran the machine out of memory.
G0's ECO was stopped, and G1's was killed by the kernel and run again alone.

The fastest clock
-----------------

The period less the worst func setup slack at SS, from the stage tables of the release build
(runs/release_1_3_stages.rst, made by ``CONSTRAINTS=constraints/grade make stage-report``, each stage timed again
in a session of its own at the grade), and from sign-off:

.. list-table::
   :header-rows: 1

   * - stage
     - worst func setup at 0.893 ns
     - fastest period
     - fastest clock
   * - placement (ideal clocks)
     - -17.2 ps
     - 910.2 ps
     - 1.099 GHz
   * - clock tree
     - -0.1 ps
     - 893.1 ps
     - 1.120 GHz
   * - global route
     - -3.9 ps
     - 896.9 ps
     - 1.115 GHz
   * - route
     - +20.1 ps
     - 872.9 ps
     - 1.146 GHz
   * - ECO round 1
     - +6.9 ps
     - 886.1 ps
     - 1.129 GHz
   * - ECO round 2 and final
     - +9.9 ps
     - 883.1 ps
     - 1.132 GHz
   * - sign-off (dnr-grade)
     - +9.9 ps
     - 883.1 ps
     - 1.132 GHz

The routed figure is above the final one since the ECO's threshold recovery gives back setup over its margin of
10 ps. The stage tables time each stage again on their own estimates, so the tree and the global route read 10.6 and
16.4 ps below the figures that the flow's repairs reported there (+10.5 and +12.5 ps, in the trial table).

Release 1.3 is G2: its release build repeats G2's synthesized netlist, final DEF and final netlist by md5
(runs/release.rst). Sign-off read +9.9 ps at 0.893 ns and +59.9 ps at 0.943 ns, on
u_core.u_pool.engine[1].u_engine.u[5] to stage[2].entry[29].value[18], a data path of the pool; the coefficient
registers are no longer among the worst.

Stages against release 1.2
--------------------------

The stage tables of both release builds (runs/release_1_2_stages.rst at 0.943 ns, runs/release_1_3_stages.rst at
0.893 ns), with release 1.3's setup written at 0.943 ns as well (50 ps more, since every clk path and pixel port
moves by the period):

.. list-table:: Worst func setup at SS, worst hold at FF, hold buffers and routed wire (ps, um)
   :header-rows: 1

   * - stage
     - setup 1.2 (0.943 ns)
     - setup 1.3 (0.893 ns / 0.943 ns)
     - hold 1.2
     - hold 1.3
     - hold buffers 1.2
     - hold buffers 1.3
     - wire 1.2
     - wire 1.3
   * - place
     - -5.1
     - -17.2 / +32.8
     - -8.0
     - -8.4
     - 2
     - 2
     - not routed
     - not routed
   * - cts
     - +21.8
     - -0.1 / +49.9
     - +1.3
     - -1.1
     - 3,616
     - 4,490
     - not routed
     - not routed
   * - grt
     - +21.4
     - -3.9 / +46.1
     - +0.2
     - -4.6
     - 7,649
     - 8,217
     - 1,609,480
     - 1,614,296
   * - route
     - +38.8
     - +20.1 / +70.1
     - +0.5
     - -3.7
     - 7,649
     - 8,217
     - 1,378,375
     - 1,372,717
   * - ECO round 1
     - +46.2
     - +6.9 / +56.9
     - +14.6
     - +14.3
     - 7,771
     - 8,351
     - 1,379,142
     - 1,373,803
   * - final
     - +46.7
     - +9.9 / +59.9
     - +15.0
     - +15.0
     - 7,780 (2.94%)
     - 8,367 (3.09%)
     - 1,379,101
     - 1,373,748

The new layout is 28 ps ahead after the tree and 31 ps ahead on the routed database, nearly all from the clock gate
of the coefficient registers. It spends 587 more hold buffers (3.09% of cell area against 2.94%), 874 more behind the
tree. Which paths took them was not read; the earlier launch of the coefficient registers shortens their hold paths
into stage 3 and may account for part. The
ECO's setup repair stops at its margin of 10 ps at the grade, and threshold recovery takes the routed database's
surplus back to power.

What each change gained
-----------------------

.. list-table::
   :header-rows: 1

   * - change
     - gain (flow figures at 0.893 ns)
   * - grade's period in synthesis and layout, margins 50 ps lower (G0 against release 1.2 less 50 ps)
     - -1.9 ps after the tree, +15.7 ps at the global route, +14.7 ps on the routed database
   * - coefficient registers' clock gate one level higher (G1 against G0)
     - +19.2 ps after the tree, +4.7 ps at the global route, -6.5 ps on the routed database
   * - two levels higher (G2 against G0)
     - +40.5 ps after the tree, +15.2 ps at the global route, +16.6 ps on the routed database; +9.9 ps after the ECO
       against +6.7 ps for G1

Global route
------------

The global-route stage of G2 ends with 1 track over its reserved capacity on 1 gcell edge (M4, in the pool at
119.7, 44.5 um), as release 1.2's did. The ECO's incremental routes now write their congestion reports
(congestion_eco_1.rpt and congestion_eco_2.rpt): both list 20 gcell edges 1 track over the reserved capacity, all
with free tracks, 15 in the pool and shrink unit (x 77 to 250 um, y 34 to 56 um) and 5 at the mouth of the macro row
near (185, 101) um. The ECO's first round reports "20 gcell edges exceed the adjusted capacity by 20 tracks; all have
free tracks" after placing 134 hold cells and resizing 6 cells; detailed routing ends with no violation. A lower
reserve for the ECO's incremental route, or padding at those edges, was not tried, so the aim stays open.

Not done
--------

- No run tried to clear the global route's overflow.
- G0's ECO was stopped for memory, so G0 has no final figure.
- The hclk path from hresetn to hreadyout, which does not move with the grade, is kept by the flow's repairs at
  the grade's margins (0 ps at the tree, 10 ps after routing) and reads +14.0 ps in the flow's timer, against +68.1
  ps in release 1.2; sign-off reads it at +64.6 ps (runs/release.rst, views).
