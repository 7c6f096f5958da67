First synthesis of the RTL and the die
======================================

The first synthesis of the full RTL (slow corner, flow constraints, medium effort, registers kept by name) was
run on the RTL of the working tree while the units were still being committed. The figures below are from the
run on commit 5ac0d1e, whose RTL was exported to ``build/dnr/src`` so that later edits did not reach it.
Synthesis took 40 s on 8 threads and gave 103,012 cells, 22,042 of them registers, and 31,569.4 um2 with the
macros. Its own estimate of the layout missed the clock by 77 ps; ``units.txt`` beside the netlist has the
counts below.

Cells per unit
--------------

.. list-table:: Cells per unit (synthesis of commit 5ac0d1e)
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - u_core/u_pool
     - 64,685
     - 11,826
   * - u_core/u_ola
     - 9,358
     - 2,128
   * - u_core/u_normalize
     - 4,870
     - 599
   * - u_core/u_cfg
     - 3,281
     - 1,116
   * - u_regs
     - 2,814
     - 888
   * - u_core/u_outfifo
     - 2,203
     - 1,338
   * - u_core/u_frontend
     - 1,952
     - 387
   * - u_core/u_linebuf
     - 1,291
     - 617
   * - (top)
     - 1,111
     - 0
   * - u_core/u_input
     - 907
     - 351
   * - u_tap
     - 757
     - 239
   * - u_lb2
     - 692
     - 175
   * - u_lb0
     - 692
     - 175
   * - u_lb3
     - 691
     - 175
   * - u_lb1
     - 691
     - 175
   * - u_ps6
     - 690
     - 175
   * - u_ps4
     - 690
     - 175
   * - u_ps7
     - 689
     - 175
   * - u_ps3
     - 689
     - 175
   * - u_ps2
     - 689
     - 175
   * - u_ps1
     - 689
     - 175
   * - u_ps5
     - 688
     - 175
   * - u_ps0
     - 687
     - 175
   * - u_core/u_status
     - 601
     - 165
   * - u_core/u_slot_pipe
     - 433
     - 243
   * - u_core
     - 299
     - 0
   * - u_mbist
     - 158
     - 36
   * - u_core/u_slot
     - 9
     - 5
   * - u_hclk_reset
     - 3
     - 2
   * - u_clk_reset
     - 3
     - 2
   * - total
     - 103,012
     - 22,042

The pool (engines, stage buffers, operand selection) holds 64,685 cells, against the plan's 30,000 for engines
and stage buffers, and the design as a whole about twice the planned 50,000. The counts include buffers and tie
cells.

Die and core
------------

The floorplan hook sizes the core from the synthesized netlist at the floorplan stage: cells, taps (one per
25 um of row and two end caps, estimated) and macros over the core less the 30 x 30 um keep-out, at 54% and
1.6:1. The row of twelve macros and its six 6 um pin channels is 236.6 um long, and the core must leave room
for it, 14 um and the keep-out, which it does here.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - cell area
     - 15,058.1 um2
   * - macro area
     - 16,853.8 um2 (twelve macros of 16.72 x 84.0 um)
   * - tap area, estimated
     - 303.4 um2
   * - core
     - 311.310 x 194.670 um (721 rows of 0.27 um)
   * - die (core and four rows of margin on each side)
     - 313.470 x 196.830 um
   * - utilization of the core less the keep-out
     - 54.0% at the floorplan, 57.9% after placement

The macro row ends at 237.7 um, about 46 um short of the keep-out at 283.5 um, where the plan had 10 um. The east end of the
band above the logic therefore holds standard cells, which the placement used for the normalize stage.
