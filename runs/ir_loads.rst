Drop under the MBIST and shift loads
====================================

``make ir-loads`` (``scripts/ir_loads``, ``scripts/ir_loads.tcl``) analyzes the static drop of VDD and VSS at the
slow corner (0.63 V) with the same grid and the same M9 feed points as sign-off (``flow/power_sources.toml``, 12
bumps a rail on the 50 um checkerboard, six points each). Each rail must stay within 2.4% of 0.63 V under each
load. The loads and their assumptions are given in the comments of ``scripts/ir_loads.tcl``. In short, the MBIST
load puts every macro at 5 mW and takes each net's activity from a 500 ns window of March C- in a netlist
simulation from a random start state (``tests/netlist/mbist_activity_tb.sv``), and the shift load toggles every
net in half of the 10 ns cycles with the macros at 0.47 mW.

The check was run on the placed database, on a trial clock tree, on the flow's clock-tree database
(``4_cts.odb``) and on the first final database (``6_final.odb`` with ``build/dnr/final/dnr.v``, extracted wires),
each with a netlist of the same database for the activity.

Placed database
---------------

The placed database of the synthesis with the clock gates' test enable connected (``build/dnr/place``, copied to
``build/checks``), with the placed netlist for the activity::

    load mbist: simulation ... (125387 nets set, 0 not in the layout); macros 5.00 mW each; parasitics placement estimate
    mbist VDD        72   120429     96.24   15.28%    2.4%
    shift VDD        72   120429     10.39    1.65%    2.4%

The MBIST figure means little here. Without a clock tree one net drives 20,986 clock pins with a slew of about
28 ns, and the flops' internal power read from the Liberty tables at that slew is 242 mW of the 337 mW total.

Trial clock tree
----------------

To see the check on a database with a tree, a copy of the same placed database was given a tree by
``clock_tree_synthesis`` (root BUFx12, buffers BUFx4 to BUFx12, LVT), a hold repair without margin and a
detailed placement. This tree is not the flow's, and the figures only show where the loads stand.

.. list-table::
   :header-rows: 1

   * - database
     - load
     - power in the analysis (mW)
     - VDD drop
     - VSS drop
   * - placed, no tree
     - MBIST
     - 337
     - 15.28%
     - 15.29%
   * - placed, no tree
     - shift
     - 54.5
     - 1.65%
     - 1.63%
   * - trial tree
     - MBIST
     - 108
     - 2.15%
     - 1.97%
   * - trial tree
     - shift
     - 18.8
     - 0.30%
     - 0.28%
   * - flow's clock tree
     - MBIST
     - 108
     - 1.97%
     - 1.83%
   * - flow's clock tree
     - shift
     - 18.8
     - 0.30%
     - 0.31%
   * - final
     - MBIST
     - 112
     - 1.97%
     - 1.99%
   * - final
     - shift
     - 19.9
     - 0.30%
     - 0.35%

On the flow's clock-tree database (placement estimate of the wires) the MBIST load passes by 0.43 points on VDD::

    mbist VDD        72   124601     12.43    1.97%    2.4%
    mbist VSS        72   124601     11.51    1.83%    2.4%

Its lowest VDD pin is the supply pin of LB0, the westmost macro, at 617.6 mV, and the next one is LB1's. The final
database reads the same on VDD (LB0 at 617.6 mV) and 1.99% on VSS, in 3 minutes 17 seconds. The 60 mW
of the macros is more than half of the load, so the margin rests on the 5 mW estimate. The whole target took 2
minutes 53 seconds, of which the simulation and the activity file took about 2 minutes 45 seconds.

Failed on a bad input
---------------------

With the feed points cut to one bump a rail (six points), the shift load on the placed database read 23.60% on
VDD and 16.83% on VSS, and the check exited non-zero.

Not checked
-----------

The activity comes from a simulation without cell
timing, so glitches are not counted. The window covers 530 clk cycles of one part of March C-, not the whole
run. Nets that the simulation does not name (the clock tree, repair buffers) take their activity from their
drivers. Decap cells and current density are not part of this check.
