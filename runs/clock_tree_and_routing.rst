Clock tree, routing and the final layout
========================================

The RTL of the working tree was taken from the placement of the first round through the clock tree, global and
detailed route, fill and the final stage. Each run below was made from synthesis, or from placement where only
the layout's settings changed, on 8 threads. A run from netlist to GDS takes about 8 minutes, of which detailed
routing takes 20 s.

Clock tree
----------

The tree builder first put the twelve macros on the clk tree with the flops. Their clock pins are now taken off
before the tree is built (``flow/pre_cts.tcl``) and each is driven afterwards by a copy of the nearest ungated
leaf buffer of clk, fed from the same branch (``flow/macro_clocks.tcl``), so a macro is clocked with the
registers around it. The copies stand 9 to 19 um from the leaf buffers they copy. The tree is built of BUFx4f to
BUFx12f, with non-default rules on its upper half and clock wires estimated on M5, and the constraints are read
again with the tree built before setup and hold repair at both corners, with 10 ps of hold in hand.

.. list-table:: Trees of the first clock-tree run (slow corner, estimated wires)
   :header-rows: 1

   * - clock
     - sinks
     - buffers
     - latency (ps)
     - skew (ps)
     - largest slew at a register (ps)
   * - clk
     - 20,974
     - 946
     - 265.8 to 294.1
     - 28.4
     - 60.1
   * - hclk
     - 890
     - 23
     - 110.3 to 112.7
     - 2.4
     - 40.5
   * - tck
     - 239
     - 21
     - 120.0 to 123.0
     - 3.0
     - 32.8

Global route
------------

The first global route left 1,490 tracks of overflow, most of it horizontal across the east end of the macro row
(tightest gcell at 234.8, 180.1 um). The read data of every partial-sum bank ran along the top of the row to
multiplexers that placement had put in the pocket between the row's end (237.7 um) and the keep-out::

    u_ps4.u_macro   fakeram_256x128   rd_out[9]   175.5   193.4
    u_ps4._1009_    AO32x1_ASAP7_75t_R B2         249.6   195.1

The pin channels were then widened from 6 to 11.5 um, so that the row ends 13 um short of the keep-out, and the
rows east of the row are cut and blocked. That cleared the macro row, and the overflow moved to the middle of the
logic band, where the pool's engines and stage buffers lie, again horizontal on M2, M4 and M6. A lower placement
density spread the cells and made it worse. A padding of one site in global placement halved it, and aiming
the placer's cell swelling at a share of the routing capacity (``-routability_target_rc_metric``) took it to 3
tracks at 0.7. Overflow is counted against the capacity less the platform's 25% layer adjustment. The share of
the tightest gcell is that of what detailed routing can fill.

.. list-table:: Global routes (overflow in tracks, after the global route's own repair)
   :header-rows: 1

   * - run
     - change
     - overflow first / final
     - tightest gcell
     - above 100%
     - wire (um)
     - hold buffers tree / global route
   * - grt1
     - 6 um channels, pocket east of the row
     - 1,490 / 1,455
     - 109%
     - 0.6% of the die
     - 1,578,358
     - 5,864 / 4,109
   * - grt2
     - 11.5 um channels, rows east of the row cut
     - 4,712 / 2,148
     - 109%
     - 1.7%
     - 1,470,131
     - 4,967 / 3,820
   * - grt3
     - density 0.55
     - 5,193 / 2,768
     - 108%
     - 1.6%
     - 1,505,311
     - 6,387 / 4,460
   * - grt4
     - density 0.62, one site of padding
     - 2,615 / 1,573
     - 107%
     - 0.7%
     - 1,534,632
     - 4,630 / 3,775
   * - grt5
     - routability aim 0.9
     - 743 / 519
     - 102%
     - 0.0%
     - 1,529,567
     - 5,938 / 3,517
   * - grt6
     - aim 0.8
     - 88 / 49
     - 100%
     - 0.0%
     - 1,559,961
     - 5,683 / 3,737
   * - grt7
     - aim 0.7
     - 7 / 3
     - 91%
     - 0.0%
     - 1,644,505
     - 4,991 / 3,926
   * - grt8
     - aim 0.6
     - 57 / 38
     - not taken
     - not taken
     - 1,722,810
     - not taken / 3,821

grt4 was routed in detail to check the router: no violation after six iterations, and at the func constraints
with extracted wires setup read +11.5 ps at the slow corner and hold +6.9 ps at the fast one. The settings of
grt7 are those of the flow. The same settings on later netlists gave 33, 103 and 80 tracks, so a few tens of
tracks stay within the spread between runs, and detailed routing ended with no violation on every one.

First whole sign-off
--------------------

The RTL changed in the output FIFO after grt7, so the netlist was synthesized again and routed with the grt7
settings (33 tracks of overflow, tightest gcell 97%). ``make signoff`` ran the whole sign-off on that layout.
Every layout check passed: placement, macros, grid, routing (no marker, no open or short, nothing above M7),
DRC (the deck on 128 of 640 windows), LVS, power, drop, parasitics, corners, clocks (44 of 44), sdc,
constrained, exceptions, structure (with the lockup latches, the unread AHB inputs and hresp listed), equiv,
bench and coverage. The rtl check had not ended after 73 minutes and was stopped. These failed:

.. list-table:: Failing items of the first whole sign-off
   :header-rows: 1

   * - item
     - figure
     - cause
   * - slew, every mode at SS and TT
     - 138 pins over 320 ps at SS, worst 500.4 ps (load_slew45325/A)
     - the scan enable's net, left out of repair because the flow held scan_en at 0
   * - hold, shift and capture
     - -115.5 ps at SS, 401 of 45,657 endpoints (u_regs.snap_b[109] to u_core.u_cfg.pend_b[109])
     - the hclk tree 185 ps ahead of clk's, where the two come from one tester clock
   * - output hold, shift and capture
     - -16.0 ps at FF (u_regs.snap_b[22] to scan_out[28])
     - the same skew, at a chain that ends on an hclk flop
   * - removal, shift and capture
     - -49.4 ps at SS (rst_n to u_clk_reset.stage1)
     - rst_n timed against clk from the mean arrival, with no hold repair in the flow's func constraints
   * - crossings
     - static/u_tap.test_mode matches no crossing
     - case analysis holds test_mode in every mode
   * - gatesim
     - MBIST with a stuck bit in all twelve macros: pass 1, expected 0, on both netlists
     - not the layout; listed in the pending file

Setup was met in func and mbist at every corner (+35.5 ps at SS), hold there read +7.8 ps at FF, and shift and
capture met setup by 1.6 ns.

Fixes
-----

The flow's constraints leave scan_en free, so repair builds its tree, and false-path the scan ports for setup
alone, so hold into the first flops of the chains is repaired. After the tree, buffers at the root of hclk bring
its mean arrival to that of clk (11 buffers, 298.1 ps against 291.5 ps), and five buffers stand ahead of the
reset pins of the clk synchronizer. A hold repair under the capture constraints was tried first and dropped:
it added 6,560 buffers on paths that func shares and left func 3.9 ns short. The hold margin rose from 10 to
15 ps, since the fast corner lost up to 12 ps between the global route's estimate and extraction.

.. list-table:: Timing of the layout by the flow's own extraction (scripts/stage_timing.tcl, ps)
   :header-rows: 1

   * - layout
     - func setup SS
     - func hold FF
     - capture hold SS
     - capture hold FF
   * - balance, 10 ps margin, reset buffers not kept
     - -2.0
     - -2.2
     - -45.7
     - -28.2
   * - reset buffers kept from repair
     - +15.0
     - -2.4
     - +1.0
     - -2.4
   * - 15 ps margin (final)
     - +23.3
     - -1.6
     - +0.9
     - -1.6

The fast-corner miss is a chain of full adders in overlap-add whose SN arc has a negative delay (-11.7 ps), with
u_core.u_ola.window_column[2].window_row[0].sums_q[107] as endpoint. No hold repair after detailed routing has
been written yet.

Final layout
------------

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - die, core
     - 314.118 x 197.370 um, core 311.958 x 195.210 um
   * - design area, utilization (flow)
     - 36,778 um2, 60%
   * - standard cells, SLVT (make check-vt)
     - 136,953, 31.36% SLVT (limit 35%)
   * - hold buffers (make check-vt)
     - 13,269 cells, 1,050.5 um2, 5.30% of cell area (limit 10%)
   * - clk tree
     - latency 286.4 to 316.6 ps, skew 30.2 ps, largest slew at a register 59.9 ps (slow, estimated)
   * - global route
     - 126 tracks of overflow, 80 after repair, tightest gcell 96%, all edges with free tracks
   * - detailed route
     - no violation after 7 iterations, 20 s
   * - scan chains (make views)
     - 32 chains of 682 to 683 flops, 6 lockup latches

Sign-off of the final layout
----------------------------

The final layout was signed off with every check that reads the layout or the final netlist
(``signoff run signoff/dnr.toml -j 8 --record --out build/signoff/dnr_final --only ...``). lock, design, bench,
coverage and mutants read only the RTL and the bench and were taken from the first whole run, and rtl was left
out, since it had not ended after 73 minutes there. The run took 43 minutes and ended SIGNOFF FAIL: 21 checks
passed, gatesim is open, and goals could not measure bench_mpixels_per_s because bench was not in the run (the
bench passed 17 of 17 items in the first whole run). Its figures are recorded in ``runs/signoff.csv``: cell area
19,829 um2, die 61,997 um2, wire 1,431,100 um, power 100.4 mW, setup slack +34.7 ps and hold slack +2.3 ps over
all modes and corners.

.. list-table:: Worst slack of the final layout by sign-off (ps)
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func, mbist
     - +34.7
     - +137.2
     - +172.5
     - +20.0
     - +18.3
     - +10.3
   * - shift, capture
     - +1,638.9
     - +1,728.2
     - +1,777.9
     - +5.2
     - +3.0
     - +2.3

Slack passed 96 of 96 items and electrical 25 of 25. Crossings took every crossing (18 of 18), with the two
entries of scheme static and other printed as not verified. Placement, macros, grid, structure, equiv, power,
drop, parasitics, corners, routing (no router marker, no open or short, no signal above M7) and DRC (128 of
640 windows, 95,654 markers in rules that stock blocks break too) passed, as did LVS, which traces metal and
vias to the cells' pins and extracts no device. gatesim failed on the MBIST run with a stuck bit in every macro,
on the synthesized netlist as on the final one; the row in the pending file keeps it open.

.. list-table:: Project checks of the final layout
   :header-rows: 1

   * - check
     - result
   * - signal wires of the final DEF, by a scan of its routes
     - none above M7 and none within the keep-out; the final DEF holds no routing blockages, so the floorplan
       check reads the placed DEF
   * - floorplan (make check-floorplan, placed DEF)
     - passed: keep-out empty with its blockages, utilization 58.3%, macro row and channels, pins, M2 to M7
   * - clocks (make check-clocks)
     - passed: clk 244.6 to 324.4 ps at the slow corner, 39.7 ps of skew, hclk 272.7 to 322.4 ps
   * - threshold and hold-buffer shares (make check-vt)
     - passed: SLVT 31.36%, hold buffers 5.30% of cell area
   * - scan shift (make scan-shift)
     - passed: 32 chains, 939 shift cycles, and the control run with a wrong chain length and polarity rejected
   * - drop under the shift load (make ir-loads)
     - passed: 2.01% on VDD and 2.08% on VSS under the MBIST load, 0.41% and 0.42% under the shift load, against 2.4%
   * - MBIST on the final netlist (make bist-netlist)
     - passed: clean and with faults, and the control run with a wrong address rejected
   * - unknown outputs after reset (make xcheck)
     - passed, and the control run with an open irq driver reported
   * - bench at 8, 12 and 16 engines (make engines)
     - passed (292 s)

Open
----

Global routing ends with a few tens of tracks of overflow against the derated capacity (80 on the final
layout), none over the real tracks, and detailed routing cleans it. The rtl check has not run to its end on any
layout, and the goal of 151 Mpixel/s was not judged on the final layout. The hold figures of the flow's own extraction at the fast corner (-1.6 ps) are below sign-off's
(+10.3 ps), and no repair after detailed routing is in the flow.
