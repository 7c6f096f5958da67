Engine count
============

The engine count was to be set at the first synthesis, within 8 to 16, to come nearest 50,000 placed cells. The
transform pool was synthesized alone at three counts (slow corner, 943 ps, flat), and the whole design at 12
(runs/first_synthesis.rst).

.. list-table::
   :header-rows: 1

   * - ENGINES
     - slot (cycles)
     - throughput (Mpixel/s)
     - pool cells
     - pool registers
     - design cells
   * - 8
     - 11
     - 96.4
     - 58,087
     - 11,390
     - about 96,000 (pool difference applied to the design at 12)
   * - 12
     - 7
     - 151.3
     - 65,070
     - 11,826
     - 103,012
   * - 16
     - 6
     - 176.7
     - 74,659
     - 12,234
     - about 112,600 (likewise)

Throughput is the bench's workload figure at each count (``scripts/engines.sh`` builds the other counts). No count
comes near 50,000, because most of the pool does not scale with the engine count: the eight stage buffers and the
column window hold 10,240 registers of 20 bits with their input multiplexers, and each engine with its operand
selection is only about 2,200 cells. The count that comes nearest the plan's size is still the smallest, so ENGINES is
8, and the throughput goal of the specification's limits is 96.0 Mpixel/s (1060 / 11). The design was first built at
12 engines for a goal of 151 Mpixel/s that the limits no longer hold.

The whole design synthesized at 8 engines gives 94,173 cells, of which 21,676 are registers, and 30,466 um2 with
the macros in the synthesis report (``make synth`` at the commit that sets the default). By the cells' LEF outlines
the standard cells take 13,954.8 um2, the figure from which the outline is derived (doc/plan.rst, Die and core).
The design is about 1.9 times the plan's 50,000 cells.
