Made by make stage-report from the stage databases of build/dnr.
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
     - -17.2 (func, mbist)
     - -48.4 (func, mbist)
     - -8.4
     - -21.2 (mbist, shift, capture)
     - 2
     - 0.00%
     - not routed
   * - cts
     - -0.1 (func, mbist)
     - -0.1 (func, mbist)
     - -1.1 (func, mbist, capture)
     - -1.9 (func, mbist, capture)
     - 4,490
     - 1.54%
     - not routed
   * - grt
     - -3.9 (func, mbist)
     - -6.9 (func, mbist)
     - -4.6 (func, mbist, capture)
     - -8.2 (capture)
     - 8,217
     - 3.04%
     - 1,614,296
   * - route
     - +20.1 (func, mbist)
     - 0.0
     - -3.7 (func, mbist, capture)
     - -5.1 (func, mbist, capture)
     - 8,217
     - 3.04%
     - 1,372,717
   * - eco_1
     - +6.9 (func, mbist)
     - 0.0
     - +14.3
     - 0.0
     - 8,351
     - 3.08%
     - 1,373,803
   * - eco_2
     - +9.9 (func, mbist)
     - 0.0
     - +15.0
     - 0.0
     - 8,367
     - 3.09%
     - 1,373,748
   * - final
     - +9.9 (func, mbist)
     - 0.0
     - +15.0
     - 0.0
     - 8,367
     - 3.09%
     - 1,373,748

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
     - -17.2
     - -48.4
     - -6.0
     - -12.0
   * - func
     - FF
     - +213.5
     - 0.0
     - -8.4
     - -17.0
   * - mbist
     - SS
     - -17.2
     - -48.4
     - -6.0
     - -12.0
   * - mbist
     - FF
     - +213.5
     - 0.0
     - -8.4
     - -21.2
   * - shift
     - SS
     - +1557.0
     - 0.0
     - -6.0
     - -12.0
   * - shift
     - FF
     - +1733.7
     - 0.0
     - -8.4
     - -21.2
   * - capture
     - SS
     - +1557.0
     - 0.0
     - -6.0
     - -12.0
   * - capture
     - FF
     - +1733.7
     - 0.0
     - -8.4
     - -21.2

.. list-table:: Cells and wires after place
   :header-rows: 1
   :widths: 2 5

   * - quantity
     - value
   * - standard cells
     - 113,703, 17,470.1 um2
   * - hold buffers
     - 2, 0.1 um2, 0.00% of cell area
   * - hold buffers added, removed
     - 2 added, 0 removed
   * - hold buffers by the stage that added them
     - place 2
   * - wire length
     - not routed
   * - half-perimeter of the nets' pins
     - 1,166,506 um over 119,263 nets

.. list-table:: Units after place (um)
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - centre x, y
     - box
     - central box
   * - input and front end
     - 3,486
     - 640.4
     - 7.7, 51.4
     - 1.2, 1.1 to 35.3, 91.8
     - 2.0, 5.8 to 16.0, 87.1
   * - line buffers and their control
     - 4,056
     - 743.0
     - 46.2, 98.7
     - 1.2, 92.1 to 90.9, 105.6
     - 6.7, 93.0 to 84.5, 104.9
   * - transform pool
     - 53,846
     - 8,956.7
     - 151.2, 46.2
     - 11.7, 1.1 to 302.5, 107.5
     - 27.8, 9.9 to 274.7, 80.3
   * - overlap-add
     - 14,860
     - 2,458.8
     - 181.7, 94.1
     - 91.0, 82.9 to 270.7, 105.6
     - 99.4, 83.8 to 260.8, 104.6
   * - normalize and output FIFO
     - 7,066
     - 1,320.8
     - 295.4, 53.3
     - 285.0, 1.1 to 306.0, 105.6
     - 286.0, 5.5 to 304.6, 101.9
   * - register bank
     - 6,596
     - 1,190.1
     - 133.3, 10.7
     - 11.0, 1.1 to 284.9, 50.0
     - 14.2, 1.8 to 280.8, 32.0
   * - TAP and MBIST
     - 919
     - 162.0
     - 155.8, 6.3
     - 98.4, 1.1 to 221.0, 9.2
     - 105.9, 2.6 to 219.2, 9.0
   * - outside the units
     - 22,874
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
     - -0.1
     - -0.1
     - +17.0
     - 0.0
   * - func
     - FF
     - +159.0
     - 0.0
     - -1.1
     - -1.9
   * - mbist
     - SS
     - -0.1
     - -0.1
     - +17.0
     - 0.0
   * - mbist
     - FF
     - +159.0
     - 0.0
     - -1.1
     - -1.9
   * - shift
     - SS
     - +1528.5
     - 0.0
     - +9.3
     - 0.0
   * - shift
     - FF
     - +1714.8
     - 0.0
     - +4.9
     - 0.0
   * - capture
     - SS
     - +1528.5
     - 0.0
     - +9.3
     - 0.0
   * - capture
     - FF
     - +1714.8
     - 0.0
     - -1.1
     - -1.9

.. list-table:: Cells and wires after cts
   :header-rows: 1
   :widths: 2 5

   * - quantity
     - value
   * - standard cells
     - 121,509, 18,312.3 um2
   * - hold buffers
     - 4,490, 282.6 um2, 1.54% of cell area
   * - hold buffers added, removed
     - 4,488 added, 0 removed
   * - hold buffers by the stage that added them
     - place 2, cts 4,488
   * - wire length
     - not routed
   * - half-perimeter of the nets' pins
     - 1,263,130 um over 126,925 nets

.. list-table:: Units after cts (um)
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - centre x, y
     - box
     - central box
   * - input and front end
     - 3,464
     - 639.2
     - 7.7, 51.5
     - 1.2, 1.1 to 35.3, 91.8
     - 2.1, 5.8 to 16.0, 87.1
   * - line buffers and their control
     - 4,046
     - 742.6
     - 46.2, 98.7
     - 1.2, 92.1 to 90.9, 105.6
     - 6.7, 93.0 to 84.2, 104.9
   * - transform pool
     - 50,581
     - 8,607.7
     - 151.0, 46.3
     - 11.7, 1.1 to 302.6, 107.5
     - 27.8, 10.1 to 274.1, 80.1
   * - overlap-add
     - 14,823
     - 2,456.3
     - 181.7, 94.1
     - 91.0, 82.9 to 270.7, 105.6
     - 99.4, 83.8 to 260.8, 104.6
   * - normalize and output FIFO
     - 7,045
     - 1,320.3
     - 295.4, 53.2
     - 285.0, 1.1 to 306.0, 105.6
     - 286.0, 5.5 to 304.6, 101.9
   * - register bank
     - 6,593
     - 1,190.5
     - 133.3, 10.7
     - 11.0, 1.1 to 284.9, 50.0
     - 14.2, 1.8 to 280.8, 32.0
   * - TAP and MBIST
     - 924
     - 163.2
     - 156.2, 6.3
     - 98.4, 1.1 to 221.0, 9.2
     - 106.0, 2.6 to 219.2, 9.0
   * - outside the units
     - 34,033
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
     - -3.9
     - -6.9
     - +14.0
     - 0.0
   * - func
     - FF
     - +158.5
     - 0.0
     - -4.6
     - -6.4
   * - mbist
     - SS
     - -3.9
     - -6.9
     - +14.0
     - 0.0
   * - mbist
     - FF
     - +158.5
     - 0.0
     - -4.6
     - -6.4
   * - shift
     - SS
     - +1503.6
     - 0.0
     - +11.0
     - 0.0
   * - shift
     - FF
     - +1704.3
     - 0.0
     - -0.9
     - -1.8
   * - capture
     - SS
     - +1503.6
     - 0.0
     - +11.0
     - 0.0
   * - capture
     - FF
     - +1704.3
     - 0.0
     - -4.6
     - -8.2

.. list-table:: Cells and wires after grt
   :header-rows: 1
   :widths: 2 5

   * - quantity
     - value
   * - standard cells
     - 125,267, 18,699.7 um2
   * - hold buffers
     - 8,217, 568.8 um2, 3.04% of cell area
   * - hold buffers added, removed
     - 3,727 added, 0 removed
   * - hold buffers by the stage that added them
     - place 2, cts 4,488, grt 3,727
   * - wire length
     - 1,614,296 um (global route)
   * - half-perimeter of the nets' pins
     - 1,266,516 um over 130,683 nets
   * - global route overflow (final congestion report)
     - 1 in total, at most 1 horizontal and 0 vertical

.. list-table:: Units after grt (um)
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - centre x, y
     - box
     - central box
   * - input and front end
     - 3,464
     - 638.9
     - 7.7, 51.5
     - 1.2, 1.1 to 35.3, 91.8
     - 2.1, 5.8 to 16.0, 87.1
   * - line buffers and their control
     - 4,046
     - 742.7
     - 46.2, 98.7
     - 1.2, 92.1 to 90.9, 105.6
     - 6.7, 93.0 to 84.2, 104.9
   * - transform pool
     - 50,581
     - 8,643.0
     - 150.8, 46.3
     - 11.7, 1.1 to 302.6, 107.5
     - 27.8, 10.1 to 274.1, 80.1
   * - overlap-add
     - 14,823
     - 2,459.4
     - 181.8, 94.1
     - 91.0, 82.9 to 270.7, 105.6
     - 99.4, 83.8 to 260.8, 104.6
   * - normalize and output FIFO
     - 7,045
     - 1,319.8
     - 295.4, 53.3
     - 285.0, 1.1 to 306.0, 105.6
     - 286.0, 5.5 to 304.6, 101.9
   * - register bank
     - 6,593
     - 1,190.5
     - 133.3, 10.7
     - 11.0, 1.1 to 284.9, 50.0
     - 14.2, 1.8 to 280.8, 32.0
   * - TAP and MBIST
     - 924
     - 163.2
     - 156.2, 6.3
     - 98.4, 1.1 to 221.0, 9.2
     - 106.0, 2.6 to 219.2, 9.0
   * - outside the units
     - 37,791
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
     - +20.1
     - 0.0
     - +16.2
     - 0.0
   * - func
     - FF
     - +159.6
     - 0.0
     - -3.7
     - -5.1
   * - mbist
     - SS
     - +20.1
     - 0.0
     - +16.2
     - 0.0
   * - mbist
     - FF
     - +159.6
     - 0.0
     - -3.7
     - -5.1
   * - shift
     - SS
     - +1528.9
     - 0.0
     - +12.1
     - 0.0
   * - shift
     - FF
     - +1716.6
     - 0.0
     - +3.8
     - 0.0
   * - capture
     - SS
     - +1528.9
     - 0.0
     - +12.1
     - 0.0
   * - capture
     - FF
     - +1716.6
     - 0.0
     - -3.7
     - -5.1

.. list-table:: Cells and wires after route
   :header-rows: 1
   :widths: 2 5

   * - quantity
     - value
   * - standard cells
     - 125,267, 18,699.7 um2
   * - hold buffers
     - 8,217, 568.8 um2, 3.04% of cell area
   * - hold buffers added, removed
     - 0 added, 0 removed
   * - hold buffers by the stage that added them
     - place 2, cts 4,488, grt 3,727
   * - wire length
     - 1,372,717 um (routed)
   * - half-perimeter of the nets' pins
     - 1,266,516 um over 130,683 nets

.. list-table:: Units after route (um)
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - centre x, y
     - box
     - central box
   * - input and front end
     - 3,464
     - 638.9
     - 7.7, 51.5
     - 1.2, 1.1 to 35.3, 91.8
     - 2.1, 5.8 to 16.0, 87.1
   * - line buffers and their control
     - 4,046
     - 742.7
     - 46.2, 98.7
     - 1.2, 92.1 to 90.9, 105.6
     - 6.7, 93.0 to 84.2, 104.9
   * - transform pool
     - 50,581
     - 8,643.0
     - 150.8, 46.3
     - 11.7, 1.1 to 302.6, 107.5
     - 27.8, 10.1 to 274.1, 80.1
   * - overlap-add
     - 14,823
     - 2,459.4
     - 181.8, 94.1
     - 91.0, 82.9 to 270.7, 105.6
     - 99.4, 83.8 to 260.8, 104.6
   * - normalize and output FIFO
     - 7,045
     - 1,319.8
     - 295.4, 53.3
     - 285.0, 1.1 to 306.0, 105.6
     - 286.0, 5.5 to 304.6, 101.9
   * - register bank
     - 6,593
     - 1,190.5
     - 133.3, 10.7
     - 11.0, 1.1 to 284.9, 50.0
     - 14.2, 1.8 to 280.8, 32.0
   * - TAP and MBIST
     - 924
     - 163.2
     - 156.2, 6.3
     - 98.4, 1.1 to 221.0, 9.2
     - 106.0, 2.6 to 219.2, 9.0
   * - outside the units
     - 37,791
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
     - +6.9
     - 0.0
     - +22.1
     - 0.0
   * - func
     - FF
     - +141.5
     - 0.0
     - +14.3
     - 0.0
   * - mbist
     - SS
     - +6.9
     - 0.0
     - +22.1
     - 0.0
   * - mbist
     - FF
     - +141.5
     - 0.0
     - +14.3
     - 0.0
   * - shift
     - SS
     - +1463.0
     - 0.0
     - +22.1
     - 0.0
   * - shift
     - FF
     - +1695.3
     - 0.0
     - +14.3
     - 0.0
   * - capture
     - SS
     - +1463.0
     - 0.0
     - +22.1
     - 0.0
   * - capture
     - FF
     - +1695.3
     - 0.0
     - +14.3
     - 0.0

.. list-table:: Cells and wires after eco_1
   :header-rows: 1
   :widths: 2 5

   * - quantity
     - value
   * - standard cells
     - 125,401, 18,707.7 um2
   * - hold buffers
     - 8,351, 576.7 um2, 3.08% of cell area
   * - hold buffers added, removed
     - 134 added, 0 removed
   * - hold buffers by the stage that added them
     - place 2, cts 4,488, grt 3,727, eco_1 134
   * - wire length
     - 1,373,803 um (routed)
   * - half-perimeter of the nets' pins
     - 1,266,427 um over 130,817 nets

.. list-table:: Units after eco_1 (um)
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - centre x, y
     - box
     - central box
   * - input and front end
     - 3,464
     - 638.9
     - 7.7, 51.5
     - 1.2, 1.1 to 35.3, 91.8
     - 2.1, 5.8 to 16.0, 87.1
   * - line buffers and their control
     - 4,046
     - 742.7
     - 46.2, 98.7
     - 1.2, 92.1 to 90.9, 105.6
     - 6.7, 93.0 to 84.2, 104.9
   * - transform pool
     - 50,581
     - 8,643.0
     - 150.8, 46.3
     - 11.7, 1.1 to 302.6, 107.5
     - 27.8, 10.1 to 274.1, 80.1
   * - overlap-add
     - 14,823
     - 2,459.4
     - 181.8, 94.1
     - 91.0, 82.9 to 270.7, 105.6
     - 99.4, 83.8 to 260.8, 104.6
   * - normalize and output FIFO
     - 7,045
     - 1,319.8
     - 295.4, 53.3
     - 285.0, 1.1 to 306.0, 105.6
     - 286.0, 5.5 to 304.6, 101.9
   * - register bank
     - 6,593
     - 1,190.5
     - 133.3, 10.7
     - 11.0, 1.1 to 284.9, 50.0
     - 14.2, 1.8 to 280.8, 32.0
   * - TAP and MBIST
     - 924
     - 163.2
     - 156.2, 6.3
     - 98.4, 1.1 to 221.0, 9.2
     - 106.0, 2.6 to 219.2, 9.0
   * - outside the units
     - 37,925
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
     - +9.9
     - 0.0
     - +22.1
     - 0.0
   * - func
     - FF
     - +141.5
     - 0.0
     - +15.0
     - 0.0
   * - mbist
     - SS
     - +9.9
     - 0.0
     - +22.1
     - 0.0
   * - mbist
     - FF
     - +141.5
     - 0.0
     - +15.0
     - 0.0
   * - shift
     - SS
     - +1464.8
     - 0.0
     - +22.1
     - 0.0
   * - shift
     - FF
     - +1695.9
     - 0.0
     - +15.0
     - 0.0
   * - capture
     - SS
     - +1464.8
     - 0.0
     - +22.1
     - 0.0
   * - capture
     - FF
     - +1695.9
     - 0.0
     - +15.0
     - 0.0

.. list-table:: Cells and wires after eco_2
   :header-rows: 1
   :widths: 2 5

   * - quantity
     - value
   * - standard cells
     - 125,417, 18,708.5 um2
   * - hold buffers
     - 8,367, 577.6 um2, 3.09% of cell area
   * - hold buffers added, removed
     - 16 added, 0 removed
   * - hold buffers by the stage that added them
     - place 2, cts 4,488, grt 3,727, eco_1 134, eco_2 16
   * - wire length
     - 1,373,748 um (routed)
   * - half-perimeter of the nets' pins
     - 1,266,368 um over 130,833 nets

.. list-table:: Units after eco_2 (um)
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - centre x, y
     - box
     - central box
   * - input and front end
     - 3,464
     - 638.9
     - 7.7, 51.5
     - 1.2, 1.1 to 35.3, 91.8
     - 2.1, 5.8 to 16.0, 87.1
   * - line buffers and their control
     - 4,046
     - 742.7
     - 46.2, 98.7
     - 1.2, 92.1 to 90.9, 105.6
     - 6.7, 93.0 to 84.2, 104.9
   * - transform pool
     - 50,581
     - 8,642.9
     - 150.8, 46.3
     - 11.7, 1.1 to 302.6, 107.5
     - 27.8, 10.1 to 274.1, 80.1
   * - overlap-add
     - 14,823
     - 2,459.4
     - 181.8, 94.1
     - 91.0, 82.9 to 270.7, 105.6
     - 99.4, 83.8 to 260.8, 104.6
   * - normalize and output FIFO
     - 7,045
     - 1,319.8
     - 295.4, 53.3
     - 285.0, 1.1 to 306.0, 105.6
     - 286.0, 5.5 to 304.6, 101.9
   * - register bank
     - 6,593
     - 1,190.5
     - 133.3, 10.7
     - 11.0, 1.1 to 284.9, 50.0
     - 14.2, 1.8 to 280.8, 32.0
   * - TAP and MBIST
     - 924
     - 163.2
     - 156.2, 6.3
     - 98.4, 1.1 to 221.0, 9.2
     - 106.0, 2.6 to 219.2, 9.0
   * - outside the units
     - 37,941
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
     - +9.9
     - 0.0
     - +22.1
     - 0.0
   * - func
     - FF
     - +141.5
     - 0.0
     - +15.0
     - 0.0
   * - mbist
     - SS
     - +9.9
     - 0.0
     - +22.1
     - 0.0
   * - mbist
     - FF
     - +141.5
     - 0.0
     - +15.0
     - 0.0
   * - shift
     - SS
     - +1464.8
     - 0.0
     - +22.1
     - 0.0
   * - shift
     - FF
     - +1695.9
     - 0.0
     - +15.0
     - 0.0
   * - capture
     - SS
     - +1464.8
     - 0.0
     - +22.1
     - 0.0
   * - capture
     - FF
     - +1695.9
     - 0.0
     - +15.0
     - 0.0

.. list-table:: Cells and wires after final
   :header-rows: 1
   :widths: 2 5

   * - quantity
     - value
   * - standard cells
     - 125,417, 18,708.5 um2
   * - hold buffers
     - 8,367, 577.6 um2, 3.09% of cell area
   * - hold buffers added, removed
     - 0 added, 0 removed
   * - hold buffers by the stage that added them
     - place 2, cts 4,488, grt 3,727, eco_1 134, eco_2 16
   * - wire length
     - 1,373,748 um (routed)
   * - half-perimeter of the nets' pins
     - 1,266,368 um over 130,833 nets

.. list-table:: Units after final (um)
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - centre x, y
     - box
     - central box
   * - input and front end
     - 3,464
     - 638.9
     - 7.7, 51.5
     - 1.2, 1.1 to 35.3, 91.8
     - 2.1, 5.8 to 16.0, 87.1
   * - line buffers and their control
     - 4,046
     - 742.7
     - 46.2, 98.7
     - 1.2, 92.1 to 90.9, 105.6
     - 6.7, 93.0 to 84.2, 104.9
   * - transform pool
     - 50,581
     - 8,642.9
     - 150.8, 46.3
     - 11.7, 1.1 to 302.6, 107.5
     - 27.8, 10.1 to 274.1, 80.1
   * - overlap-add
     - 14,823
     - 2,459.4
     - 181.8, 94.1
     - 91.0, 82.9 to 270.7, 105.6
     - 99.4, 83.8 to 260.8, 104.6
   * - normalize and output FIFO
     - 7,045
     - 1,319.8
     - 295.4, 53.3
     - 285.0, 1.1 to 306.0, 105.6
     - 286.0, 5.5 to 304.6, 101.9
   * - register bank
     - 6,593
     - 1,190.5
     - 133.3, 10.7
     - 11.0, 1.1 to 284.9, 50.0
     - 14.2, 1.8 to 280.8, 32.0
   * - TAP and MBIST
     - 924
     - 163.2
     - 156.2, 6.3
     - 98.4, 1.1 to 221.0, 9.2
     - 106.0, 2.6 to 219.2, 9.0
   * - outside the units
     - 37,941
     - 
     - 
     - 
     -
