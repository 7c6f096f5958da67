Layout of release 1.2
=====================

Release 1.2 lays out the design again with 80 clusters of spare cells over the band and revision cells for the
version fields (doc/plan.rst, Spare cells and Revision cells), the scan-branch hold split and the threshold
recovery's hold floor. The outline, macro row, placement bounds, constraints and limits are release 1.1.2's. The
figures below are the flow's own (the ECO stage's timing report, one mode and corner a session) unless they name
sign-off; release 1.2's sign-off figures are in runs/release.rst.

The netlist
-----------

The revision cells change the RTL of the register bank and the TAP only, but synthesis gives another netlist: 94,887
cells against 94,173 (30,615.9 against 30,466.1 um2), with the pool 570 cells and normalize 98 cells larger.
Synthesis is repeatable and does not follow the thread count: release 1.1.2's RTL gives release 1.1.2's netlist
(md5 3c60abcc) at four threads and at eight, and the new RTL gives one netlist at both. On the new netlist, and
before any change to the flow, the global route's repair ended at -1.0 ps without spares against +31.3 ps on release
1.1.2, so the flow of release 1.1 no longer reached its setup aim.

Trials
------

Each trial ran from synthesis in a build folder of its own at four layout threads. "Tree" is the worst func
setup after the repair behind the clock tree (placement wires), "global route" the worst after the global-route
repair (its own estimate), "route" the worst on the routed database before the ECO (extracted), and the last column
the ECO stage's final report.

.. list-table:: Trials of release 1.2 (func setup at SS and hold at FF, ps)
   :header-rows: 1

   * - trial
     - change against the one before
     - tree
     - global route
     - route
     - after the ECO (setup / hold)
   * - 1.1.2
     - release layout, netlist without revision cells
     - -12.5
     - +45.9
     - +34.3
     - +57.3 / +15.1
   * - 1
     - revision cells, 84 spare clusters placed FIRM before global placement
     - -24.5
     - -17.8
     - -6.4
     - +14.5 after the first round's repair; stopped
   * - 0
     - no spares (to tell the netlist from the spares)
     - -25.7
     - -1.0
     - not routed
     - not run
   * - V1
     - 80 spare clusters placed after global placement, ahead of legalization
     - -37.5
     - +2.2
     - not read
     - +28.4 / +9.4 after the first round; stopped
   * - V2
     - the repairs price 1% of the period at 10% of cell area (``REPAIR_TOOL_ARGS``)
     - -5.3
     - +8.1
     - +24.5
     - +28.7 / +15.0
   * - T3, T4
     - V2 with the tree builder's clock-gate copies, or a skew bound of 50 ps
     - -5.3
     - +8.1
     - not read
     - stopped: the tree and every figure equal V2's
   * - A2
     - V2 with the shrink unit's coefficient registers one tree level earlier (``flow/clock_advance.tcl``)
     - +21.9
     - +31.6
     - +38.8
     - +46.6 / +15.0
   * - C2
     - A2 with pin swaps allowed in the ECO's setup repair
     - as A2
     - as A2
     - +38.8
     - stopped: the first round's repair ended at the same +46.9 ps
   * - C3
     - A2 with the scan runs' reorder keeping synchronizer first stages off their ends (after the tree)
     - -38.0
     - +10.9
     - not read
     - stopped
   * - C4
     - A2 with that edit made on the routed database, as the first step of the ECO (``flow/chain_ends.tcl``)
     - as A2
     - as A2
     - +38.8
     - +46.7 / +15.0

Trial 1 placed the clusters before the timing-driven global placement, and trial 0 shows that the netlist alone
lost most of the setup. Placed after global placement (V1), the spares cost nothing against trial 0 at the global
route. Between trials the placement and the repairs move by tens of picoseconds on changes that touch a few nets
(C3 against A2), so each trial was judged on its own worst paths, not on its figure alone.

In V2 the tree builder reported "No skew on purpose: hold at a clock gate or a port is not checked or cannot be
mended" (CTS-0925), as in every trial with spares, against "no tree with skew on purpose kept to its limit" in
trial 0, where no tree with skew on purpose kept its limit either. T3 and T4 left the tree unchanged.

On V2's routed database the launch probe (runs/launch_probe.tcl, in an earlier form that wrote its 300 lines and
then stopped on an end at a port, which the committed form passes by) found that 182 of the 300 worst func ends at SS
start at the shrink unit's coefficient registers, whose clock trailed the stage registers they feed by about 60 ps,
while the paths into them kept over 118 ps. The 140 registers sit behind one clock gate, whose subtree the builder
made four levels deep. Taking out the level that drives buffers only (A2) moved the tree's repair from -5.3 to +21.9
ps and the routed worst from +24.5 to +38.8 ps. On A2's routed database 125 of the 300 worst ends still start
there, and 72 on the final layout (with sign-off's parasitics), where their launch clock still trails by about
47 ps (Worst paths). The next ends start at
the overlap-add's window_add and normalize's square_gain registers on the main tree, where taking out a level would
move thousands of other registers, and were left.

Release 1.2 is C4 with the spare tie nets renamed (spare_cNNN_low_K, since sign-off's netlist reader refused a net
and a cell of one name) and with no other change to the flow: its ECO report reads the same func figures as C4.

Stages against release 1.1.1
----------------------------

runs/release_1_2_stages.rst has the stage tables of release 1.2 (make stage-report on the release build), and
runs/release_1_1_1_stages.rst those of release 1.1.1, both on OpenROAD's extraction for the routed stages. The cost
of the spares cannot be told apart from that of the new netlist stage by stage, since trial 0 stopped at the global
route; against 1.1.1:

.. list-table:: Worst func setup at SS, worst hold at FF, hold buffers and wire (ps, um)
   :header-rows: 1

   * - stage
     - setup 1.1.1
     - setup 1.2
     - hold 1.1.1
     - hold 1.2
     - hold buffers 1.1.1
     - hold buffers 1.2
     - wire 1.1.1
     - wire 1.2
   * - place
     - -32.9
     - -5.1
     - -3.2
     - -8.0
     - 2
     - 2
     - not routed
     - not routed
   * - cts
     - -2.2
     - +21.8
     - -7.0
     - +1.3
     - 5,606
     - 3,616
     - not routed
     - not routed
   * - grt
     - +18.8
     - +21.4
     - -6.5
     - +0.2
     - 9,939
     - 7,649
     - 1,600,680
     - 1,609,480
   * - route
     - +34.3
     - +38.8
     - -1.3
     - +0.5
     - 9,939
     - 7,649
     - 1,378,262
     - 1,378,375
   * - ECO round 1
     - +54.4
     - +46.2
     - +14.6
     - +14.6
     - 10,049
     - 7,771
     - 1,379,097
     - 1,379,142
   * - final
     - +57.3
     - +46.7
     - +15.1
     - +15.0
     - 10,058 (3.76%)
     - 7,780 (2.94%)
     - 1,379,110
     - 1,379,101

The new layout reaches the route with 4.5 ps more setup and far fewer hold buffers, but its ECO gains 7.9 ps where
1.1.1's gained 23 ps: the ECO's setup repair stopped on the shrink paths, whose arithmetic is already fast cells and
whose clock it does not move. The global route's final report had 4 tracks over the reserved capacity on 4 gcell edges (3 on M2, 1 on M4),
and its last incremental route 1 track on 1 edge, all with free tracks, against none on 1.1.1; the tightest gcell is
at 108% of what detailed routing fills (135.7, 46.7 um, in the pool), and detailed routing ended clean. Power at the
workload read 87.8 mW at sign-off against 88.0 mW, with the spares' leakage in it.

Worst paths
-----------

runs/worst_paths_probe.tcl on the final database of the release build with sign-off's parasitics (func at SS, each
mode at FF). The three worst func setup paths start at the shrink unit's coefficient registers and end at stage 3
entries of the pool. Their launch clock still trails the capture by 47 to 48 ps after the clock advance, and their
data paths are 793 to 802 ps of arithmetic over 31 to 35 cells:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - from
     - to
     - launch / capture clock (ps)
     - data (ps)
   * - +46.7
     - u_core.u_pool.u_shrink.multiplier[0].coefficient[19]
     - u_core.u_pool.stage[3].entry[14].value[19]
     - 315.5 / 267.4
     - 802.0
   * - +54.1
     - u_core.u_pool.u_shrink.multiplier[3].coefficient[14]
     - u_core.u_pool.stage[3].entry[17].value[18]
     - 314.4 / 268.5
     - 796.1
   * - +54.3
     - u_core.u_pool.u_shrink.multiplier[0].coefficient[19]
     - u_core.u_pool.stage[3].entry[14].value[18]
     - 315.5 / 268.4
     - 792.8

The worst hold path is the same in every mode at FF, +15.0 ps from u_core.u_pool.window[59].value[14] to
u_core.u_pool.stage[1].entry[59].value[14] (launch clock 151.3 ps, capture 184.5 ps, 58.7 ps of data through the
hold repair's delay cells), the ECO's hold margin. The next are +15.5 ps (u_regs.held_offset[62] to
snap_offset[30]) in func and mbist and +15.2 ps (u_core.u_status.stat_req to u_regs.u_stat_sync.stage1) in shift
and capture. The probe's session reads func setup 0.7 ps under sign-off's +47.4 ps.

What each change gained
-----------------------

.. list-table::
   :header-rows: 1

   * - change
     - gain (trial, flow figures)
   * - spares after global placement, not before
     - +20 ps at the global route (V1 against trial 1), none against no spares (V1 against trial 0)
   * - repair price of 10% of area for 1% of the period
     - +5.9 ps at the global route (V2 against V1)
   * - clock advance of the shrink coefficient registers
     - +23.5 ps at the global route, +14.3 ps on the routed database, +17.9 ps after the ECO (A2 against V2)
   * - scan-branch hold split
     - 62 hold cells still drive a scan input with functional pins, against 156 on release 1.1.1
   * - hold floor of the threshold recovery
     - worst hold +15.0 ps at FF after every pass of the recovery, in every mode

Spares
------

``make check-spares`` on the final DEF of release 1.2 (runs/release.rst):

.. code-block:: text

   spares: 1360 cells and 320 tie cells in 80 clusters, 199.5 + 14.0 = 213.5 um2
   standard cells without spares: 121690 cells, 18144.3 um2
   spare share: 1.18% (limits 1% to 2%)
   ao22   AO22x1_ASAP7_75t_L         80     18.79  u_core.u_input._1040_ (1.59, 76.55), spare_c060_ao22_0
   xnor2  XNOR2x2_ASAP7_75t_L        80     18.25  u_core.u_input._1040_ (1.59, 76.55), spare_c060_xnor2_0
   PASS every standard cell within 20 um of a spare of each type, revision pairs within 5 um

The worst distances of the 13 types lie between 16.06 um (sdfh) and 18.79 um (ao22), at cells on the west edge
and in the pool. The 12 revision pairs stand 0.22 to 0.97 um apart, each 0.30 to 2.75 um from its load. Counted as
the specification's outline counts it (cells, taps and macros over the core less the keep-out, 57,237.6 um2), the
utilization of the final layout is 61.30% without the spares and 61.68% with them.

The check was seen to fail on a DEF of release 1.1.2 with a grid of added clusters from which one cluster on the
band's south edge was taken out: every type was then over the limit, for example
``FAIL inv: u_regs._4008_ is 25.37 um from the nearest spare, over 20 um``. A missing cluster inside the grid did
not fail it, since its neighbours still covered that place.

.. list-table:: Clusters in each placement bound (final DEF)
   :header-rows: 1

   * - bound
     - unit cells
     - clusters
     - per 1,000 cells
   * - front
     - 3,398
     - 4
     - 1.18
   * - lines
     - 4,441
     - 3
     - 0.68
   * - ola
     - 16,835
     - 11
     - 0.65
   * - output
     - 7,721
     - 8
     - 1.04
   * - control
     - 4,056
     - 4
     - 0.99

What the checks say about the spares, on release 1.2's sign-off run: the structure check lists no spare (it reports
only the 17 latches, 1 constant output and 18 unread inputs that the configuration lists), equiv and rtl prove the
final netlist with the spares in it against the synthesized netlist and the RTL, lvs traces every spare pin to its
net, power counts the spares' leakage with the rest, and the scan shift runs every chain with the 160 spare flops
named off the chains by their entry in flow/scan_exclude.txt. The placed-design check sets aside the 160 unclocked
pins of spare flops only where a tie cell holds them low; with one spare flop's clock moved to an open
net it failed (``FAIL spare flops with an unclocked pin that is not tied low``). The chain view fails when the spare
entry is taken out of the list (``FAIL 160 scan flops are on no chain``). The views were written from the final
database with the spares in it (runs/release.rst). No check has an entry for the spares beyond the scan list's.

Hold cells on the scan branch
-----------------------------

After each hold repair, ``flow/scan_hold_split.tcl`` moves the functional pins that keep the margin without the
cell onto its input net:

.. list-table::
   :header-rows: 1

   * - stage
     - cells examined
     - loads moved
     - still mixed
   * - clock tree
     - 145
     - 2
     - 143
   * - ECO round 1
     - 133
     - 55
     - 78
   * - ECO round 2
     - 78
     - 16
     - 62

At the tree nearly every functional load still needs the delay, since the wires are estimated and the repair has
just padded those ends; after routing 71 loads moved. Release 1.1.1 had 156 such cells.

Hold dip of the threshold recovery
----------------------------------

The dip of up to 0.4 ps came from the layout tool's delay correction for inputs that switch together: swapping an
inverter on another input of a full adder on the failing path changed that adder's delay (run record ECO rework,
Hold dip of the threshold recovery). It was a fault of the flow, since the recovery checked only the paths through
swapped cells. The recovery now takes back, after each pass, the pass's swaps in the fan-in of an end under a floor
and on its registers' clock nets. On release 1.2 worst hold read +15.0 ps at FF after every pass; the recovery moved
20,641 cells from SLVT to LVT and 15,159 from LVT to RVT.

Chain ends
----------

The first sign-off trial of the new layout failed the crossings check: u_mbist.u_req_sync.stage1 ended the clk part
of chain 12 and fed its lockup latch as well as its second stage. The ECO's first step now swaps such a stage with
the flop that shifts into it (here the second stage, so the first stage now feeds the second alone); the crossings
check of release 1.2 passed 18 of 18.

Not done
--------

- The setup aim of +50 ps is missed: sign-off reads +47.4 ps. The worst paths start at the shrink coefficient
  registers, whose clock still trails by 47 ps; a second level taken out of their subtree, or a shared branch with
  the stage registers they feed, was not tried.
- The aim of no global-route overflow is missed by 1 track on 1 gcell edge after the last incremental route (4 in
  the first route's final report), all with free tracks; detailed routing is clean.
- The clock advance was applied to the shrink unit's coefficient registers alone.
- The spares' cost could not be told apart from the netlist's change at every stage: trial 0 was stopped at the
  global route.
