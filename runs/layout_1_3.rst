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

The period less the worst func setup slack at SS, with the flow's figures for G2:

.. list-table::
   :header-rows: 1

   * - stage
     - worst func setup at 0.893 ns
     - fastest period
     - fastest clock
   * - tree
     - +10.5 ps
     - 882.5 ps
     - 1.133 GHz
   * - global route
     - +12.5 ps
     - 880.5 ps
     - 1.136 GHz
   * - route
     - +20.1 ps
     - 872.9 ps
     - 1.146 GHz
   * - final
     - +9.9 ps
     - 883.1 ps
     - 1.132 GHz

The routed figure is above the final one since the ECO's threshold recovery gives back setup over its margin.
