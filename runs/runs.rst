Runs
====

One row for each run that decided something. Up to the clock tree trial, setup and hold are at the slow corner
with placement parasitics and ideal clocks, from ``scripts/report_timing.tcl`` (hold is not repaired before the
clock tree), and overflow is the global placer's final overflow. From the clock tree on, overflow is that of
global routing in tracks after its repair, and the timing figures are named in each row. Area is the design
area with macros and taps, as the flow reports it.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage
     - setup WNS func / mbist (ps)
     - setup TNS func (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - stand-in top
     - stand-in, six engines
     - detailed placement
     - -2.1 / not run
     - -0.004
     - not run
     - 0.099
     - not routed
     - not taken
     - flow_bringup.rst
   * - first placement
     - working tree, units not yet committed
     - detailed placement
     - -766.5 / not run
     - -4,817.9
     - not run
     - 0.099
     - not routed
     - not taken
     - first_placement.rst
   * - rst_n bound to its synchronizer
     - working tree, later
     - detailed placement
     - -261.0 / -260.5
     - -993.4
     - 7.4
     - not taken
     - not routed
     - not taken
     - first_placement.rst
   * - setup repair at placement
     - working tree, later
     - detailed placement
     - -69.2 / -69.2
     - -27.4
     - -19.7
     - 0.0997
     - not routed
     - 36,240
     - first_placement.rst
   * - high effort, chains stitched
     - working tree, later
     - detailed placement
     - +5.9 / -141.9
     - 0.0
     - 5.9
     - 0.0987
     - not routed
     - 35,133
     - first_placement.rst
   * - flow constraints with the macros' select free
     - working tree, later
     - detailed placement
     - -135.4 / -135.4
     - -1.5
     - -19.5
     - not taken
     - not routed
     - not taken
     - first_placement.rst
   * - commit 5ac0d1e, RTL exported
     - 5ac0d1e
     - detailed placement
     - +34.9 / +34.9 (worst clk endpoint)
     - 0.0
     - -19.4 (hresetn removal)
     - 0.0990
     - not routed
     - 34,631
     - first_placement.rst
   * - clock tree trial on the same placement
     - 5ac0d1e
     - clock tree with repair
     - +5.2 / +5.2 (propagated clocks)
     - 0.0
     - +7.6 (slow corner only)
     - 0.0990
     - not routed
     - not taken
     - first_placement.rst
   * - global route, 6 um channels
     - working tree
     - global route
     - +16.4 (repair at the tree, both corners)
     - 0.0
     - +10.0 (repair aim)
     - 1,455
     - not routed
     - 36,005
     - clock_tree_and_routing.rst
   * - routability aim 0.7 (grt7)
     - working tree
     - global route
     - +13.5 (repair at global route)
     - 0.0
     - +10.0 (repair aim)
     - 3
     - not routed
     - not taken
     - clock_tree_and_routing.rst
   * - first routed layout (grt4)
     - working tree
     - final
     - +11.5 (func, slow, extracted)
     - 0.0
     - +6.9 (func, fast, extracted)
     - 1,573
     - 0 (router)
     - 35,875
     - clock_tree_and_routing.rst
   * - first whole sign-off
     - working tree with the output FIFO change
     - final
     - +35.5 / +35.5 (sign-off, SS)
     - 0.0
     - +7.8 (func, FF); shift and capture -115.5 (SS)
     - 33
     - 0 (router), deck passed
     - 36,598
     - clock_tree_and_routing.rst
   * - final layout: hclk balanced, 15 ps hold margin
     - same
     - final
     - +34.7 / +34.7 (sign-off, SS)
     - 0.0
     - +10.3 (func, FF); +2.3 (shift and capture, FF)
     - 80
     - 0 (router), deck passed
     - 36,778
     - clock_tree_and_routing.rst
   * - eight engines, fixed 1.6:1 outline (grt14)
     - dbe291f
     - global route, routed in detail for DRC
     - +13.8 (repair at global route) / not run
     - 0.0
     - +15.0 (repair aim, fast corner)
     - 0
     - 0 (router)
     - 34,972
     - global_route.rst
   * - post-route ECO on the twelve-engine final layout
     - that of the twelve-engine final layout
     - ECO, final
     - +21.0 flow, +29.2 sign-off (func, SS)
     - 0.0
     - +14.0 flow, +13.5 sign-off (every mode, FF)
     - 80
     - 0 (router); deck not run
     - 36,949
     - eco.rst
   * - eight-engine layout with the post-route ECO
     - 823b4de (netlist of dbe291f, the same byte for byte)
     - ECO, final
     - +20.4 flow, +25.1 sign-off (func, SS)
     - 0.0
     - +14.2 flow, +14.0 sign-off (every mode, FF)
     - 0
     - 0 (router), deck passed
     - 35,195
     - final_layout.rst
   * - release 1.0 (make signoff --record, then --release)
     - 9655e67 (RTL of 823b4de)
     - final, sign-off
     - +25.1 sign-off (func, SS)
     - 0.0
     - +14.0 sign-off (every mode, FF)
     - 0
     - 0 (router), deck passed
     - 35,195
     - release.rst
   * - release 1.0.1 (make signoff --record, then --release and make views)
     - 4b7c213 (RTL of 823b4de)
     - final, sign-off
     - +25.1 sign-off (func, SS)
     - 0.0
     - +14.0 sign-off (every mode, FF)
     - 0
     - 0 (router), deck passed
     - 35,195
     - release.rst
   * - DRC on further seeds of the release layout
     - 9655e67 (layout of 1.0 and 1.0.1)
     - final, drc check only
     - not timed
     - not timed
     - not timed
     - not routed again
     - 0 markers in every run
     - 35,195
     - drc_windows.rst
   * - setup paths of release 1.0.1 (make setup-paths on sign-off's database)
     - 4b7c213 (layout of 1.0 and 1.0.1)
     - final, func at SS
     - +25.1 sign-off
     - 0.0
     - not timed
     - not routed again
     - not checked
     - 35,195
     - setup_baseline.rst
   * - layout rework trials 1 to 22 (placement bounds, hold repair, clock slew, scan runs by leaf)
     - 823b4de (netlist of dbe291f)
     - global route, then final for the routed trials
     - +19.8 to +57.7 flow (func, SS)
     - 0.0
     - +5.2 to +15.1 flow (FF)
     - 0 to 145
     - not checked
     - about 35,200
     - layout_rework.rst
   * - release 1.1 (make signoff --record, then --release and make views)
     - 3fde90f (RTL of 823b4de)
     - final, sign-off
     - +58.3 sign-off (func, SS)
     - 0.0
     - +13.2 sign-off (shift and capture, FF), +13.6 (func, mbist)
     - 0
     - 0 (router), deck passed
     - 35,080
     - release.rst, layout_rework.rst
   * - ECO trials A to H (extraction, threshold recovery) on release 1.1's routed database
     - 3fde90f to 1d9829a (RTL of 823b4de)
     - final
     - +53.3 to +61.3 sign-off or flow (func, SS)
     - 0.0
     - +11.5 to +15.1 (FF)
     - 0
     - not checked
     - not read
     - eco_rework.rst
   * - release 1.1.1 (make signoff --record, then --release and make views)
     - 1d9829a (RTL of 823b4de); views again at ff7e51b
     - final, sign-off
     - +60.0 sign-off (func, SS)
     - 0.0
     - +15.1 sign-off (every mode, FF)
     - 0
     - 0 (router), deck passed
     - 35,081
     - release.rst, eco_rework.rst
   * - release 1.1.2 (make signoff --record, then --release and make views, in sequence)
     - 8720ae9 (RTL of 823b4de)
     - final, sign-off
     - +60.0 sign-off (func, SS)
     - 0.0
     - +15.1 sign-off (every mode, FF)
     - 0
     - 0 (router), deck passed
     - 35,081
     - release.rst
   * - release 1.2 trials 1, 0, V1, V2, T3, T4, A2, C2, C3, C4 (spares, revision cells, repair price, clock advance,
       chain ends)
     - working tree of 8597a49 to c2a8905
     - clock tree to final, each as far as it read well
     - -6.4 to +46.7 routed or final (flow, func SS)
     - 0.0 after the ECO
     - +9.4 to +15.0 (flow, FF)
     - not taken
     - not taken
     - not taken
     - layout_1_2.rst
   * - release 1.2 (make signoff --record, then --release and make views)
     - 3c74ba9 (RTL with revision cells)
     - final, sign-off
     - +47.4 sign-off (func, SS)
     - 0.0
     - +15.0 sign-off (every mode, FF)
     - 1 track with free tracks
     - 0 (router), deck passed
     - 35,303
     - release.rst, layout_1_2.rst, metal_eco.rst
   * - speed grade trials G0 to G2 (layout at 0.893 ns)
     - release 1.2's RTL, working tree of 1742574 to 9c9c92b
     - clock tree to final, each as far as it read well
     - -3.0 to +20.1 routed, +6.7 and +9.9 final (flow, func SS at 0.893 ns)
     - 0.0 after the ECO
     - +14.4 to +15.0 (flow, FF)
     - 1 track with free tracks (global route)
     - 0 (router)
     - 35,673 (G2)
     - layout_1_3.rst
   * - release 1.3 (make signoff --record, make signoff-grade --record, --release, make views)
     - 9c9c92b (release 1.2's RTL)
     - final, sign-off at 0.943 and 0.893 ns
     - +59.9 (dnr) and +9.9 (dnr-grade) sign-off (func, SS)
     - 0.0
     - +15.0 sign-off (every mode, FF, both)
     - 1 track with free tracks; 20 edges of 1 track after the ECO's last incremental route
     - 0 (router), deck passed
     - 35,673
     - release.rst, layout_1_3.rst, metal_eco.rst
   * - register bank mends, first layout (make signoff --record at 932a5ad)
     - 932a5ad (mended RTL)
     - final, sign-off partial (process killed for memory after the ir check)
     - +60.0 sign-off (func, SS); +10.0 flow at the grade
     - 0.0
     - +15.1 sign-off (every mode, FF)
     - 6 tracks on 6 edges (global route)
     - 0 (router); deck not run
     - 35,345
     - bank_faults.rst (electrical failed: 4 pins of test_mode's fanout over the slew limit)
   * - release 1.3.1 (make signoff --record, make signoff-grade --record, --release, make views)
     - eaad37d and 1ae10d1 (mended RTL)
     - final, sign-off at 0.943 and 0.893 ns
     - +60.0 (dnr) and +10.0 (dnr-grade) sign-off (func, SS)
     - 0.0
     - +15.1 sign-off (every mode, FF)
     - 6 tracks on 6 edges; 16 edges of 1 track after the ECO's last incremental route
     - 0 (router), deck passed
     - 35,345
     - release.rst, bank_faults.rst
