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
selection is only about 2,200 cells. Going from 12 to 8 engines saves about 7,000 cells (7%) and costs 37% of the
throughput, and the throughput goal of the specification's limits (151 Mpixel/s) is set for 12 engines. ENGINES
stays at 12.

The design's size is therefore about twice the plan's estimate. The floorplan follows the synthesized area at 54%
utilization, so the die grows with it (311 x 195 um of core in place of 280 x 175 um).
