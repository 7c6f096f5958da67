First placements of the RTL
===========================

The RTL was placed six times while its units were being committed, each time from synthesis to detailed
placement (about two and a half minutes on 8 threads). The runs decided four things about the flow and gave the
RTL a list of long paths.

rst_n through the reset bypass
------------------------------

The first placement failed func by 766 ps. Besides long paths in the RTL (below), rst_n reached the synchronous
resets of the core through the reset synchronizer's bypass multiplexer although test_mode was held low::

    Startpoint: rst_n (input port)
    Endpoint: u_core.u_input.tready$_DFF_P_
         2   40.35  278.95 v _3947_/Y (OA222x2_ASAP7_75t_SL)
                    -256.86   slack (VIOLATED)

Synthesis builds a multiplexer on an asynchronous input in its glitch-free form, with the consensus term
(rst_n or stage2). With test_mode low the output equals stage2, but the timer keeps the arc from rst_n through
that term. Keeping the multiplexer's net (``set_dont_touch``) and the synchronizer's hierarchy did not change
the form, so the rst_n bound of func and mbist now ends at the synchronizer's two flops, and the comment above it
gives the reason. The path returns in shift and capture, where it is real and timed against 10 ns.

Setup repair at placement
-------------------------

The stock flow repairs only design rules at placement, so the placed timing read 261 ps short with 8,032
failing endpoints, most of them long wires and weak drivers left by global placement. A setup repair after
the design repair (``flow/place_repair.tcl``, 25 s) took the same netlist to -69.2 ps and 3,372 endpoints.

Constraints of the flow
-----------------------

With the func constraints alone, the flow held the macros' select at 0 and never saw the BIST paths, so a
placement that met func (+5.9 ps) failed mbist by 141.9 ps on the checkerboard pattern of ``u_ps6``::

    Startpoint: u_ps6.odd_q$_DFF_P_
    Endpoint: u_ps6.u_macro (wd_in[3])
         9   91.96  202.50 v u_ps6._0697_/Y (AND2x2_ASAP7_75t_R)
         9  141.26  343.76 ^ rebuffer5498/Y (INVx1_ASAP7_75t_R)
                    ... 16 buffers ...
                    -141.91   slack (VIOLATED)

Synthesis and placement now read ``constraints/flow.sdc``, the func constraints with the select left free, so
that both modes are repaired. The next placement had the same slack in func and mbist.

Synthesis effort
----------------

High effort was compared with medium on one RTL (commit 5ac0d1e): 102,175 against 103,534 cells and 31,469
against 31,623 um2, but an estimated miss of 89 ps against 59 ps, in three times the run time. Medium stays.
An earlier comparison across two RTL versions had shown 12% fewer cells and was wrong.

Placement of commit 5ac0d1e
---------------------------

The RTL of commit 5ac0d1e was exported to ``build/dnr/src`` and taken through the whole flow: synthesis
(103,012 cells), floorplan (core 311.310 x 194.670 um, die 313.470 x 196.830 um, 54.0%), scan swap (21,799
flops), stitching (32 chains of 681 to 682 flops, 6 lockup latches), placement with repair (57.9%, final
overflow 0.0990). From netlist to placed DEF took 73 s on 8 threads.

.. list-table:: Worst setup slack per clock at placement, slow corner, ideal clocks (ps)
   :header-rows: 1

   * - mode
     - clk
     - hclk
     - tck
   * - func
     - +34.9
     - +192.0
     - +1,771.4
   * - mbist
     - +34.9
     - +192.0
     - +1,771.4
   * - shift
     - +1,530.9
     - +1,892.4
     - +1,771.4
   * - capture
     - +1,530.9
     - +1,892.4
     - +1,771.4

The placed target (no worse than -47 ps in func and mbist) is met with 35 ps to spare. The worst clk paths are
engine result to stage buffer in the pool, a chain of eight full adders and the write select::

    Startpoint: u_core.u_pool.engine[11].u_engine.v[11]$_DFF_P_
    Endpoint: u_core.u_pool.stage[4].entry[59].value[8]$_DFF_P_
         1   57.36  128.02 v u_core.u_pool._060235_/SN (FAx1_ASAP7_75t_SL)
                    ... 7 more full adders ...
         7   42.59  775.42 ^ rebuffer29467/Y (INVx2_ASAP7_75t_SL)
         1   62.98  838.40 ^ u_core.u_pool._089715_/Y (AO32x1_ASAP7_75t_L)
                     34.94   slack (MET)

followed by ``u_core.u_normalize.square_value`` and ``u_core.u_frontend.root_done``. The only hold miss before
the tree is the removal check of hresetn at ``u_hclk_reset.stage1`` (-19.4 ps), which the clock tree's hold
repair covers.

The picture (``make picture``) shows the logic band filled from about 20 um east of the west edge to the
east edge, and the pocket east of the macro row filled up to the keep-out with the normalize and output stages.
The west end of the band under LB0 stays nearly empty.

A trial of the clock tree on the same placement read the constraints again after the tree (port delays then
count from a register at the mean arrival: 554 input and output delays with a reference pin) and repaired setup
and hold with 2,152 hold buffers. With propagated clocks at the slow corner, clk kept +5.2 ps and hclk +46.4 ps,
and hold read +7.6 ps. The fast corner was not timed.

Checks of the ci steps on this run
----------------------------------

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - sign-off lock, design, bench
     - bench failed: run test=resets hit its watchdog (RTL of the working tree)
     - 182 s
   * - synthesis and placement
     - passed
     - 131 s
   * - placed-design check, four modes
     - passed after the supply fix of the lockup latches (32 chain heads set aside in func and mbist)
     - 5 s
   * - equivalence, placed netlist against the RTL
     - equivalent
     - 45 s
   * - sign-off early on the placed DEF
     - SIGNOFF PARTIAL: lock, placement (taps), exceptions, constrained, sdc passed
     - 390 s
   * - floorplan check
     - passed
     - 6 s

Whole ci run
------------

``.ci/run`` was then run with an empty HOME on the RTL of the working tree (commit 5ac0d1e with later edits of
other units) and passed in 10 min 39 s:

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - sign-off lock, design, bench
     - SIGNOFF PARTIAL, 16 of 16 bench items
     - 93 s
   * - synthesis and placement
     - passed
     - 95 s
   * - placed-design check, four modes
     - passed
     - 5 s
   * - equivalence
     - equivalent
     - 36 s
   * - sign-off early
     - SIGNOFF PARTIAL, all five checks passed
     - 403 s
   * - floorplan check
     - passed
     - 6 s

Open
----

The chains are stitched, but no shift through them has been simulated, and they invert at every flop (SDFH has
only QN). The clock tree, routing and the fast corner have not been run in the flow.

The core grid's M6 straps also cross the macro row (867 strap pieces above the logic band in the placed DEF),
where the floorplan plans M5 straps alone below the M7 mesh. The grid has not been through DRC or a drop
analysis yet. The bump points in ``flow/power_sources.toml`` were taken from the placement of commit 5ac0d1e
(die 313.470 x 196.830 um) and must be generated again (``make bumps``) from the final layout, since the die
follows the synthesized area.
