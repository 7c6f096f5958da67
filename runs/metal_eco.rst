Metal-only ECO rehearsal (revision B)
=====================================

Revision B (doc/plan.rst, Metal-only ECO rehearsal) was made from a database of release 1.2 by connection edits
alone. The start was the ECO stage's last database of the release 1.2 build with spares
(``results/asap7/dnr/base_eco/5_route.odb``, the database that the flow's final report turns into
``6_final.odb``), copied before that build was started again; the final database of release 1.2 did not exist yet.
This record gives the edits, the spares used, each step with its verdict and time, and the timing before and after.
All steps ran on 4 threads.

Edits
-----

``make metal-eco`` compared revision B's synthesized netlist (``make revision-b``, 16 s) with the netlist of the
start and found four revision bits to move and three ends whose function changed:

.. list-table::
   :header-rows: 1

   * - end
     - change
     - cells
   * - ``u_regs.g_revision[0].u_rev``, ``u_regs.g_revision[1].u_rev``
     - ID bit 0 from u_high to u_low, bit 1 from u_low to u_high
     - revision cells
   * - ``u_tap.g_version[0].u_rev``, ``u_tap.g_version[1].u_rev``
     - IDCODE bit 28 from u_high to u_low, bit 29 from u_low to u_high
     - revision cells
   * - new register ``u_core.u_status.stat_out_ready`` (clk)
     - m_axis_tready loaded at each snapshot
     - spare_c015_sdfh_1 and its enable
   * - new register ``u_regs.out_ready_copy`` (hclk)
     - the clk register's bit taken behind the synchronized request, cleared by hresetn
     - spare_c005_sdfh_0, its enable and reset
   * - port hrdata[0]
     - the bank's read data OR the copy at byte offset 0x068
     - the decode of the offset and the OR, ahead of the port's output buffer (output638)

The cones of revision B held 10 cells (AND4, AO21, two AO32, three INV, NOR2, OR3, OR4) past the nets that the
layout already has. Remapped onto the spare types they took 24 gates (11 nand2, 6 nor2, 6 inv, 1 aoi21) and the
two flops, 26 spare cells in 6 clusters. The edit list holds 160 lines: 26 new nets, 56 disconnections and 78
connections. Each spare and the nearest cell of the logic it joins, or for a spare between spares the nearest spare
it connects to:

.. list-table::
   :header-rows: 1

   * - spare
     - place (um)
     - joins
     - distance (um)
   * - spare_c005_sdfh_0
     - 163.51, 1.35
     - clkbuf_leaf_7_hclk (hclk leaf)
     - 8.15
   * - spare_c015_sdfh_1
     - 148.34, 16.20
     - clkbuf_leaf_175_clk (clk leaf)
     - 7.18
   * - spare_c005_aoi21_0
     - 165.40, 1.08
     - _4712_ (the bank's read data, bit 0)
     - 11.88
   * - spare_c005_inv_1
     - 163.89, 1.08
     - output638 (hrdata[0] output buffer)
     - 13.12
   * - spare_c005_nand2_0, spare_c005_nand2_1
     - 164.11 and 164.43, 1.08
     - _3923_, _3926_
     - 15.50, 11.88
   * - spare_c005_nor2_0, spare_c005_nor2_1
     - 164.75 and 165.08, 1.08
     - u_regs._2414_, u_regs._2413_
     - 4.10, 4.32
   * - spare_c005_inv_0
     - 163.67, 1.08
     - spare_c005_nor2_1
     - 1.40
   * - spare_c015_nand2_0, spare_c015_nand2_1
     - 146.45 and 146.77, 15.93
     - u_core.u_status._0709_, u_core.u_status._0708_
     - 9.83, 9.18
   * - spare_c015_inv_0
     - 146.02, 15.93
     - spare_c015_nand2_0
     - 0.43
   * - spare_c015_inv_1
     - 146.23, 15.93
     - spare_c005_sdfh_0
     - 31.86
   * - spare_c016_nand2_0
     - 180.63, 15.93
     - rebuffer4995
     - 16.90
   * - spare_c016_nor2_0, spare_c016_nor2_1
     - 181.28 and 181.60, 15.93
     - _3922_, _3924_
     - 16.69, 17.28
   * - spare_c016_nand2_1
     - 180.95, 15.93
     - spare_c016_nor2_0
     - 0.32
   * - spare_c025_nand2_1
     - 131.44, 30.78
     - u_core.u_status._0708_
     - 39.37
   * - spare_c025_inv_1
     - 130.90, 30.78
     - spare_c025_nand2_1
     - 0.54
   * - spare_c026_nand2_0, spare_c026_nand2_1
     - 164.11 and 164.43, 30.78
     - rebuffer4996, rebuffer4375
     - 24.73, 24.25
   * - spare_c026_nor2_1
     - 165.08, 30.78
     - u_regs._2410_
     - 29.75
   * - spare_c026_inv_0
     - 163.67, 30.78
     - spare_c026_nand2_0
     - 0.43
   * - spare_c026_nor2_0
     - 164.75, 30.78
     - spare_c005_nand2_1
     - 30.02
   * - spare_c004_nand2_0, spare_c004_nand2_1
     - 131.11 and 131.44, 1.08
     - spare_c005_sdfh_0, spare_c015_nand2_0
     - 32.67, 29.86

A cluster holds two spares of each gate type, so the eleven nand2 gates came from six clusters 15 to 30 um apart,
and most new nets run between neighbouring clusters.

Routing
-------

The edits and the incremental route took 4 s; no cell was added, removed, moved, resized or swapped (262,230 cells
compared before and after, fill and taps included), and the detailed router ended with no violation. Besides the
26 new nets, 36 nets were routed again: the four loaded revision nets and the four open outputs they left, nine
spare tie nets, the two clock leaves, the old read data of hrdata[0] and 16 nets that the new gates read. Sign-off's
frozen check counted 65 nets rerouted. 336 spare tie nets, which carried their tie cell's name, were
renamed with the suffix ``_net``. The new nets and their routed length (673 um in all):

.. list-table::
   :header-rows: 1

   * - net
     - length (um)
   * - eco_spare_c016_nand2_0, eco_spare_c026_nand2_1
     - 64.71, 63.38
   * - eco_spare_c015_inv_1
     - 51.51
   * - eco_spare_c005_sdfh_0, eco_spare_c015_inv_0, eco_spare_c004_nand2_0, eco_spare_c005_inv_0
     - 33.97, 32.94, 32.88, 32.70
   * - eco_spare_c004_nand2_1, eco_spare_c005_nor2_0, eco_spare_c016_nor2_1, eco_spare_c026_nor2_1
     - 31.93, 31.54, 31.52, 31.05
   * - eco_spare_c016_nand2_1, eco_spare_c025_inv_1, eco_spare_c015_nand2_1, eco_spare_c005_nand2_0
     - 30.85, 30.83, 30.31, 30.23
   * - eco_spare_c026_nor2_0, eco_spare_c015_nand2_0, eco_spare_c005_nand2_1
     - 30.21, 29.86, 29.74
   * - eco_spare_c005_inv_1
     - 13.18
   * - eco_spare_c015_sdfh_1, eco_spare_c005_nor2_1, eco_spare_c005_aoi21_0
     - 4.00, 1.67, 1.51
   * - eco_spare_c026_inv_0, eco_spare_c025_nand2_1, eco_spare_c026_nand2_0, eco_spare_c016_nor2_0
     - 0.86, 0.81, 0.70, 0.38

Timing
------

The flow's own timing (``make metal-eco-timing``, each mode and corner in a session of its own on OpenROAD's
extraction of the DEF, 103 s) before the edits, as the build's ECO stage reported it on the start, and after them:

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS before / after (ps)
     - hold at FF before / after (ps)
   * - func, mbist
     - +12.0 / +12.0
     - +10.9 / +10.9
   * - shift, capture
     - +1492.9 / +1493.6
     - +10.9 / +10.9

No slew or capacitance limit was broken before or after. The new paths are short beside the block's worst ones, so
the worst setup and hold did not move.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - time
   * - ``make revision-b``: patch applied to a copy of rtl/, synthesis
     - done
     - 16 s
   * - edit list (flow/metal_eco_edits.py)
     - 160 edits, 26 spares, 4 revision cells
     - 64 s
   * - ``make metal-eco``: edits, incremental route, final report, GDS
     - no cell changed, no router violation
     - 94 s with the edit list
   * - ``make revision-b-sim`` on the ECO's final netlist
     - pass: IDCODE 0x2D0E1001, ID 0x444E5202, REHEARSAL follows m_axis_tready (0, 1, 0, and 1 after a bank reset)
     - 2 s
   * - ``make revision-b-sim`` on revision A's synthesized netlist
     - fails as it must, 5 errors (IDCODE, ID twice, REHEARSAL twice)
     - 1 s
   * - ``make revision-b-regression`` (the locked testbench, 12 runs)
     - 8 runs pass, 4 fail on the ID and IDCODE lines below alone
     - 110 s
   * - sign-off, frozen
     - pass, 7 of 7 items
     - 149 s
   * - sign-off, equiv
     - pass, 6 of 6 items
     - 298 s

Regression
----------

The locked testbench checks revision A's ID (0x444E5201) and IDCODE (0x1D0E1001), so on revision B these lines
fail, and no other line does. The REHEARSAL register is never read by it.

::

    smoke   [48000] ERROR (smoke) ID: register 0x000 reads 0x444e5202, expected 0x444e5201 under mask 0xffffffff
    resets  [2968000] ERROR (hresetn alone mid-traffic) read in the first cycle after hresetn returned 0x444e5202
    resets  [11232000] ERROR (trst_n alone mid-traffic) first tck edge after trst_n: IDCODE reads 0x2d0e1001
    resets  [99472000] ERROR (all resets mid-traffic) IDCODE after all resets: IDCODE reads 0x2d0e1001
    mbist   [812000] ERROR (tap) IDCODE after trst_n: IDCODE reads 0x2d0e1001
    mbist   [4152000] ERROR (tap) IDCODE instruction: IDCODE reads 0x2d0e1001
    mbist   [5212000] ERROR (tap) IDCODE after Test-Logic-Reset by tms: IDCODE reads 0x2d0e1001
    mbist   [6752000] ERROR (tap pause states) IDCODE reads 0x2d0e1001 when shifted with pauses
    ahb     [48000] ERROR (reset values) ID: register 0x000 reads 0x444e5202, expected 0x444e5201 under mask 0xffffffff
    ahb     [873000] ERROR (read and write) ID after a write: register 0x000 reads 0x444e5202, expected 0x444e5201 ...
    ahb     [1173000] ERROR (transfer sizes) byte read of ID returned 0x444e5202

Each failing run also ends with its ``BENCH FAIL`` line and the bench's ``$error``. The same lines, and no others,
fail on revision B's synthesized netlist.
