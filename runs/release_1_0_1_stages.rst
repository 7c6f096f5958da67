Stages of the release 1.0.1 layout
==================================

Made by make stage-report from the stage databases of /var/cache/dnr_rel101/build/dnr.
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
     - +25.5 (func, mbist)
     - 0.0
     - -15.6
     - -33.4 (shift, capture)
     - 0
     - 0.00%
     - not routed
   * - cts
     - +0.4 (func, mbist)
     - 0.0
     - -2.8 (shift, capture)
     - -4.4 (capture)
     - 8,858
     - 3.80%
     - not routed
   * - grt
     - +5.9 (func, mbist)
     - 0.0
     - -13.0 (shift, capture)
     - -65.5 (capture)
     - 12,904
     - 5.56%
     - 1,440,307
   * - route
     - +22.8 (func, mbist)
     - 0.0
     - +4.7 (func, mbist, capture)
     - 0.0
     - 12,904
     - 5.56%
     - 1,208,097
   * - eco_shift
     - +14.4 (func, mbist)
     - 0.0
     - +4.7 (func, mbist, capture)
     - 0.0
     - 15,235
     - 6.51%
     - 1,209,884
   * - eco_capture
     - +11.2 (func, mbist)
     - 0.0
     - +14.2
     - 0.0
     - 15,570
     - 6.65%
     - 1,210,164
   * - eco_func
     - +20.4 (func, mbist)
     - 0.0
     - +14.2
     - 0.0
     - 15,640
     - 6.68%
     - 1,210,239
   * - eco_mbist
     - +20.4 (func, mbist)
     - 0.0
     - +14.2
     - 0.0
     - 15,705
     - 6.71%
     - 1,210,290
   * - final
     - +20.4 (func, mbist)
     - 0.0
     - +14.2
     - 0.0
     - 15,705
     - 6.71%
     - 1,210,290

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
     - +25.5
     - 0.0
     - -19.9
     - -39.7
   * - func
     - FF
     - +222.0
     - 0.0
     - -15.6
     - -31.3
   * - mbist
     - SS
     - +25.5
     - 0.0
     - -19.9
     - -39.7
   * - mbist
     - FF
     - +222.0
     - 0.0
     - -15.6
     - -31.3
   * - shift
     - SS
     - +1550.4
     - 0.0
     - -19.9
     - -41.2
   * - shift
     - FF
     - +1726.5
     - 0.0
     - -15.6
     - -33.4
   * - capture
     - SS
     - +1550.4
     - 0.0
     - -19.9
     - -41.2
   * - capture
     - FF
     - +1726.5
     - 0.0
     - -15.6
     - -33.4

.. list-table:: Cells and wires after place
   :header-rows: 1
   :widths: 2 5

   * - quantity
     - value
   * - standard cells
     - 106,637, 16,628.4 um2
   * - hold buffers
     - 0, 0.0 um2, 0.00% of cell area
   * - hold buffers added, removed
     - 0 added, 0 removed
   * - hold buffers by the stage that added them
     - none
   * - wire length
     - not routed
   * - half-perimeter of the nets' pins
     - 1,035,705 um over 114,048 nets

.. list-table:: Units after place (um)
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - centre x, y
     - box
     - central box
   * - input and front end
     - 3,470
     - 638.3
     - 254.1, 37.3
     - 15.8, 1.4 to 305.3, 104.8
     - 130.4, 6.1 to 299.5, 63.0
   * - line buffers and their control
     - 4,057
     - 742.3
     - 69.7, 84.9
     - 1.2, 1.4 to 266.7, 105.6
     - 10.7, 45.5 to 254.8, 104.9
   * - transform pool
     - 52,849
     - 8,749.6
     - 116.4, 45.6
     - 1.2, 1.1 to 248.0, 105.6
     - 8.2, 5.3 to 232.1, 88.4
   * - overlap-add
     - 14,373
     - 2,409.8
     - 187.2, 74.9
     - 2.1, 8.9 to 271.3, 105.6
     - 36.1, 26.3 to 260.9, 103.8
   * - normalize and output FIFO
     - 6,959
     - 1,317.6
     - 285.8, 77.1
     - 229.8, 2.7 to 306.0, 107.5
     - 264.9, 48.7 to 303.3, 104.4
   * - register bank
     - 6,618
     - 1,192.1
     - 276.3, 22.3
     - 242.5, 1.1 to 306.0, 54.3
     - 252.1, 3.4 to 303.4, 43.6
   * - TAP and MBIST
     - 917
     - 161.6
     - 265.6, 80.5
     - 257.0, 32.1 to 273.2, 101.2
     - 258.6, 67.6 to 271.3, 97.6
   * - outside the units
     - 17,394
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
     - +0.4
     - 0.0
     - +12.7
     - 0.0
   * - func
     - FF
     - +183.8
     - 0.0
     - -1.1
     - -1.5
   * - mbist
     - SS
     - +0.4
     - 0.0
     - +12.7
     - 0.0
   * - mbist
     - FF
     - +183.8
     - 0.0
     - -1.1
     - -1.5
   * - shift
     - SS
     - +1513.8
     - 0.0
     - +19.4
     - 0.0
   * - shift
     - FF
     - +1709.1
     - 0.0
     - -2.8
     - -2.8
   * - capture
     - SS
     - +1513.8
     - 0.0
     - +12.7
     - 0.0
   * - capture
     - FF
     - +1709.1
     - 0.0
     - -2.8
     - -4.4

.. list-table:: Cells and wires after cts
   :header-rows: 1
   :widths: 2 5

   * - quantity
     - value
   * - standard cells
     - 118,422, 17,679.5 um2
   * - hold buffers
     - 8,858, 672.2 um2, 3.80% of cell area
   * - hold buffers added, removed
     - 8,858 added, 0 removed
   * - hold buffers by the stage that added them
     - cts 8,858
   * - wire length
     - not routed
   * - half-perimeter of the nets' pins
     - 1,100,170 um over 125,788 nets

.. list-table:: Units after cts (um)
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - centre x, y
     - box
     - central box
   * - input and front end
     - 3,451
     - 636.3
     - 253.8, 37.4
     - 15.8, 1.4 to 305.3, 104.8
     - 127.2, 6.1 to 299.4, 63.3
   * - line buffers and their control
     - 4,031
     - 740.7
     - 68.8, 85.0
     - 1.2, 1.4 to 266.7, 105.6
     - 10.7, 45.5 to 254.3, 104.9
   * - transform pool
     - 51,781
     - 8,645.3
     - 116.3, 45.7
     - 1.2, 1.1 to 248.0, 105.6
     - 8.2, 5.3 to 232.1, 88.7
   * - overlap-add
     - 14,282
     - 2,400.1
     - 187.1, 74.9
     - 2.1, 8.9 to 271.3, 105.6
     - 36.1, 26.3 to 260.5, 104.1
   * - normalize and output FIFO
     - 6,805
     - 1,302.6
     - 285.7, 77.1
     - 229.8, 2.7 to 306.0, 107.5
     - 264.7, 48.5 to 303.0, 104.4
   * - register bank
     - 6,553
     - 1,183.3
     - 276.3, 22.2
     - 242.5, 1.1 to 306.0, 54.3
     - 252.1, 3.4 to 303.5, 43.6
   * - TAP and MBIST
     - 922
     - 161.8
     - 265.6, 80.5
     - 257.0, 32.1 to 273.2, 101.2
     - 258.6, 67.4 to 271.3, 97.3
   * - outside the units
     - 30,597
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
     - +5.9
     - 0.0
     - +17.2
     - 0.0
   * - func
     - FF
     - +182.7
     - 0.0
     - -1.6
     - -1.6
   * - mbist
     - SS
     - +5.9
     - 0.0
     - +17.2
     - 0.0
   * - mbist
     - FF
     - +182.7
     - 0.0
     - -1.6
     - -1.6
   * - shift
     - SS
     - +1535.1
     - 0.0
     - +19.9
     - 0.0
   * - shift
     - FF
     - +1720.7
     - 0.0
     - -13.0
     - -63.9
   * - capture
     - SS
     - +1535.1
     - 0.0
     - +17.2
     - 0.0
   * - capture
     - FF
     - +1720.7
     - 0.0
     - -13.0
     - -65.5

.. list-table:: Cells and wires after grt
   :header-rows: 1
   :widths: 2 5

   * - quantity
     - value
   * - standard cells
     - 122,468, 18,023.7 um2
   * - hold buffers
     - 12,904, 1,001.5 um2, 5.56% of cell area
   * - hold buffers added, removed
     - 4,046 added, 0 removed
   * - hold buffers by the stage that added them
     - cts 8,858, grt 4,046
   * - wire length
     - 1,440,307 um (global route)
   * - half-perimeter of the nets' pins
     - 1,103,473 um over 129,834 nets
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
     - 3,451
     - 636.3
     - 253.8, 37.4
     - 15.8, 1.4 to 305.3, 104.8
     - 127.2, 6.1 to 299.4, 63.3
   * - line buffers and their control
     - 4,031
     - 741.1
     - 68.8, 85.0
     - 1.2, 1.4 to 266.7, 105.6
     - 10.7, 45.5 to 254.3, 104.9
   * - transform pool
     - 51,781
     - 8,648.3
     - 116.2, 45.7
     - 1.2, 1.1 to 248.0, 105.6
     - 8.2, 5.3 to 232.1, 88.7
   * - overlap-add
     - 14,282
     - 2,402.2
     - 187.0, 74.9
     - 2.1, 8.9 to 271.3, 105.6
     - 36.1, 26.3 to 260.5, 104.1
   * - normalize and output FIFO
     - 6,805
     - 1,302.4
     - 285.7, 77.1
     - 229.8, 2.7 to 306.0, 107.5
     - 264.7, 48.5 to 303.0, 104.4
   * - register bank
     - 6,553
     - 1,183.3
     - 276.3, 22.2
     - 242.5, 1.1 to 306.0, 54.3
     - 252.1, 3.4 to 303.5, 43.6
   * - TAP and MBIST
     - 922
     - 161.8
     - 265.6, 80.5
     - 257.0, 32.1 to 273.2, 101.2
     - 258.6, 67.4 to 271.3, 97.3
   * - outside the units
     - 34,643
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
     - +22.8
     - 0.0
     - +22.1
     - 0.0
   * - func
     - FF
     - +183.6
     - 0.0
     - +4.7
     - 0.0
   * - mbist
     - SS
     - +22.8
     - 0.0
     - +22.1
     - 0.0
   * - mbist
     - FF
     - +183.6
     - 0.0
     - +4.7
     - 0.0
   * - shift
     - SS
     - +1546.9
     - 0.0
     - +9.1
     - 0.0
   * - shift
     - FF
     - +1726.3
     - 0.0
     - +5.3
     - 0.0
   * - capture
     - SS
     - +1546.9
     - 0.0
     - +9.1
     - 0.0
   * - capture
     - FF
     - +1726.3
     - 0.0
     - +4.7
     - 0.0

.. list-table:: Cells and wires after route
   :header-rows: 1
   :widths: 2 5

   * - quantity
     - value
   * - standard cells
     - 122,468, 18,023.7 um2
   * - hold buffers
     - 12,904, 1,001.5 um2, 5.56% of cell area
   * - hold buffers added, removed
     - 0 added, 0 removed
   * - hold buffers by the stage that added them
     - cts 8,858, grt 4,046
   * - wire length
     - 1,208,097 um (routed)
   * - half-perimeter of the nets' pins
     - 1,103,473 um over 129,834 nets

.. list-table:: Units after route (um)
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - centre x, y
     - box
     - central box
   * - input and front end
     - 3,451
     - 636.3
     - 253.8, 37.4
     - 15.8, 1.4 to 305.3, 104.8
     - 127.2, 6.1 to 299.4, 63.3
   * - line buffers and their control
     - 4,031
     - 741.1
     - 68.8, 85.0
     - 1.2, 1.4 to 266.7, 105.6
     - 10.7, 45.5 to 254.3, 104.9
   * - transform pool
     - 51,781
     - 8,648.3
     - 116.2, 45.7
     - 1.2, 1.1 to 248.0, 105.6
     - 8.2, 5.3 to 232.1, 88.7
   * - overlap-add
     - 14,282
     - 2,402.2
     - 187.0, 74.9
     - 2.1, 8.9 to 271.3, 105.6
     - 36.1, 26.3 to 260.5, 104.1
   * - normalize and output FIFO
     - 6,805
     - 1,302.4
     - 285.7, 77.1
     - 229.8, 2.7 to 306.0, 107.5
     - 264.7, 48.5 to 303.0, 104.4
   * - register bank
     - 6,553
     - 1,183.3
     - 276.3, 22.2
     - 242.5, 1.1 to 306.0, 54.3
     - 252.1, 3.4 to 303.5, 43.6
   * - TAP and MBIST
     - 922
     - 161.8
     - 265.6, 80.5
     - 257.0, 32.1 to 273.2, 101.2
     - 258.6, 67.4 to 271.3, 97.3
   * - outside the units
     - 34,643
     - 
     - 
     - 
     - 

eco_shift
~~~~~~~~~

Timed with propagated clocks and the extraction with the platform's rcx rules.

.. list-table:: Timing after eco_shift (ps)
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
   * - func
     - SS
     - +14.4
     - 0.0
     - +22.1
     - 0.0
   * - func
     - FF
     - +183.7
     - 0.0
     - +4.7
     - 0.0
   * - mbist
     - SS
     - +14.4
     - 0.0
     - +22.1
     - 0.0
   * - mbist
     - FF
     - +183.7
     - 0.0
     - +4.7
     - 0.0
   * - shift
     - SS
     - +1552.7
     - 0.0
     - +29.0
     - 0.0
   * - shift
     - FF
     - +1728.7
     - 0.0
     - +14.2
     - 0.0
   * - capture
     - SS
     - +1552.7
     - 0.0
     - +22.1
     - 0.0
   * - capture
     - FF
     - +1728.7
     - 0.0
     - +4.7
     - 0.0

.. list-table:: Cells and wires after eco_shift
   :header-rows: 1
   :widths: 2 5

   * - quantity
     - value
   * - standard cells
     - 124,799, 18,208.4 um2
   * - hold buffers
     - 15,235, 1,186.2 um2, 6.51% of cell area
   * - hold buffers added, removed
     - 2,331 added, 0 removed
   * - hold buffers by the stage that added them
     - cts 8,858, grt 4,046, eco_shift 2,331
   * - wire length
     - 1,209,884 um (routed)
   * - half-perimeter of the nets' pins
     - 1,105,167 um over 132,165 nets

.. list-table:: Units after eco_shift (um)
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - centre x, y
     - box
     - central box
   * - input and front end
     - 3,451
     - 636.3
     - 253.8, 37.4
     - 15.8, 1.4 to 305.3, 104.8
     - 127.2, 6.1 to 299.4, 63.3
   * - line buffers and their control
     - 4,031
     - 741.1
     - 68.8, 85.0
     - 1.2, 1.4 to 266.7, 105.6
     - 10.7, 45.5 to 254.3, 104.9
   * - transform pool
     - 51,781
     - 8,648.3
     - 116.2, 45.7
     - 1.2, 1.1 to 248.0, 105.6
     - 8.2, 5.3 to 232.1, 88.7
   * - overlap-add
     - 14,282
     - 2,402.2
     - 187.0, 74.9
     - 2.1, 8.9 to 271.3, 105.6
     - 36.1, 26.3 to 260.5, 104.1
   * - normalize and output FIFO
     - 6,805
     - 1,302.4
     - 285.7, 77.1
     - 229.8, 2.7 to 306.0, 107.5
     - 264.7, 48.5 to 303.0, 104.4
   * - register bank
     - 6,553
     - 1,183.3
     - 276.3, 22.2
     - 242.5, 1.1 to 306.0, 54.3
     - 252.1, 3.4 to 303.5, 43.6
   * - TAP and MBIST
     - 922
     - 161.8
     - 265.6, 80.5
     - 257.0, 32.1 to 273.2, 101.2
     - 258.6, 67.4 to 271.3, 97.3
   * - outside the units
     - 36,974
     - 
     - 
     - 
     - 

eco_capture
~~~~~~~~~~~

Timed with propagated clocks and the extraction with the platform's rcx rules.

.. list-table:: Timing after eco_capture (ps)
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
   * - func
     - SS
     - +11.2
     - 0.0
     - +29.0
     - 0.0
   * - func
     - FF
     - +183.7
     - 0.0
     - +14.2
     - 0.0
   * - mbist
     - SS
     - +11.2
     - 0.0
     - +29.0
     - 0.0
   * - mbist
     - FF
     - +183.7
     - 0.0
     - +14.2
     - 0.0
   * - shift
     - SS
     - +1550.3
     - 0.0
     - +29.0
     - 0.0
   * - shift
     - FF
     - +1729.6
     - 0.0
     - +14.2
     - 0.0
   * - capture
     - SS
     - +1550.3
     - 0.0
     - +29.0
     - 0.0
   * - capture
     - FF
     - +1729.6
     - 0.0
     - +14.2
     - 0.0

.. list-table:: Cells and wires after eco_capture
   :header-rows: 1
   :widths: 2 5

   * - quantity
     - value
   * - standard cells
     - 125,134, 18,235.4 um2
   * - hold buffers
     - 15,570, 1,213.2 um2, 6.65% of cell area
   * - hold buffers added, removed
     - 335 added, 0 removed
   * - hold buffers by the stage that added them
     - cts 8,858, grt 4,046, eco_shift 2,331, eco_capture 335
   * - wire length
     - 1,210,164 um (routed)
   * - half-perimeter of the nets' pins
     - 1,105,443 um over 132,500 nets

.. list-table:: Units after eco_capture (um)
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - centre x, y
     - box
     - central box
   * - input and front end
     - 3,451
     - 636.3
     - 253.8, 37.4
     - 15.8, 1.4 to 305.3, 104.8
     - 127.2, 6.1 to 299.4, 63.3
   * - line buffers and their control
     - 4,031
     - 741.1
     - 68.8, 85.0
     - 1.2, 1.4 to 266.7, 105.6
     - 10.7, 45.5 to 254.3, 104.9
   * - transform pool
     - 51,781
     - 8,648.3
     - 116.2, 45.7
     - 1.2, 1.1 to 248.0, 105.6
     - 8.2, 5.3 to 232.1, 88.7
   * - overlap-add
     - 14,282
     - 2,402.2
     - 187.0, 74.9
     - 2.1, 8.9 to 271.3, 105.6
     - 36.1, 26.3 to 260.5, 104.1
   * - normalize and output FIFO
     - 6,805
     - 1,302.4
     - 285.7, 77.1
     - 229.8, 2.7 to 306.0, 107.5
     - 264.7, 48.5 to 303.0, 104.4
   * - register bank
     - 6,553
     - 1,183.3
     - 276.3, 22.2
     - 242.5, 1.1 to 306.0, 54.3
     - 252.1, 3.4 to 303.5, 43.6
   * - TAP and MBIST
     - 922
     - 161.8
     - 265.6, 80.5
     - 257.0, 32.1 to 273.2, 101.2
     - 258.6, 67.4 to 271.3, 97.3
   * - outside the units
     - 37,309
     - 
     - 
     - 
     - 

eco_func
~~~~~~~~

Timed with propagated clocks and the extraction with the platform's rcx rules.

.. list-table:: Timing after eco_func (ps)
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
   * - func
     - SS
     - +20.4
     - 0.0
     - +29.0
     - 0.0
   * - func
     - FF
     - +183.7
     - 0.0
     - +14.2
     - 0.0
   * - mbist
     - SS
     - +20.4
     - 0.0
     - +29.0
     - 0.0
   * - mbist
     - FF
     - +183.7
     - 0.0
     - +14.2
     - 0.0
   * - shift
     - SS
     - +1550.5
     - 0.0
     - +29.0
     - 0.0
   * - shift
     - FF
     - +1729.1
     - 0.0
     - +14.2
     - 0.0
   * - capture
     - SS
     - +1550.5
     - 0.0
     - +29.0
     - 0.0
   * - capture
     - FF
     - +1729.1
     - 0.0
     - +14.2
     - 0.0

.. list-table:: Cells and wires after eco_func
   :header-rows: 1
   :widths: 2 5

   * - quantity
     - value
   * - standard cells
     - 125,204, 18,241.5 um2
   * - hold buffers
     - 15,640, 1,218.7 um2, 6.68% of cell area
   * - hold buffers added, removed
     - 70 added, 0 removed
   * - hold buffers by the stage that added them
     - cts 8,858, grt 4,046, eco_shift 2,331, eco_capture 335, eco_func 70
   * - wire length
     - 1,210,239 um (routed)
   * - half-perimeter of the nets' pins
     - 1,105,513 um over 132,570 nets

.. list-table:: Units after eco_func (um)
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - centre x, y
     - box
     - central box
   * - input and front end
     - 3,451
     - 636.3
     - 253.8, 37.4
     - 15.8, 1.4 to 305.3, 104.8
     - 127.2, 6.1 to 299.4, 63.3
   * - line buffers and their control
     - 4,031
     - 741.1
     - 68.8, 85.0
     - 1.2, 1.4 to 266.7, 105.6
     - 10.7, 45.5 to 254.3, 104.9
   * - transform pool
     - 51,781
     - 8,648.7
     - 116.2, 45.7
     - 1.2, 1.1 to 248.0, 105.6
     - 8.2, 5.3 to 232.1, 88.7
   * - overlap-add
     - 14,282
     - 2,402.2
     - 187.0, 74.9
     - 2.1, 8.9 to 271.3, 105.6
     - 36.1, 26.3 to 260.5, 104.1
   * - normalize and output FIFO
     - 6,805
     - 1,302.4
     - 285.7, 77.1
     - 229.8, 2.7 to 306.0, 107.5
     - 264.7, 48.5 to 303.0, 104.4
   * - register bank
     - 6,553
     - 1,183.3
     - 276.3, 22.2
     - 242.5, 1.1 to 306.0, 54.3
     - 252.1, 3.4 to 303.5, 43.6
   * - TAP and MBIST
     - 922
     - 161.8
     - 265.6, 80.5
     - 257.0, 32.1 to 273.2, 101.2
     - 258.6, 67.4 to 271.3, 97.3
   * - outside the units
     - 37,379
     - 
     - 
     - 
     - 

eco_mbist
~~~~~~~~~

Timed with propagated clocks and the extraction with the platform's rcx rules.

.. list-table:: Timing after eco_mbist (ps)
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
   * - func
     - SS
     - +20.4
     - 0.0
     - +29.0
     - 0.0
   * - func
     - FF
     - +183.7
     - 0.0
     - +14.2
     - 0.0
   * - mbist
     - SS
     - +20.4
     - 0.0
     - +29.0
     - 0.0
   * - mbist
     - FF
     - +183.7
     - 0.0
     - +14.2
     - 0.0
   * - shift
     - SS
     - +1551.6
     - 0.0
     - +29.0
     - 0.0
   * - shift
     - FF
     - +1730.2
     - 0.0
     - +14.2
     - 0.0
   * - capture
     - SS
     - +1551.6
     - 0.0
     - +29.0
     - 0.0
   * - capture
     - FF
     - +1730.2
     - 0.0
     - +14.2
     - 0.0

.. list-table:: Cells and wires after eco_mbist
   :header-rows: 1
   :widths: 2 5

   * - quantity
     - value
   * - standard cells
     - 125,269, 18,246.7 um2
   * - hold buffers
     - 15,705, 1,223.9 um2, 6.71% of cell area
   * - hold buffers added, removed
     - 65 added, 0 removed
   * - hold buffers by the stage that added them
     - cts 8,858, grt 4,046, eco_shift 2,331, eco_capture 335, eco_func 70, eco_mbist 65
   * - wire length
     - 1,210,290 um (routed)
   * - half-perimeter of the nets' pins
     - 1,105,561 um over 132,635 nets

.. list-table:: Units after eco_mbist (um)
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - centre x, y
     - box
     - central box
   * - input and front end
     - 3,451
     - 636.3
     - 253.8, 37.4
     - 15.8, 1.4 to 305.3, 104.8
     - 127.2, 6.1 to 299.4, 63.3
   * - line buffers and their control
     - 4,031
     - 741.1
     - 68.8, 85.0
     - 1.2, 1.4 to 266.7, 105.6
     - 10.7, 45.5 to 254.3, 104.9
   * - transform pool
     - 51,781
     - 8,648.7
     - 116.2, 45.7
     - 1.2, 1.1 to 248.0, 105.6
     - 8.2, 5.3 to 232.1, 88.7
   * - overlap-add
     - 14,282
     - 2,402.2
     - 187.0, 74.9
     - 2.1, 8.9 to 271.3, 105.6
     - 36.1, 26.3 to 260.5, 104.1
   * - normalize and output FIFO
     - 6,805
     - 1,302.4
     - 285.7, 77.1
     - 229.8, 2.7 to 306.0, 107.5
     - 264.7, 48.5 to 303.0, 104.4
   * - register bank
     - 6,553
     - 1,183.3
     - 276.3, 22.2
     - 242.5, 1.1 to 306.0, 54.3
     - 252.1, 3.4 to 303.5, 43.6
   * - TAP and MBIST
     - 922
     - 161.8
     - 265.6, 80.5
     - 257.0, 32.1 to 273.2, 101.2
     - 258.6, 67.4 to 271.3, 97.3
   * - outside the units
     - 37,444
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
     - +20.4
     - 0.0
     - +29.0
     - 0.0
   * - func
     - FF
     - +183.7
     - 0.0
     - +14.2
     - 0.0
   * - mbist
     - SS
     - +20.4
     - 0.0
     - +29.0
     - 0.0
   * - mbist
     - FF
     - +183.7
     - 0.0
     - +14.2
     - 0.0
   * - shift
     - SS
     - +1551.6
     - 0.0
     - +29.0
     - 0.0
   * - shift
     - FF
     - +1730.2
     - 0.0
     - +14.2
     - 0.0
   * - capture
     - SS
     - +1551.6
     - 0.0
     - +29.0
     - 0.0
   * - capture
     - FF
     - +1730.2
     - 0.0
     - +14.2
     - 0.0

.. list-table:: Cells and wires after final
   :header-rows: 1
   :widths: 2 5

   * - quantity
     - value
   * - standard cells
     - 125,269, 18,246.7 um2
   * - hold buffers
     - 15,705, 1,223.9 um2, 6.71% of cell area
   * - hold buffers added, removed
     - 0 added, 0 removed
   * - hold buffers by the stage that added them
     - cts 8,858, grt 4,046, eco_shift 2,331, eco_capture 335, eco_func 70, eco_mbist 65
   * - wire length
     - 1,210,290 um (routed)
   * - half-perimeter of the nets' pins
     - 1,105,561 um over 132,635 nets

.. list-table:: Units after final (um)
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - centre x, y
     - box
     - central box
   * - input and front end
     - 3,451
     - 636.3
     - 253.8, 37.4
     - 15.8, 1.4 to 305.3, 104.8
     - 127.2, 6.1 to 299.4, 63.3
   * - line buffers and their control
     - 4,031
     - 741.1
     - 68.8, 85.0
     - 1.2, 1.4 to 266.7, 105.6
     - 10.7, 45.5 to 254.3, 104.9
   * - transform pool
     - 51,781
     - 8,648.7
     - 116.2, 45.7
     - 1.2, 1.1 to 248.0, 105.6
     - 8.2, 5.3 to 232.1, 88.7
   * - overlap-add
     - 14,282
     - 2,402.2
     - 187.0, 74.9
     - 2.1, 8.9 to 271.3, 105.6
     - 36.1, 26.3 to 260.5, 104.1
   * - normalize and output FIFO
     - 6,805
     - 1,302.4
     - 285.7, 77.1
     - 229.8, 2.7 to 306.0, 107.5
     - 264.7, 48.5 to 303.0, 104.4
   * - register bank
     - 6,553
     - 1,183.3
     - 276.3, 22.2
     - 242.5, 1.1 to 306.0, 54.3
     - 252.1, 3.4 to 303.5, 43.6
   * - TAP and MBIST
     - 922
     - 161.8
     - 265.6, 80.5
     - 257.0, 32.1 to 273.2, 101.2
     - 258.6, 67.4 to 271.3, 97.3
   * - outside the units
     - 37,444
     - 
     - 
     - 
     -
