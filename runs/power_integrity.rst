Power integrity of the final layout
===================================

The static drop of the eight-engine layout (``6_final.odb`` of the ECO variant, with ``final/dnr.v``) was read at
three loads, for VDD and VSS, at the slow corner with 0.63 V. The full-rate functional load is that of sign-off's
ir check, taken from sign-off's report of every layout check on this layout. The MBIST and shift loads come from
``make ir-loads BUILD=build/int_dnr CHECKS=build/pi/checks THREADS=4`` on the same database and netlist
(``scripts/ir_loads``, ``scripts/ir_loads.tcl``), which took 2 minutes 37 seconds, 142 s of them in the netlist
simulation of March C- that gives the MBIST activity.

The limit is 3% of the supply at 1.25 times the load. The drop is static and scales with the load, so each rail is
held to 2.4% (15.1 mV) at the load itself.

Bumps
-----

The bumps stand on a 50 um checkerboard from (25, 25) um, six columns (x 25 to 275 um) by four rows (y 25 to 175
um), with VDD at (25, 25) um and the nets alternating along rows and columns. That gives 12 bumps a rail.
``scripts/bumps.py`` turns each bump into six feed points on the M9 straps of its own net under its 16 um pad (two
straps 8 um apart, three points 6 um apart), 72 points a rail, and writes them to ``flow/power_sources.toml``. Sign-off
and ``make ir-loads`` read the same file.

.. list-table:: Bump positions (um)
   :header-rows: 1

   * - row (y)
     - VDD (x)
     - VSS (x)
     - what lies below
   * - 25
     - 25, 125, 225
     - 75, 175, 275
     - logic band
   * - 75
     - 75, 175, 275
     - 25, 125, 225
     - logic band
   * - 125
     - 25, 125, 225
     - 75, 175, 275
     - macro row
   * - 175
     - 75, 175, 275
     - 25, 125, 225
     - macro row, and at x 275 the keep-out

The pad of the VDD bump at (275, 175) um reaches into the keep-out, and three of its feed points (x 278.08 um) lie
on an M9 strap inside it. M9 may cross the keep-out, so this is allowed.

Results
-------

.. list-table:: Static drop at the slow corner (0.63 V, limit 2.4% = 15.1 mV at the load)
   :header-rows: 1

   * - load
     - power in the analysis
     - rail
     - drop (mV)
     - drop (% of 0.63 V)
     - worst pin, location (um)
   * - functional, full rate
     - 88.5 mW, 59.8 mW of it macros (estimate)
     - VDD
     - 9.30
     - 1.48
     - supply pin of LB0 (``u_lb0.u_macro``), (9.44, 149.78)
   * -
     -
     - VSS
     - 8.01
     - 1.27
     - supply pin of LB2 (``u_lb2.u_macro``), (54.38, 149.78)
   * - MBIST, all twelve macros at once
     - 102 mW, 60 mW of it macros at 5 mW each (estimate)
     - VDD
     - 12.15
     - 1.93
     - supply pin of LB0 (``u_lb0.u_macro``), (9.4, 149.8)
   * -
     -
     - VSS
     - 11.15
     - 1.77
     - hold buffer ``hold40699`` (BUFx2), (242.6, 105.3)
   * - scan shift, half of the cycles
     - 18.8 mW, 5.7 mW of it macros at 0.47 mW each (estimate)
     - VDD
     - 1.99
     - 0.32
     - scan flop ``u_core.u_frontend.op_a[14]`` (SDFHx1), (301.7, 9.4)
   * -
     -
     - VSS
     - 2.28
     - 0.36
     - scan flop ``u_core.u_pool.engine[2].u_engine.v[15]`` (SDFHx4), (4.6, 13.5)

Every figure is an estimate, because every load rests on the macros, whose only Liberty view is typical. The
functional load takes the macros' Liberty power plus 2 mW each (sign-off's ``macro_mw``), which sign-off itself
notes as an estimate. The MBIST load puts 5 mW on each macro in place of its Liberty power, and the shift load
scales the same 5 mW to a 10 ns cycle. At 1.25 times the MBIST load, the highest, VDD would read about 2.41%,
within the 3%.

Sign-off reports the location of each rail's worst pin, and its voltage file holds every pin, so the functional
rows were read from its results without a run of our own. A macro's supply pin is reported at about the macro's centre.

Worst regions
-------------

Under the functional and MBIST loads VDD is lowest at LB0, the westmost macro, at the west end of the row (x 1.08
to 17.80 um, y 107.69 to 191.69 um). In the functional results the next pins below LB0's are those of a clock
buffer (``clkbuf_leaf_40_clk``) and fillers at about (5, 85) um, the west end of the logic band below LB0. The
functional VSS is highest at LB2, with LB1, PS0 and PS2 next, so the worst VSS of that load lies in the western part
of the macro row as well.

The MBIST load's worst VSS pin sits at the top of the logic band below the mouth of the channel between PS6 and PS7,
about 35 um from the nearest VSS bump at (225, 75) um.

Under the shift load the worst pins lie at the south corners of the logic band, VDD at the southeast corner about
71 um from the VDD bump at (275, 75) um and VSS at the southwest corner about 65 um from the VSS bump at (25, 75)
um. The macros draw little in shift, so the drop follows the distance from the bumps.

``scripts/ir_loads.tcl`` prints the worst pin of each rail with its instance, cell, layer and location::

    mbist VDD        72   269799     12.15    1.93%    2.4%
    mbist VSS        72   269799     11.15    1.77%    2.4%
    worst mbist VDD   u_lb0.u_macro/VDD (fakeram_256x128) on M1 at (9.4, 149.8) um, 0.6179 V
    worst mbist VSS   hold40699/VSS (BUFx2_ASAP7_75t_R) on M1 at (242.6, 105.3) um, 0.0111 V
    shift VDD        72   269799      1.99    0.32%    2.4%
    shift VSS        72   269799      2.28    0.36%    2.4%

Sign-off's items::

    drop/VDD  1.4767 % (at most 2.4), 9.3 mV at u_lb0.u_macro (9.44, 149.784)
    drop/VSS  1.2722 % (at most 2.4), 8.01 mV at u_lb2.u_macro (54.38, 149.784)

Failed on a bad input
---------------------

With the feed points cut to the first bump of each rail (six points, ``build/pi/bad/one_bump.toml``), the shift
load on the same database read 7.87% on VDD and 5.64% on VSS, and ``scripts/ir_loads.tcl`` exited 1.

Not checked
-----------

The two analyses are separate. Sign-off sets its own layer resistances, and the project's script takes the layer
values of ``setRC.tcl`` with M8 and M9 from the extraction rules, so the functional and the MBIST figures compare
only roughly. The MBIST activity covers 530 clk cycles of one part of March C- from a simulation without cell
delays, so glitches are left out. Dynamic drop, decap cells and current density were not analyzed. The macros'
power was not measured. It is given by their typical view and the estimates above.
