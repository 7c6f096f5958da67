Stages of the release 1.2 layout
================================

Made by make stage-report from the stage databases of the build of commit 9766c83 (release 1.2), made by the release
run of runs/release.rst.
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
     - -5.1 (func, mbist)
     - -22.6 (func, mbist)
     - -8.0 (shift, capture)
     - -27.6 (shift, capture)
     - 2
     - 0.00%
     - not routed
   * - cts
     - +21.8 (func, mbist)
     - 0.0
     - +1.3 (func, mbist, capture)
     - 0.0
     - 3,616
     - 1.26%
     - not routed
   * - grt
     - +21.4 (func, mbist)
     - 0.0
     - +0.2 (func, mbist, capture)
     - 0.0
     - 7,649
     - 2.90%
     - 1,609,480
   * - route
     - +38.8 (func, mbist)
     - 0.0
     - +0.5 (func, mbist, capture)
     - 0.0
     - 7,649
     - 2.90%
     - 1,378,375
   * - eco_1
     - +46.2 (func, mbist)
     - 0.0
     - +14.6
     - 0.0
     - 7,771
     - 2.94%
     - 1,379,142
   * - eco_2
     - +46.7 (func, mbist)
     - 0.0
     - +15.0
     - 0.0
     - 7,780
     - 2.94%
     - 1,379,101
   * - final
     - +46.7 (func, mbist)
     - 0.0
     - +15.0
     - 0.0
     - 7,780
     - 2.94%
     - 1,379,101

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
     - -5.1
     - -22.6
     - -3.6
     - -7.2
   * - func
     - FF
     - +211.7
     - 0.0
     - -7.0
     - -14.0
   * - mbist
     - SS
     - -5.1
     - -22.6
     - -3.6
     - -7.2
   * - mbist
     - FF
     - +211.7
     - 0.0
     - -7.0
     - -17.1
   * - shift
     - SS
     - +1578.2
     - 0.0
     - -3.6
     - -9.2
   * - shift
     - FF
     - +1741.6
     - 0.0
     - -8.0
     - -27.6
   * - capture
     - SS
     - +1578.2
     - 0.0
     - -3.6
     - -9.2
   * - capture
     - FF
     - +1741.6
     - 0.0
     - -8.0
     - -27.6

.. list-table:: Cells and wires after place
   :header-rows: 1
   :widths: 2 5

   * - quantity
     - value
   * - standard cells
     - 109,656, 17,028.8 um2
   * - hold buffers
     - 2, 0.1 um2, 0.00% of cell area
   * - hold buffers added, removed
     - 2 added, 0 removed
   * - hold buffers by the stage that added them
     - place 2
   * - wire length
     - not routed
   * - half-perimeter of the nets' pins
     - 1,152,655 um over 115,835 nets

.. list-table:: Units after place (um)
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - centre x, y
     - box
     - central box
   * - input and front end
     - 3,465
     - 637.1
     - 7.8, 52.4
     - 1.2, 1.1 to 31.7, 91.8
     - 2.0, 6.1 to 17.1, 87.3
   * - line buffers and their control
     - 4,051
     - 742.6
     - 46.2, 98.7
     - 1.2, 92.1 to 90.9, 105.6
     - 6.6, 93.0 to 85.3, 104.9
   * - transform pool
     - 53,584
     - 8,920.5
     - 151.3, 45.5
     - 12.6, 1.1 to 304.9, 107.5
     - 27.8, 9.9 to 275.5, 81.4
   * - overlap-add
     - 14,683
     - 2,442.1
     - 181.8, 94.2
     - 91.0, 83.2 to 270.7, 105.6
     - 99.0, 84.1 to 260.7, 104.6
   * - normalize and output FIFO
     - 7,032
     - 1,319.9
     - 295.5, 52.9
     - 285.0, 1.1 to 306.0, 105.6
     - 286.0, 8.0 to 304.5, 101.7
   * - register bank
     - 6,594
     - 1,191.4
     - 140.8, 11.2
     - 10.9, 1.1 to 284.9, 68.6
     - 13.3, 1.8 to 280.4, 32.8
   * - TAP and MBIST
     - 917
     - 161.5
     - 126.1, 6.2
     - 94.7, 1.1 to 154.2, 9.2
     - 98.7, 2.0 to 150.5, 9.0
   * - outside the units
     - 19,330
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
     - +21.8
     - 0.0
     - +19.4
     - 0.0
   * - func
     - FF
     - +184.7
     - 0.0
     - +1.3
     - 0.0
   * - mbist
     - SS
     - +21.8
     - 0.0
     - +19.4
     - 0.0
   * - mbist
     - FF
     - +184.7
     - 0.0
     - +1.3
     - 0.0
   * - shift
     - SS
     - +1525.8
     - 0.0
     - +19.4
     - 0.0
   * - shift
     - FF
     - +1712.2
     - 0.0
     - +13.7
     - 0.0
   * - capture
     - SS
     - +1525.8
     - 0.0
     - +19.4
     - 0.0
   * - capture
     - FF
     - +1712.2
     - 0.0
     - +1.3
     - 0.0

.. list-table:: Cells and wires after cts
   :header-rows: 1
   :widths: 2 5

   * - quantity
     - value
   * - standard cells
     - 117,565, 17,825.4 um2
   * - hold buffers
     - 3,616, 224.4 um2, 1.26% of cell area
   * - hold buffers added, removed
     - 3,614 added, 0 removed
   * - hold buffers by the stage that added them
     - place 2, cts 3,614
   * - wire length
     - not routed
   * - half-perimeter of the nets' pins
     - 1,260,784 um over 123,567 nets

.. list-table:: Units after cts (um)
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - centre x, y
     - box
     - central box
   * - input and front end
     - 3,456
     - 637.0
     - 7.8, 52.4
     - 1.2, 1.1 to 31.7, 91.8
     - 2.0, 5.8 to 17.2, 87.3
   * - line buffers and their control
     - 4,051
     - 742.6
     - 46.2, 98.7
     - 1.2, 92.1 to 90.9, 105.6
     - 6.6, 93.0 to 85.3, 104.9
   * - transform pool
     - 50,502
     - 8,578.7
     - 152.2, 45.7
     - 12.6, 1.1 to 304.9, 107.5
     - 27.9, 10.4 to 275.0, 81.1
   * - overlap-add
     - 14,668
     - 2,441.1
     - 181.8, 94.2
     - 91.0, 83.2 to 270.7, 105.6
     - 99.0, 84.1 to 260.8, 104.6
   * - normalize and output FIFO
     - 7,005
     - 1,317.5
     - 295.5, 52.8
     - 285.0, 1.1 to 306.0, 105.6
     - 286.0, 8.0 to 304.5, 101.7
   * - register bank
     - 6,594
     - 1,191.5
     - 140.8, 11.2
     - 10.9, 1.1 to 284.9, 68.6
     - 13.3, 1.8 to 280.4, 32.8
   * - TAP and MBIST
     - 922
     - 162.6
     - 126.0, 6.2
     - 94.7, 1.1 to 154.2, 9.2
     - 98.7, 2.0 to 150.1, 9.0
   * - outside the units
     - 30,367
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
     - +21.4
     - 0.0
     - +22.6
     - 0.0
   * - func
     - FF
     - +181.7
     - 0.0
     - +0.2
     - 0.0
   * - mbist
     - SS
     - +21.4
     - 0.0
     - +22.6
     - 0.0
   * - mbist
     - FF
     - +181.7
     - 0.0
     - +0.2
     - 0.0
   * - shift
     - SS
     - +1571.9
     - 0.0
     - +22.6
     - 0.0
   * - shift
     - FF
     - +1731.1
     - 0.0
     - +13.6
     - 0.0
   * - capture
     - SS
     - +1571.9
     - 0.0
     - +22.6
     - 0.0
   * - capture
     - FF
     - +1731.1
     - 0.0
     - +0.2
     - 0.0

.. list-table:: Cells and wires after grt
   :header-rows: 1
   :widths: 2 5

   * - quantity
     - value
   * - standard cells
     - 122,802, 18,331.0 um2
   * - hold buffers
     - 7,649, 531.5 um2, 2.90% of cell area
   * - hold buffers added, removed
     - 4,033 added, 0 removed
   * - hold buffers by the stage that added them
     - place 2, cts 3,614, grt 4,033
   * - wire length
     - 1,609,480 um (global route)
   * - half-perimeter of the nets' pins
     - 1,273,959 um over 128,763 nets
   * - global route overflow (final congestion report)
     - 4 in total, at most 2 horizontal and 0 vertical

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
     - 637.1
     - 7.8, 52.4
     - 1.2, 1.1 to 31.7, 91.8
     - 2.0, 5.8 to 17.2, 87.3
   * - line buffers and their control
     - 4,051
     - 743.0
     - 46.2, 98.7
     - 1.2, 92.1 to 90.9, 105.6
     - 6.6, 93.0 to 85.3, 104.9
   * - transform pool
     - 49,588
     - 8,511.8
     - 152.5, 45.7
     - 12.6, 1.1 to 304.9, 107.5
     - 27.8, 10.7 to 275.0, 81.1
   * - overlap-add
     - 14,663
     - 2,445.3
     - 181.8, 94.2
     - 91.0, 83.2 to 270.7, 105.6
     - 99.0, 84.1 to 260.8, 104.6
   * - normalize and output FIFO
     - 6,994
     - 1,316.5
     - 295.5, 52.9
     - 285.0, 1.1 to 306.0, 105.6
     - 286.0, 8.0 to 304.5, 101.7
   * - register bank
     - 6,594
     - 1,191.5
     - 140.8, 11.2
     - 10.9, 1.1 to 284.9, 68.6
     - 13.3, 1.8 to 280.4, 32.8
   * - TAP and MBIST
     - 922
     - 162.7
     - 126.0, 6.2
     - 94.7, 1.1 to 154.2, 9.2
     - 98.7, 2.0 to 150.1, 9.0
   * - outside the units
     - 36,535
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
     - +38.8
     - 0.0
     - +25.7
     - 0.0
   * - func
     - FF
     - +184.3
     - 0.0
     - +0.5
     - 0.0
   * - mbist
     - SS
     - +38.8
     - 0.0
     - +25.7
     - 0.0
   * - mbist
     - FF
     - +184.3
     - 0.0
     - +0.5
     - 0.0
   * - shift
     - SS
     - +1593.4
     - 0.0
     - +22.2
     - 0.0
   * - shift
     - FF
     - +1738.8
     - 0.0
     - +10.9
     - 0.0
   * - capture
     - SS
     - +1593.4
     - 0.0
     - +22.2
     - 0.0
   * - capture
     - FF
     - +1738.8
     - 0.0
     - +0.5
     - 0.0

.. list-table:: Cells and wires after route
   :header-rows: 1
   :widths: 2 5

   * - quantity
     - value
   * - standard cells
     - 122,802, 18,331.0 um2
   * - hold buffers
     - 7,649, 531.5 um2, 2.90% of cell area
   * - hold buffers added, removed
     - 0 added, 0 removed
   * - hold buffers by the stage that added them
     - place 2, cts 3,614, grt 4,033
   * - wire length
     - 1,378,375 um (routed)
   * - half-perimeter of the nets' pins
     - 1,273,959 um over 128,763 nets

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
     - 637.1
     - 7.8, 52.4
     - 1.2, 1.1 to 31.7, 91.8
     - 2.0, 5.8 to 17.2, 87.3
   * - line buffers and their control
     - 4,051
     - 743.0
     - 46.2, 98.7
     - 1.2, 92.1 to 90.9, 105.6
     - 6.6, 93.0 to 85.3, 104.9
   * - transform pool
     - 49,588
     - 8,511.8
     - 152.5, 45.7
     - 12.6, 1.1 to 304.9, 107.5
     - 27.8, 10.7 to 275.0, 81.1
   * - overlap-add
     - 14,663
     - 2,445.3
     - 181.8, 94.2
     - 91.0, 83.2 to 270.7, 105.6
     - 99.0, 84.1 to 260.8, 104.6
   * - normalize and output FIFO
     - 6,994
     - 1,316.5
     - 295.5, 52.9
     - 285.0, 1.1 to 306.0, 105.6
     - 286.0, 8.0 to 304.5, 101.7
   * - register bank
     - 6,594
     - 1,191.5
     - 140.8, 11.2
     - 10.9, 1.1 to 284.9, 68.6
     - 13.3, 1.8 to 280.4, 32.8
   * - TAP and MBIST
     - 922
     - 162.7
     - 126.0, 6.2
     - 94.7, 1.1 to 154.2, 9.2
     - 98.7, 2.0 to 150.1, 9.0
   * - outside the units
     - 36,535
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
     - +46.2
     - 0.0
     - +25.6
     - 0.0
   * - func
     - FF
     - +167.0
     - 0.0
     - +14.6
     - 0.0
   * - mbist
     - SS
     - +46.2
     - 0.0
     - +25.6
     - 0.0
   * - mbist
     - FF
     - +167.0
     - 0.0
     - +14.6
     - 0.0
   * - shift
     - SS
     - +1520.7
     - 0.0
     - +25.6
     - 0.0
   * - shift
     - FF
     - +1716.6
     - 0.0
     - +14.6
     - 0.0
   * - capture
     - SS
     - +1520.7
     - 0.0
     - +25.6
     - 0.0
   * - capture
     - FF
     - +1716.6
     - 0.0
     - +14.6
     - 0.0

.. list-table:: Cells and wires after eco_1
   :header-rows: 1
   :widths: 2 5

   * - quantity
     - value
   * - standard cells
     - 122,924, 18,338.2 um2
   * - hold buffers
     - 7,771, 538.8 um2, 2.94% of cell area
   * - hold buffers added, removed
     - 122 added, 0 removed
   * - hold buffers by the stage that added them
     - place 2, cts 3,614, grt 4,033, eco_1 122
   * - wire length
     - 1,379,142 um (routed)
   * - half-perimeter of the nets' pins
     - 1,273,919 um over 128,885 nets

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
     - 637.1
     - 7.8, 52.4
     - 1.2, 1.1 to 31.7, 91.8
     - 2.0, 5.8 to 17.2, 87.3
   * - line buffers and their control
     - 4,051
     - 743.0
     - 46.2, 98.7
     - 1.2, 92.1 to 90.9, 105.6
     - 6.6, 93.0 to 85.3, 104.9
   * - transform pool
     - 49,588
     - 8,511.8
     - 152.5, 45.7
     - 12.6, 1.1 to 304.9, 107.5
     - 27.8, 10.7 to 275.0, 81.1
   * - overlap-add
     - 14,663
     - 2,445.3
     - 181.8, 94.2
     - 91.0, 83.2 to 270.7, 105.6
     - 99.0, 84.1 to 260.8, 104.6
   * - normalize and output FIFO
     - 6,994
     - 1,316.5
     - 295.5, 52.9
     - 285.0, 1.1 to 306.0, 105.6
     - 286.0, 8.0 to 304.5, 101.7
   * - register bank
     - 6,594
     - 1,191.5
     - 140.8, 11.2
     - 10.9, 1.1 to 284.9, 68.6
     - 13.3, 1.8 to 280.4, 32.8
   * - TAP and MBIST
     - 922
     - 162.7
     - 126.0, 6.2
     - 94.7, 1.1 to 154.2, 9.2
     - 98.7, 2.0 to 150.1, 9.0
   * - outside the units
     - 36,657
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
     - +46.7
     - 0.0
     - +25.6
     - 0.0
   * - func
     - FF
     - +167.0
     - 0.0
     - +15.0
     - 0.0
   * - mbist
     - SS
     - +46.7
     - 0.0
     - +25.6
     - 0.0
   * - mbist
     - FF
     - +167.0
     - 0.0
     - +15.0
     - 0.0
   * - shift
     - SS
     - +1518.3
     - 0.0
     - +25.6
     - 0.0
   * - shift
     - FF
     - +1716.1
     - 0.0
     - +15.0
     - 0.0
   * - capture
     - SS
     - +1518.3
     - 0.0
     - +25.6
     - 0.0
   * - capture
     - FF
     - +1716.1
     - 0.0
     - +15.0
     - 0.0

.. list-table:: Cells and wires after eco_2
   :header-rows: 1
   :widths: 2 5

   * - quantity
     - value
   * - standard cells
     - 122,933, 18,338.6 um2
   * - hold buffers
     - 7,780, 539.3 um2, 2.94% of cell area
   * - hold buffers added, removed
     - 9 added, 0 removed
   * - hold buffers by the stage that added them
     - place 2, cts 3,614, grt 4,033, eco_1 122, eco_2 9
   * - wire length
     - 1,379,101 um (routed)
   * - half-perimeter of the nets' pins
     - 1,273,887 um over 128,894 nets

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
     - 637.1
     - 7.8, 52.4
     - 1.2, 1.1 to 31.7, 91.8
     - 2.0, 5.8 to 17.2, 87.3
   * - line buffers and their control
     - 4,051
     - 743.0
     - 46.2, 98.7
     - 1.2, 92.1 to 90.9, 105.6
     - 6.6, 93.0 to 85.3, 104.9
   * - transform pool
     - 49,588
     - 8,511.9
     - 152.5, 45.7
     - 12.6, 1.1 to 304.9, 107.5
     - 27.8, 10.7 to 275.0, 81.1
   * - overlap-add
     - 14,663
     - 2,445.3
     - 181.8, 94.2
     - 91.0, 83.2 to 270.7, 105.6
     - 99.0, 84.1 to 260.8, 104.6
   * - normalize and output FIFO
     - 6,994
     - 1,316.5
     - 295.5, 52.9
     - 285.0, 1.1 to 306.0, 105.6
     - 286.0, 8.0 to 304.5, 101.7
   * - register bank
     - 6,594
     - 1,191.5
     - 140.8, 11.2
     - 10.9, 1.1 to 284.9, 68.6
     - 13.3, 1.8 to 280.4, 32.8
   * - TAP and MBIST
     - 922
     - 162.7
     - 126.0, 6.2
     - 94.7, 1.1 to 154.2, 9.2
     - 98.7, 2.0 to 150.1, 9.0
   * - outside the units
     - 36,666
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
     - +46.7
     - 0.0
     - +25.6
     - 0.0
   * - func
     - FF
     - +167.0
     - 0.0
     - +15.0
     - 0.0
   * - mbist
     - SS
     - +46.7
     - 0.0
     - +25.6
     - 0.0
   * - mbist
     - FF
     - +167.0
     - 0.0
     - +15.0
     - 0.0
   * - shift
     - SS
     - +1518.3
     - 0.0
     - +25.6
     - 0.0
   * - shift
     - FF
     - +1716.1
     - 0.0
     - +15.0
     - 0.0
   * - capture
     - SS
     - +1518.3
     - 0.0
     - +25.6
     - 0.0
   * - capture
     - FF
     - +1716.1
     - 0.0
     - +15.0
     - 0.0

.. list-table:: Cells and wires after final
   :header-rows: 1
   :widths: 2 5

   * - quantity
     - value
   * - standard cells
     - 122,933, 18,338.6 um2
   * - hold buffers
     - 7,780, 539.3 um2, 2.94% of cell area
   * - hold buffers added, removed
     - 0 added, 0 removed
   * - hold buffers by the stage that added them
     - place 2, cts 3,614, grt 4,033, eco_1 122, eco_2 9
   * - wire length
     - 1,379,101 um (routed)
   * - half-perimeter of the nets' pins
     - 1,273,887 um over 128,894 nets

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
     - 637.1
     - 7.8, 52.4
     - 1.2, 1.1 to 31.7, 91.8
     - 2.0, 5.8 to 17.2, 87.3
   * - line buffers and their control
     - 4,051
     - 743.0
     - 46.2, 98.7
     - 1.2, 92.1 to 90.9, 105.6
     - 6.6, 93.0 to 85.3, 104.9
   * - transform pool
     - 49,588
     - 8,511.9
     - 152.5, 45.7
     - 12.6, 1.1 to 304.9, 107.5
     - 27.8, 10.7 to 275.0, 81.1
   * - overlap-add
     - 14,663
     - 2,445.3
     - 181.8, 94.2
     - 91.0, 83.2 to 270.7, 105.6
     - 99.0, 84.1 to 260.8, 104.6
   * - normalize and output FIFO
     - 6,994
     - 1,316.5
     - 295.5, 52.9
     - 285.0, 1.1 to 306.0, 105.6
     - 286.0, 8.0 to 304.5, 101.7
   * - register bank
     - 6,594
     - 1,191.5
     - 140.8, 11.2
     - 10.9, 1.1 to 284.9, 68.6
     - 13.3, 1.8 to 280.4, 32.8
   * - TAP and MBIST
     - 922
     - 162.7
     - 126.0, 6.2
     - 94.7, 1.1 to 154.2, 9.2
     - 98.7, 2.0 to 150.1, 9.0
   * - outside the units
     - 36,666
     - 
     - 
     - 
     -
