Stages of the release 1.1.1 layout
==================================

Made by make stage-report from the stage databases of the build of commit 1d9829a (release 1.1.1).
Slacks are in ps, from one session for each mode and corner (scripts/stage_timing.tcl). The placement is
timed with ideal clocks, every later stage with propagated clocks. The placement and the clock tree take
the placement estimate of the wires, the global route its own estimate, and the routed stages (route, each
ECO round, final) extraction with the platform's rcx rules. A TNS is the sum of the negative slacks of every
endpoint in the mode at that corner. A hold buffer is an instance named hold and a number, and it counts to
the stage whose database first holds its name. Cell area counts the standard cells without tap, fill and
decap cells, each by its LEF size. The routed wire length sums the wires of every net but the supplies in
the database, and the global route's is its GRT-0018 line. A unit takes the cells under its instance
prefixes. Its centre is the mean of its cells' centres weighted by area, its box bounds all of its cells,
and its central box leaves out the outer 5% of cell centres on each side in x and in y.

.. list-table:: Stages of the layout (ps; the worst of the modes, named unless all four are equal)
   :header-rows: 1

   * - stage
     - setup WNS SS
     - setup TNS SS
     - hold WNS FF
     - hold TNS FF
     - hold buffers
     - share of cell area
     - wire length (um)
   * - place
     - -32.9 (func, mbist)
     - -80.9 (func, mbist)
     - -3.2
     - -5.6 (mbist, shift, capture)
     - 2
     - 0.00%
     - not routed
   * - cts
     - -2.2 (func, mbist)
     - -3.4 (func, mbist)
     - -7.0 (func, mbist, capture)
     - -41.3 (func, mbist, capture)
     - 5,606
     - 1.99%
     - not routed
   * - grt
     - +18.8 (func, mbist)
     - 0.0
     - -6.5 (func, mbist, capture)
     - -31.3 (func, mbist, capture)
     - 9,939
     - 3.72%
     - 1,600,680
   * - route
     - +34.3 (func, mbist)
     - 0.0
     - -1.3 (func, mbist, capture)
     - -3.2 (func, mbist, capture)
     - 9,939
     - 3.72%
     - 1,378,262
   * - eco_1
     - +54.4 (func, mbist)
     - 0.0
     - +14.6
     - 0.0
     - 10,049
     - 3.76%
     - 1,379,097
   * - eco_2
     - +57.3 (func, mbist)
     - 0.0
     - +15.1
     - 0.0
     - 10,058
     - 3.76%
     - 1,379,110
   * - final
     - +57.3 (func, mbist)
     - 0.0
     - +15.1
     - 0.0
     - 10,058
     - 3.76%
     - 1,379,110

place
~~~~~

Timed with ideal clocks and the placement estimate.

.. list-table:: Timing after place (ps)
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
   * - func
     - SS
     - -32.9
     - -80.9
     - -2.0
     - -2.0
   * - func
     - FF
     - +192.9
     - 0.0
     - -3.2
     - -3.2
   * - mbist
     - SS
     - -32.9
     - -80.9
     - -2.0
     - -2.0
   * - mbist
     - FF
     - +192.9
     - 0.0
     - -3.2
     - -5.6
   * - shift
     - SS
     - +1435.0
     - 0.0
     - -2.0
     - -2.0
   * - shift
     - FF
     - +1653.1
     - 0.0
     - -3.2
     - -5.6
   * - capture
     - SS
     - +1435.0
     - 0.0
     - -2.0
     - -2.0
   * - capture
     - FF
     - +1653.1
     - 0.0
     - -3.2
     - -5.6

.. list-table:: Cells and wires after place
   :header-rows: 1
   :widths: 2 5

   * - quantity
     - value
   * - standard cells
     - 107,856, 16,671.6 um2
   * - hold buffers
     - 2, 0.1 um2, 0.00% of cell area
   * - hold buffers added, removed
     - 2 added, 0 removed
   * - hold buffers by the stage that added them
     - place 2
   * - wire length
     - not routed
   * - half-perimeter of the nets' pins
     - 1,162,583 um over 115,526 nets

.. list-table:: Units after place (um)
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - centre x, y
     - box
     - central box
   * - input and front end
     - 3,464
     - 637.4
     - 8.0, 52.5
     - 1.2, 1.1 to 41.0, 91.8
     - 2.1, 5.8 to 18.8, 87.6
   * - line buffers and their control
     - 4,056
     - 745.0
     - 46.2, 98.7
     - 1.2, 92.1 to 90.9, 105.6
     - 6.6, 93.0 to 84.9, 105.2
   * - transform pool
     - 53,249
     - 8,811.6
     - 151.2, 46.1
     - 11.9, 1.1 to 303.3, 107.5
     - 24.8, 9.3 to 276.1, 81.1
   * - overlap-add
     - 14,712
     - 2,447.1
     - 181.4, 94.2
     - 91.0, 83.2 to 270.7, 105.6
     - 99.1, 84.1 to 260.9, 104.6
   * - normalize and output FIFO
     - 6,941
     - 1,313.6
     - 295.5, 53.0
     - 285.1, 1.1 to 306.0, 105.6
     - 286.1, 7.7 to 304.5, 101.4
   * - register bank
     - 6,477
     - 1,181.7
     - 136.1, 10.4
     - 10.9, 1.1 to 285.0, 48.1
     - 13.7, 1.8 to 281.3, 30.4
   * - TAP and MBIST
     - 917
     - 161.8
     - 141.0, 6.3
     - 105.5, 1.1 to 220.5, 9.2
     - 108.8, 2.6 to 218.7, 9.0
   * - outside the units
     - 18,040
     - 
     - 
     - 
     - 

cts
~~~

Timed with propagated clocks and the placement estimate.

.. list-table:: Timing after cts (ps)
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
   * - func
     - SS
     - -2.2
     - -3.4
     - +13.8
     - 0.0
   * - func
     - FF
     - +178.6
     - 0.0
     - -7.0
     - -41.3
   * - mbist
     - SS
     - -2.2
     - -3.4
     - +13.8
     - 0.0
   * - mbist
     - FF
     - +178.6
     - 0.0
     - -7.0
     - -41.3
   * - shift
     - SS
     - +1478.7
     - 0.0
     - +13.8
     - 0.0
   * - shift
     - FF
     - +1699.3
     - 0.0
     - +5.5
     - 0.0
   * - capture
     - SS
     - +1478.7
     - 0.0
     - +13.8
     - 0.0
   * - capture
     - FF
     - +1699.3
     - 0.0
     - -7.0
     - -41.3

.. list-table:: Cells and wires after cts
   :header-rows: 1
   :widths: 2 5

   * - quantity
     - value
   * - standard cells
     - 117,936, 17,586.5 um2
   * - hold buffers
     - 5,606, 349.5 um2, 1.99% of cell area
   * - hold buffers added, removed
     - 5,604 added, 0 removed
   * - hold buffers by the stage that added them
     - place 2, cts 5,604
   * - wire length
     - not routed
   * - half-perimeter of the nets' pins
     - 1,260,058 um over 125,442 nets

.. list-table:: Units after cts (um)
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - centre x, y
     - box
     - central box
   * - input and front end
     - 3,457
     - 637.4
     - 8.0, 52.5
     - 1.2, 1.1 to 41.0, 91.8
     - 2.1, 6.1 to 18.8, 87.6
   * - line buffers and their control
     - 4,053
     - 742.9
     - 46.1, 98.7
     - 1.2, 92.1 to 90.9, 105.6
     - 6.6, 93.0 to 84.9, 105.2
   * - transform pool
     - 50,240
     - 8,514.9
     - 151.1, 46.2
     - 11.9, 1.1 to 303.3, 107.5
     - 25.0, 9.6 to 275.8, 81.1
   * - overlap-add
     - 14,675
     - 2,438.9
     - 181.4, 94.2
     - 91.0, 83.2 to 270.7, 105.6
     - 99.1, 84.1 to 260.8, 104.6
   * - normalize and output FIFO
     - 6,895
     - 1,309.0
     - 295.5, 53.0
     - 285.1, 1.1 to 306.0, 105.6
     - 286.1, 7.7 to 304.5, 101.4
   * - register bank
     - 6,475
     - 1,181.3
     - 136.0, 10.4
     - 10.9, 1.1 to 285.0, 48.1
     - 13.7, 1.8 to 281.3, 30.4
   * - TAP and MBIST
     - 922
     - 162.7
     - 141.0, 6.3
     - 105.5, 1.1 to 220.5, 9.2
     - 108.8, 2.6 to 218.5, 9.0
   * - outside the units
     - 31,219
     - 
     - 
     - 
     - 

grt
~~~

Timed with propagated clocks and the global route estimate.

.. list-table:: Timing after grt (ps)
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
   * - func
     - SS
     - +18.8
     - 0.0
     - +11.1
     - 0.0
   * - func
     - FF
     - +182.3
     - 0.0
     - -6.5
     - -31.3
   * - mbist
     - SS
     - +18.8
     - 0.0
     - +11.1
     - 0.0
   * - mbist
     - FF
     - +182.3
     - 0.0
     - -6.5
     - -31.3
   * - shift
     - SS
     - +1382.7
     - 0.0
     - +11.1
     - 0.0
   * - shift
     - FF
     - +1664.8
     - 0.0
     - +1.0
     - 0.0
   * - capture
     - SS
     - +1382.7
     - 0.0
     - +11.1
     - 0.0
   * - capture
     - FF
     - +1664.8
     - 0.0
     - -6.5
     - -31.3

.. list-table:: Cells and wires after grt
   :header-rows: 1
   :widths: 2 5

   * - quantity
     - value
   * - standard cells
     - 123,754, 18,124.2 um2
   * - hold buffers
     - 9,939, 674.4 um2, 3.72% of cell area
   * - hold buffers added, removed
     - 4,334 added, 1 removed
   * - hold buffers by the stage that added them
     - place 2, cts 5,603, grt 4,334
   * - wire length
     - 1,600,680 um (global route)
   * - half-perimeter of the nets' pins
     - 1,275,787 um over 131,053 nets
   * - global route overflow (final congestion report)
     - 0 in total, at most 0 horizontal and 0 vertical

.. list-table:: Units after grt (um)
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - centre x, y
     - box
     - central box
   * - input and front end
     - 3,455
     - 637.3
     - 8.0, 52.5
     - 1.2, 1.1 to 41.0, 91.8
     - 2.1, 6.1 to 18.8, 87.6
   * - line buffers and their control
     - 4,053
     - 743.3
     - 46.1, 98.7
     - 1.2, 92.1 to 90.9, 105.6
     - 6.6, 93.0 to 84.9, 105.2
   * - transform pool
     - 48,442
     - 8,318.4
     - 150.9, 46.3
     - 11.9, 1.1 to 303.3, 107.5
     - 25.0, 9.6 to 275.5, 81.1
   * - overlap-add
     - 14,651
     - 2,438.2
     - 181.5, 94.2
     - 91.0, 83.2 to 270.7, 105.6
     - 99.1, 84.1 to 260.8, 104.6
   * - normalize and output FIFO
     - 6,854
     - 1,305.2
     - 295.5, 52.9
     - 285.1, 1.1 to 306.0, 105.6
     - 286.1, 7.7 to 304.5, 101.4
   * - register bank
     - 6,475
     - 1,181.3
     - 136.0, 10.4
     - 10.9, 1.1 to 285.0, 48.1
     - 13.7, 1.8 to 281.3, 30.4
   * - TAP and MBIST
     - 922
     - 162.7
     - 141.0, 6.3
     - 105.5, 1.1 to 220.5, 9.2
     - 108.8, 2.6 to 218.5, 9.0
   * - outside the units
     - 38,902
     - 
     - 
     - 
     - 

route
~~~~~

Timed with propagated clocks and the extraction with the platform's rcx rules.

.. list-table:: Timing after route (ps)
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
   * - func
     - SS
     - +34.3
     - 0.0
     - +12.6
     - 0.0
   * - func
     - FF
     - +184.6
     - 0.0
     - -1.3
     - -3.2
   * - mbist
     - SS
     - +34.3
     - 0.0
     - +12.6
     - 0.0
   * - mbist
     - FF
     - +184.6
     - 0.0
     - -1.3
     - -3.2
   * - shift
     - SS
     - +1436.2
     - 0.0
     - +12.6
     - 0.0
   * - shift
     - FF
     - +1675.7
     - 0.0
     - +4.4
     - 0.0
   * - capture
     - SS
     - +1436.2
     - 0.0
     - +12.6
     - 0.0
   * - capture
     - FF
     - +1675.7
     - 0.0
     - -1.3
     - -3.2

.. list-table:: Cells and wires after route
   :header-rows: 1
   :widths: 2 5

   * - quantity
     - value
   * - standard cells
     - 123,754, 18,124.2 um2
   * - hold buffers
     - 9,939, 674.4 um2, 3.72% of cell area
   * - hold buffers added, removed
     - 0 added, 0 removed
   * - hold buffers by the stage that added them
     - place 2, cts 5,603, grt 4,334
   * - wire length
     - 1,378,262 um (routed)
   * - half-perimeter of the nets' pins
     - 1,275,787 um over 131,053 nets

.. list-table:: Units after route (um)
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - centre x, y
     - box
     - central box
   * - input and front end
     - 3,455
     - 637.3
     - 8.0, 52.5
     - 1.2, 1.1 to 41.0, 91.8
     - 2.1, 6.1 to 18.8, 87.6
   * - line buffers and their control
     - 4,053
     - 743.3
     - 46.1, 98.7
     - 1.2, 92.1 to 90.9, 105.6
     - 6.6, 93.0 to 84.9, 105.2
   * - transform pool
     - 48,442
     - 8,318.4
     - 150.9, 46.3
     - 11.9, 1.1 to 303.3, 107.5
     - 25.0, 9.6 to 275.5, 81.1
   * - overlap-add
     - 14,651
     - 2,438.2
     - 181.5, 94.2
     - 91.0, 83.2 to 270.7, 105.6
     - 99.1, 84.1 to 260.8, 104.6
   * - normalize and output FIFO
     - 6,854
     - 1,305.2
     - 295.5, 52.9
     - 285.1, 1.1 to 306.0, 105.6
     - 286.1, 7.7 to 304.5, 101.4
   * - register bank
     - 6,475
     - 1,181.3
     - 136.0, 10.4
     - 10.9, 1.1 to 285.0, 48.1
     - 13.7, 1.8 to 281.3, 30.4
   * - TAP and MBIST
     - 922
     - 162.7
     - 141.0, 6.3
     - 105.5, 1.1 to 220.5, 9.2
     - 108.8, 2.6 to 218.5, 9.0
   * - outside the units
     - 38,902
     - 
     - 
     - 
     - 

eco_1
~~~~~

Timed with propagated clocks and the extraction with the platform's rcx rules.

.. list-table:: Timing after eco_1 (ps)
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
   * - func
     - SS
     - +54.4
     - 0.0
     - +32.0
     - 0.0
   * - func
     - FF
     - +167.0
     - 0.0
     - +14.6
     - 0.0
   * - mbist
     - SS
     - +54.4
     - 0.0
     - +32.0
     - 0.0
   * - mbist
     - FF
     - +167.0
     - 0.0
     - +14.6
     - 0.0
   * - shift
     - SS
     - +1352.2
     - 0.0
     - +32.0
     - 0.0
   * - shift
     - FF
     - +1656.2
     - 0.0
     - +14.6
     - 0.0
   * - capture
     - SS
     - +1352.2
     - 0.0
     - +32.0
     - 0.0
   * - capture
     - FF
     - +1656.2
     - 0.0
     - +14.6
     - 0.0

.. list-table:: Cells and wires after eco_1
   :header-rows: 1
   :widths: 2 5

   * - quantity
     - value
   * - standard cells
     - 123,866, 18,131.2 um2
   * - hold buffers
     - 10,049, 681.1 um2, 3.76% of cell area
   * - hold buffers added, removed
     - 110 added, 0 removed
   * - hold buffers by the stage that added them
     - place 2, cts 5,603, grt 4,334, eco_1 110
   * - wire length
     - 1,379,097 um (routed)
   * - half-perimeter of the nets' pins
     - 1,275,860 um over 131,165 nets

.. list-table:: Units after eco_1 (um)
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - centre x, y
     - box
     - central box
   * - input and front end
     - 3,455
     - 637.3
     - 8.0, 52.5
     - 1.2, 1.1 to 41.0, 91.8
     - 2.1, 6.1 to 18.8, 87.6
   * - line buffers and their control
     - 4,053
     - 743.3
     - 46.1, 98.7
     - 1.2, 92.1 to 90.9, 105.6
     - 6.6, 93.0 to 84.9, 105.2
   * - transform pool
     - 48,442
     - 8,318.4
     - 150.9, 46.3
     - 11.9, 1.1 to 303.3, 107.5
     - 25.0, 9.6 to 275.5, 81.1
   * - overlap-add
     - 14,651
     - 2,438.2
     - 181.5, 94.2
     - 91.0, 83.2 to 270.7, 105.6
     - 99.1, 84.1 to 260.8, 104.6
   * - normalize and output FIFO
     - 6,854
     - 1,305.2
     - 295.5, 52.9
     - 285.1, 1.1 to 306.0, 105.6
     - 286.1, 7.7 to 304.5, 101.4
   * - register bank
     - 6,475
     - 1,181.3
     - 136.0, 10.4
     - 10.9, 1.1 to 285.0, 48.1
     - 13.7, 1.8 to 281.3, 30.4
   * - TAP and MBIST
     - 922
     - 162.7
     - 141.0, 6.3
     - 105.5, 1.1 to 220.5, 9.2
     - 108.8, 2.6 to 218.5, 9.0
   * - outside the units
     - 39,014
     - 
     - 
     - 
     - 

eco_2
~~~~~

Timed with propagated clocks and the extraction with the platform's rcx rules.

.. list-table:: Timing after eco_2 (ps)
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
   * - func
     - SS
     - +57.3
     - 0.0
     - +32.0
     - 0.0
   * - func
     - FF
     - +167.0
     - 0.0
     - +15.1
     - 0.0
   * - mbist
     - SS
     - +57.3
     - 0.0
     - +32.0
     - 0.0
   * - mbist
     - FF
     - +167.0
     - 0.0
     - +15.1
     - 0.0
   * - shift
     - SS
     - +1352.9
     - 0.0
     - +32.0
     - 0.0
   * - shift
     - FF
     - +1657.0
     - 0.0
     - +15.1
     - 0.0
   * - capture
     - SS
     - +1352.9
     - 0.0
     - +32.0
     - 0.0
   * - capture
     - FF
     - +1657.0
     - 0.0
     - +15.1
     - 0.0

.. list-table:: Cells and wires after eco_2
   :header-rows: 1
   :widths: 2 5

   * - quantity
     - value
   * - standard cells
     - 123,875, 18,131.9 um2
   * - hold buffers
     - 10,058, 681.7 um2, 3.76% of cell area
   * - hold buffers added, removed
     - 9 added, 0 removed
   * - hold buffers by the stage that added them
     - place 2, cts 5,603, grt 4,334, eco_1 110, eco_2 9
   * - wire length
     - 1,379,110 um (routed)
   * - half-perimeter of the nets' pins
     - 1,275,867 um over 131,174 nets

.. list-table:: Units after eco_2 (um)
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - centre x, y
     - box
     - central box
   * - input and front end
     - 3,455
     - 637.3
     - 8.0, 52.5
     - 1.2, 1.1 to 41.0, 91.8
     - 2.1, 6.1 to 18.8, 87.6
   * - line buffers and their control
     - 4,053
     - 743.3
     - 46.1, 98.7
     - 1.2, 92.1 to 90.9, 105.6
     - 6.6, 93.0 to 84.9, 105.2
   * - transform pool
     - 48,442
     - 8,318.5
     - 150.9, 46.3
     - 11.9, 1.1 to 303.3, 107.5
     - 25.0, 9.6 to 275.5, 81.1
   * - overlap-add
     - 14,651
     - 2,438.3
     - 181.5, 94.2
     - 91.0, 83.2 to 270.7, 105.6
     - 99.1, 84.1 to 260.8, 104.6
   * - normalize and output FIFO
     - 6,854
     - 1,305.2
     - 295.5, 52.9
     - 285.1, 1.1 to 306.0, 105.6
     - 286.1, 7.7 to 304.5, 101.4
   * - register bank
     - 6,475
     - 1,181.3
     - 136.0, 10.4
     - 10.9, 1.1 to 285.0, 48.1
     - 13.7, 1.8 to 281.3, 30.4
   * - TAP and MBIST
     - 922
     - 162.7
     - 141.0, 6.3
     - 105.5, 1.1 to 220.5, 9.2
     - 108.8, 2.6 to 218.5, 9.0
   * - outside the units
     - 39,023
     - 
     - 
     - 
     - 

final
~~~~~

Timed with propagated clocks and the extraction with the platform's rcx rules.

.. list-table:: Timing after final (ps)
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
   * - func
     - SS
     - +57.3
     - 0.0
     - +32.0
     - 0.0
   * - func
     - FF
     - +167.0
     - 0.0
     - +15.1
     - 0.0
   * - mbist
     - SS
     - +57.3
     - 0.0
     - +32.0
     - 0.0
   * - mbist
     - FF
     - +167.0
     - 0.0
     - +15.1
     - 0.0
   * - shift
     - SS
     - +1352.9
     - 0.0
     - +32.0
     - 0.0
   * - shift
     - FF
     - +1657.0
     - 0.0
     - +15.1
     - 0.0
   * - capture
     - SS
     - +1352.9
     - 0.0
     - +32.0
     - 0.0
   * - capture
     - FF
     - +1657.0
     - 0.0
     - +15.1
     - 0.0

.. list-table:: Cells and wires after final
   :header-rows: 1
   :widths: 2 5

   * - quantity
     - value
   * - standard cells
     - 123,875, 18,131.9 um2
   * - hold buffers
     - 10,058, 681.7 um2, 3.76% of cell area
   * - hold buffers added, removed
     - 0 added, 0 removed
   * - hold buffers by the stage that added them
     - place 2, cts 5,603, grt 4,334, eco_1 110, eco_2 9
   * - wire length
     - 1,379,110 um (routed)
   * - half-perimeter of the nets' pins
     - 1,275,867 um over 131,174 nets

.. list-table:: Units after final (um)
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - centre x, y
     - box
     - central box
   * - input and front end
     - 3,455
     - 637.3
     - 8.0, 52.5
     - 1.2, 1.1 to 41.0, 91.8
     - 2.1, 6.1 to 18.8, 87.6
   * - line buffers and their control
     - 4,053
     - 743.3
     - 46.1, 98.7
     - 1.2, 92.1 to 90.9, 105.6
     - 6.6, 93.0 to 84.9, 105.2
   * - transform pool
     - 48,442
     - 8,318.5
     - 150.9, 46.3
     - 11.9, 1.1 to 303.3, 107.5
     - 25.0, 9.6 to 275.5, 81.1
   * - overlap-add
     - 14,651
     - 2,438.3
     - 181.5, 94.2
     - 91.0, 83.2 to 270.7, 105.6
     - 99.1, 84.1 to 260.8, 104.6
   * - normalize and output FIFO
     - 6,854
     - 1,305.2
     - 295.5, 52.9
     - 285.1, 1.1 to 306.0, 105.6
     - 286.1, 7.7 to 304.5, 101.4
   * - register bank
     - 6,475
     - 1,181.3
     - 136.0, 10.4
     - 10.9, 1.1 to 285.0, 48.1
     - 13.7, 1.8 to 281.3, 30.4
   * - TAP and MBIST
     - 922
     - 162.7
     - 141.0, 6.3
     - 105.5, 1.1 to 220.5, 9.2
     - 108.8, 2.6 to 218.5, 9.0
   * - outside the units
     - 39,023
     - 
     - 
     - 
     -
