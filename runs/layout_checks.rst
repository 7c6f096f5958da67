Layout checks
=============

The project's own checks of the layout were first run on the flow's clock-tree database (``4_cts.odb``), then on a
global-route database and on the first final database (``6_final.odb`` and ``build/dnr/final/dnr.v``, flow run of
05:21). Databases are copied to ``build/checks`` before a check reads them. The drop check has a record of its own
(``ir_loads.rst``). Times are wall-clock for the whole make target on 4 threads.

.. list-table::
   :header-rows: 1

   * - target
     - clock-tree database
     - final database
     - time on the final database
   * - ``make scan-shift``
     - pass: 32 chains of 682 to 683 flops, 5 lockup latches
     - pass: 32 chains of 682 to 683 flops, 6 lockup latches, 21,854 of 21,854 scan flops on a chain, control table
       rejected
     - 7 s
   * - ``make check-clocks``
     - pass (placement estimate)
     - pass (extracted): every register clock pin on a tree, no clock-path slew limit in any mode's constraints
     - 28 s
   * - ``make check-vt``
     - pass: 25.20% SLVT of 121,243 cells, hold buffers 2.04% of 18,364 um2
     - pass: 29.30% SLVT of 128,010 cells, hold buffers (8,405) 3.44% of 18,922 um2
     - 1 s
   * - ``make ir-loads``
     - pass: MBIST 1.97%, shift 0.30% (VDD)
     - pass: MBIST 1.97% (VDD) and 1.99% (VSS), shift 0.30% and 0.35%
     - 3 min 17 s

The chain definition handed over with the layout is ``dnr.chains`` of the final run (``build/checks/scan/final``).

Final clock tree
----------------

Extracted, func (the other modes read the same)::

    mode    corner clock   sinks   ins min   ins max      skew  slew max     limit  worst slew pin
    func    slow  clk     20986     229.6     318.6      51.3     120.6      none  clkbuf_leaf_1_u_core_u_pool__010471_/A
    func    slow  hclk      890      89.4     113.8       6.3      55.8      none  u_regs.snap_gain\[15\]$_DFFE_PP_/CLK
    func    slow  tck       239      89.6     108.6       2.3      60.7      none  clkbuf_0_tck/A
    func    fast  clk     20986     132.0     189.4      36.1      94.1      none  clkbuf_leaf_1_u_core_u_pool__010471_/A

Clock-tree database
-------------------

Insertion delay and skew in func, with placement estimates of the wires::

    mode    corner clock   sinks   ins min   ins max      skew  slew max     limit  worst slew pin
    func    slow  clk     20985     253.6     328.9      30.0     102.8      none  clkbuf_leaf_0_u_core_u_frontend__0332_/A
    func    slow  hclk      890      90.6     112.8       4.0      41.6      none  u_regs.snap_b\[79\]$_DFFE_PP_/CLK
    func    slow  tck       239      97.5     116.1       1.3      72.0      none  clkbuf_0_tck/A
    func    fast  clk     20985     139.1     196.4      35.3      85.9      none  clkbuf_leaf_0_u_core_u_frontend__0332_/A

Skew here is the spread of late latency over all sinks of a clock, which is larger than the skew between
registers joined by a path. The worst clock slew of clk, 102.8 ps, is at the input of a leaf buffer behind the
front end's operand clock gate.

Scan chains
-----------

The first run of ``make scan-shift`` was on the placed netlist of a synthesis made before the clock gates of
the input, the record pipeline, the front end and the line buffer took scan_en. Their 17 ICGs had SE tied low,
so the gated flops held X through the shift and 26 chains failed. The netlists since then shift clean. Setup
repair can put an inverter on a chain (CKINVDCx20 on chain 24 of the placed netlist), which the trace counts
in the chain's polarity.

A copy of the global-route netlist with the SE pin of one flop tied low (the 301st flop of chain 3, in the
overlap-add window) failed on chain 3 alone, with 147 of 257 compared bits wrong, since the trace still follows
its SI pin but the flop takes its functional input.

Global route
------------

A later flow run reached global routing (``5_1_grt.odb``, a placement of its own with 6 lockup latches). The
wires are then estimated from the global routes. Every check passed, with the hold buffers grown to 10,844::

    func    slow  clk     20986     254.7     360.0      65.0     120.3      none  clkbuf_4_3__f_clk/A
    func    fast  clk     20986     149.6     217.5      45.1      96.0      none  clkbuf_4_3__f_clk/A
    SLVT cells                  35404              27.59%    35.0%
    hold buffers                10844      850.1    4.49%    10.0%
    mbist VDD        72   131703     12.41    1.97%    2.4%
    shift VDD        72   131703      1.93    0.31%    2.4%

Weaknesses
----------

- The shift bench runs without cell timing, so hold on the shift paths and through the lockup latches is left
  to the timing sign-off. Flop and latch outputs have a 100 ps delay in the bench, so its clock trees have no
  race, which is not shown to hold on silicon by this bench.
- test_mode has no effect that the shift can see, so the bench does not show that SCAN_MODE set it.
- A lockup latch is checked against the clock port of the flop before it, not against its gated branch.
- Hold buffers are known only by the hold repair's instance names (hold followed by a number). A buffer that
  another step adds for hold, or a rename, is not counted.
- The clock check judges slew only against a clock-path limit in the constraints, and none is set. Skew and
  insertion delay have no limit in the specification and are reported only.
- The final database is that of one flow run. The checks have to be run again on the database that is signed
  off.
