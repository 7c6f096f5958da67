Metal-only ECO rehearsal (revision B)
=====================================

Revision B (doc/plan.rst, Metal-only ECO rehearsal) was made from release 1.2's final database by connection edits
alone. The steps below ran in the clone of release 1.2's first build (commit 9766c83, final DEF md5 f51cd6d6...),
whose layout the release build repeats (runs/release.rst), with ``make metal-eco`` and the targets after it on two to
four threads. An earlier run of the same steps on a build before the chain-end swap (final DEF md5 592cb0cd...)
chose the same 160 edits, spares and wire lengths. This record gives the edits, the spares used, each step with its
verdict and time, and the timing before and after.

On release 1.3
--------------

The rehearsal ran again, with the change file unchanged, on release 1.3's final database, in the clone of the
release build (commit 9c9c92b, final DEF md5 30c35a71...), after the release's sign-off runs had ended. The edit
generator weighs source nets by the start's setup slack at the grade (Source nets by timing, below).

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make metal-eco THREADS=4``: revision B's synthesis, the start's extraction and net slack, the edits and
       the router
     - 168 edits, 28 new nets and 65 touched, on the 4 revision cells and 28 spares (aoi21 1, inv 8, nand2 11, nor2
       6, sdfh 2) in 7 clusters (c004, c005, c014, c015, c024, c025, c033); 264,752 cells, none differing from the
       start; detailed route 0 violations, empty DRC report; 844 um of new wire, the longest new net 64.4 um
     - 6 min 4 s, the route 7 s
   * - ``make revision-b-sim``
     - ``REVISION B PASS`` (ID 0x444e5202, REHEARSAL at 0x068)
     - under 1 min
   * - ``make metal-eco-timing``, before and after, product and grade constraints, one session a corner
     - table below
     - about 10 min each
   * - ``signoff run signoff/dnr_revb.toml -j 8 --only logic,layout,decks,timing --out build/signoff/revb``, alone
       but for the flow's DRC deck over the macro row
     - ``SIGNOFF PARTIAL dnr_revb (not signed off): 22 passed; not applicable: antenna; not run: lock, design, bench,
       coverage, mutants, gatesim, rebuilt, levels, goals, faults, record``. Every check of the logic, layout, decks
       and timing groups passed (size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing,
       power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions)
     - 55 min 20 s

.. list-table:: Timing of release 1.3 before and after revision B (flow's timer, worst of each mode, ps)
   :header-rows: 1

   * - constraints
     - setup SS before
     - setup SS after
     - hold FF before
     - hold FF after
   * - product, func and mbist (0.943 ns)
     - +14.0
     - +13.8
     - +15.0
     - +12.2
   * - grade, func and mbist (0.893 ns)
     - +9.9
     - -31.4
     - +15.0
     - +12.2
   * - product, shift and capture
     - +1464.8
     - +1461.1
     - +15.0
     - +12.2

A first run of the same command had failed the crossings check on revision B's own crossing, the REHEARSAL bit
from the clk flop that samples m_axis_tready (spare flop c014 sdfh_1) to its hclk copy (c014 sdfh_0), which
signoff/dnr_revb.toml did not list. It was stopped after 12 minutes (size, placement, grid, structure, frozen,
macros and lvs had passed), the crossing was listed as qualified by the status handshake, as the status counters
are, and the run above was made again from the start, alone but for the DRC deck. Its slack check times the
product's constraints, which revision B meets (+13.8 ps by the flow's timer); the grade's were not judged by
sign-off for revision B.

The worst setup path after the edits is revision B's own: m_axis_tready, 380 ps into the clk period outside the
block, through its input buffer chain to net558 (rebuffer558), then through four spare gates of clusters c033,
c024, c014 and c015, about 30 um apart, into spare flop c014 sdfh_1, which samples it for the REHEARSAL register.
The four spare gates and their wires take 243 ps, so the path keeps +13.8 ps at 0.943 ns and misses the grade
by 31.4 ps. The generator's report gave the reader of net558 a room of -3.7 to 0.1 ps, so it knew that no net of
that value had room. The product's worst before the edits (+14.0 ps) is hresetn to hreadyout on hclk, which the
views check reports too (runs/release.rst). Hold at FF fell to +12.2 ps, under the margin of 15 ps, on the removal check of
u_hclk_reset.stage2 (RESETN, asynchronous group); why the edits moved it was not traced. Revision B is a rehearsal, so no repair was made.

Edits
-----

``make metal-eco`` compared revision B's synthesized netlist (``make revision-b``) with the netlist of the start.
It found four revision bits to move and three ends whose function changed:

.. list-table::
   :header-rows: 1

   * - end
     - change
     - cells
   * - ``u_regs.g_revision[0].u_rev``, ``u_regs.g_revision[1].u_rev``
     - ID bit 0 from u_high to u_low, bit 1 from u_low to u_high
     - revision cells
   * - ``u_tap.g_version[0].u_rev``, ``u_tap.g_version[1].u_rev``
     - IDCODE bit 28 from u_high to u_low, bit 29 from u_low to u_high
     - revision cells
   * - new register ``u_core.u_status.stat_out_ready`` (clk)
     - m_axis_tready, loaded at each snapshot
     - spare_c014_sdfh_1 and the gates of its enable
   * - new register ``u_regs.out_ready_copy`` (hclk)
     - the clk register's bit, taken behind the synchronized request and cleared by hresetn
     - spare_c005_sdfh_1 and the gates of its enable and reset
   * - port hrdata[0]
     - the bank's read data, or the copy at byte offset 0x068
     - the decode of the offset and the OR, ahead of the port's output buffer (output638)

Past the nets that the layout already has, revision B's cones held 10 cells (AND4, AO21, two AO32, three INV, NOR2,
OR3, OR4). Remapped onto the spare types they took 24 gates (11 nand2, 6 nor2, 6 inv and 1 aoi21) and the two
flops, 26 spare cells in 7 clusters. A cluster holds two spares of each gate type, so the eleven nand2 gates came
from six clusters 15 to 30 um apart. The edit list has 160 lines: 26 new nets, 56 disconnections and 78
connections. Each spare with the nearest cell of the logic it joins, or, for a spare between spares, the nearest
spare it connects to:

.. list-table::
   :header-rows: 1

   * - spare
     - type
     - place (um)
     - joins
     - distance (um)
   * - spare_c004_nand2_1
     - nand2
     - 131.44, 1.08
     - spare_c014_nand2_0
     - 29.86
   * - spare_c005_aoi21_0
     - aoi21
     - 165.40, 1.08
     - _4712_
     - 12.42
   * - spare_c005_inv_0
     - inv
     - 163.67, 1.08
     - spare_c005_nor2_1
     - 1.40
   * - spare_c005_inv_1
     - inv
     - 163.89, 1.08
     - output638
     - 13.39
   * - spare_c005_nand2_0
     - nand2
     - 164.11, 1.08
     - _3923_
     - 15.44
   * - spare_c005_nand2_1
     - nand2
     - 164.43, 1.08
     - _3926_
     - 12.04
   * - spare_c005_nor2_0
     - nor2
     - 164.75, 1.08
     - u_regs._2414_
     - 3.78
   * - spare_c005_nor2_1
     - nor2
     - 165.08, 1.08
     - u_regs._2413_
     - 4.48
   * - spare_c005_sdfh_1
     - sdfh
     - 164.86, 1.35
     - clkbuf_leaf_17_hclk
     - 8.48
   * - spare_c006_nand2_0
     - nand2
     - 196.34, 1.08
     - spare_c015_nand2_1
     - 30.24
   * - spare_c014_inv_0
     - inv
     - 146.02, 15.93
     - spare_c014_nand2_1
     - 0.76
   * - spare_c014_inv_1
     - inv
     - 146.23, 15.93
     - spare_c014_nand2_0
     - 0.22
   * - spare_c014_nand2_0
     - nand2
     - 146.45, 15.93
     - u_core.u_status._0709_
     - 10.69
   * - spare_c014_nand2_1
     - nand2
     - 146.77, 15.93
     - u_core.u_status._0708_
     - 9.83
   * - spare_c014_sdfh_1
     - sdfh
     - 148.34, 16.20
     - clkbuf_leaf_108_clk
     - 3.83
   * - spare_c015_inv_0
     - inv
     - 180.20, 15.93
     - spare_c015_nand2_1
     - 0.76
   * - spare_c015_nand2_0
     - nand2
     - 180.63, 15.93
     - rebuffer4287
     - 19.71
   * - spare_c015_nand2_1
     - nand2
     - 180.95, 15.93
     - rebuffer4933
     - 22.95
   * - spare_c015_nor2_0
     - nor2
     - 181.28, 15.93
     - _3922_
     - 17.23
   * - spare_c015_nor2_1
     - nor2
     - 181.60, 15.93
     - _3924_
     - 16.52
   * - spare_c024_nand2_1
     - nand2
     - 131.44, 30.78
     - u_core.u_status._0708_
     - 40.01
   * - spare_c025_inv_0
     - inv
     - 163.67, 30.78
     - spare_c025_nand2_0
     - 0.43
   * - spare_c025_nand2_0
     - nand2
     - 164.11, 30.78
     - rebuffer4934
     - 30.02
   * - spare_c025_nand2_1
     - nand2
     - 164.43, 30.78
     - spare_c025_nor2_1
     - 0.65
   * - spare_c025_nor2_0
     - nor2
     - 164.75, 30.78
     - spare_c005_nand2_1
     - 30.02
   * - spare_c025_nor2_1
     - nor2
     - 165.08, 30.78
     - u_regs._2410_
     - 29.97

The two flops sit 8.48 um (hclk) and 3.83 um (clk) from the drivers of the clock leaves that they joined.

Routing
-------

The edits and the incremental route took 8 s. No cell was added, removed, moved, resized or swapped (262,142 cells
compared before and after, fill and taps included), and the detailed router ended with no violation. Besides the 26
new nets, 37 nets were routed again: the four loaded revision nets and the four outputs that they left, ten spare
tie nets, the two clock leaves, the old read data of hrdata[0] (net638) and 16 nets that the new gates read. The new nets and their routed length, 615
um in all:

.. list-table::
   :header-rows: 1

   * - net
     - pins
     - length (um)
   * - eco_spare_c025_inv_0
     - spare_c025_inv_0/Y, spare_c015_nand2_0/B
     - 33.02
   * - eco_spare_c005_inv_0
     - spare_c005_inv_0/Y, spare_c015_nor2_1/B
     - 32.94
   * - eco_spare_c014_inv_1
     - spare_c014_inv_1/Y, spare_c014_nand2_0/A, spare_c025_nand2_0/A
     - 32.65
   * - eco_spare_c006_nand2_0
     - spare_c005_sdfh_1/D, spare_c006_nand2_0/Y
     - 32.49
   * - eco_spare_c015_nor2_0
     - spare_c015_nor2_0/Y, spare_c025_nand2_1/B
     - 32.07
   * - eco_spare_c015_inv_0
     - spare_c015_inv_0/Y, spare_c005_nand2_1/A, spare_c015_nand2_1/A
     - 31.97
   * - eco_spare_c004_nand2_1
     - spare_c014_sdfh_1/D, spare_c004_nand2_1/Y
     - 31.97
   * - eco_spare_c015_nand2_0
     - spare_c015_nand2_0/Y, spare_c006_nand2_0/A
     - 31.42
   * - eco_spare_c015_nor2_1
     - spare_c015_nor2_1/Y, spare_c005_aoi21_0/A1
     - 31.37
   * - eco_spare_c025_nor2_1
     - spare_c025_nor2_1/Y, spare_c005_nand2_0/B
     - 30.91
   * - eco_spare_c015_nand2_1
     - spare_c015_nand2_1/Y, spare_c006_nand2_0/B
     - 30.76
   * - eco_spare_c025_nor2_0
     - spare_c025_nor2_0/Y, spare_c005_aoi21_0/A2
     - 30.63
   * - eco_spare_c005_nor2_0
     - spare_c005_nor2_0/Y, spare_c025_nand2_1/A
     - 30.59
   * - eco_spare_c005_nand2_0
     - spare_c005_nand2_0/Y, spare_c025_nor2_0/B
     - 30.52
   * - eco_spare_c005_nand2_1
     - spare_c005_nand2_1/Y, spare_c025_nor2_0/A
     - 30.36
   * - eco_spare_c014_nand2_1
     - spare_c014_nand2_1/Y, spare_c004_nand2_1/A
     - 30.28
   * - eco_spare_c014_nand2_0
     - spare_c014_nand2_0/Y, spare_c004_nand2_1/B
     - 30.05
   * - eco_spare_c005_sdfh_1
     - spare_c005_sdfh_1/QN, spare_c015_inv_0/A
     - 29.47
   * - eco_spare_c024_nand2_1
     - spare_c024_nand2_1/Y, spare_c014_inv_0/A
     - 29.28
   * - eco_spare_c005_inv_1
     - spare_c005_inv_1/Y, output638/A
     - 13.51
   * - eco_spare_c014_sdfh_1
     - spare_c014_sdfh_1/QN, spare_c014_inv_1/A
     - 3.60
   * - eco_spare_c005_nor2_1
     - spare_c005_nor2_1/Y, spare_c005_inv_0/A
     - 1.67
   * - eco_spare_c005_aoi21_0
     - spare_c005_aoi21_0/Y, spare_c005_inv_1/A
     - 1.51
   * - eco_spare_c014_inv_0
     - spare_c014_inv_0/Y, spare_c014_nand2_1/B
     - 0.86
   * - eco_spare_c025_nand2_0
     - spare_c025_nand2_0/Y, spare_c025_inv_0/A
     - 0.81
   * - eco_spare_c025_nand2_1
     - spare_c025_nand2_1/Y, spare_c025_nor2_1/B
     - 0.59

Timing
------

The flow's own timing (``make metal-eco-timing``: each mode and corner in a session of its own on OpenROAD's
extraction of the DEF) of the start and of the result:

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS, before and after (ps)
     - hold at FF, before and after (ps)
   * - func, mbist
     - +46.7, +40.3
     - +15.0, +15.0
   * - shift, capture
     - +1518.3, +1516.6
     - +15.0, +15.0

No slew or capacitance limit was broken before or after. Worst hold is unchanged at both corners, and so is setup
at FF (+167.0 ps). On the earlier run the worst func setup path after the ECO ran from m_axis_tready through its
buffer chain to ``u_core.u_input.credit[4]``: the generator had connected the sample's nand2 (spare_c024_nand2_1) to
net34380, the last net of that chain, because it was the nearest net of equal value, so the chain took one more
load and about 30 um of wire. This run makes the same edit. A choice of source net that avoids the critical path
(the generator does not time its candidates) would keep these 6.4 ps.

Source nets by timing
---------------------

The generator took, for each needed signal, the nearest layout net of that value and did not time its choice. The
gate that samples m_axis_tready landed on spare_c024_nand2_1 (131.44, 30.78 um) and read net34380, 40.6 um from its
driver: the end of the input's chain across the core (the port at x = 307 um, input549, rebuffer773, rebuffer44605,
then the AND3 at x = 10 um in front of ``u_core.u_input.credit[4]``). The chain carried +19.0 ps at the grade at the
start; with the new pin and 43 um more wire on net34380 (115.5 to 158.8 um) that path lost 26 ps and became the
worst func path.

``make metal-eco`` now times the start first: OpenROAD's extraction of its DEF, then a session of the post-route
ECO's script (step ``net_slack``) that times every mode at the slow corner under the flow's constraints (the
grade's) and writes the worst setup slack through each net at its driver, the driver's cell and the platform's wire
capacitance (0.1733 fF/um). The generator prices a new load as the driver's delay per fF (its steepest Liberty delay
table over the two lightest loads, at the middle input slew) times the pin and the wire to the spare, and takes,
among nets up to 30 um farther than the nearest, the nearest whose slack less that cost keeps the ECO's setup margin
(10 ps at the grade); where none does, the one that loses least. A gate that no net can feed within the margin from
its spare moves to the free spare of its type nearest the source's driver, if every net it reads fits there.

The choice of source alone changed no edit: the nets of m_axis_tready's value are the port, net549 (182 um away) and
net34380, all on the same chain at +14.5 to +19.0 ps, so no other source could keep the 6.4 ps named above. The move
did: the sampling nand2 went to spare_c044_nand2_0 (131.11, 60.75 um), 12.7 um from rebuffer44605 (estimated room
-4.2 to +3.9 ps), and net34380 grew by 14.5 um instead (115.5 to 129.9 um); the nand2's output to spare_c014_inv_0
is 60.4 um, on the new path. The generator's report::

    source nets weighed by the start's setup slack under constraints/grade, margin 10 ps, reach 30 um
    reader of net34380: spare_c024_nand2_1 to spare_c044_nand2_0, room -4.2 to 3.9 ps

Both runs started from release 1.2's release build (final DEF md5 f51cd6d6..., read in place) with one revision B
netlist. Synthesized against the flow's constraints, which now carry the grade's period, revision B maps onto 28
spares (8 inv, 11 nand2, 6 nor2, 1 aoi21, 2 sdfh) and 168 edits, where the run above had 26 and 160. The old and the
new edit lists differ in the 7 lines of the moved nand2 alone. Each took 168 edits with no cell added, removed,
moved, resized or swapped (262,142 cells compared), routed 65 nets, 28 of them new, in 5 to 6 s, and the detailed
router ended with no violation (empty report). ``make revision-b-sim`` passed on both final netlists (IDCODE
0x2D0E1001, ID 0x444E5202, REHEARSAL follows m_axis_tready).

``make metal-eco-timing`` now times the product's constraints and the grade's in one session a corner, one corner
after the other: a session of all eight modes peaked at 19 GB, so shift and capture, which run on the tester's
clocks under both, are timed once (in a trial at FF with all eight they gave equal figures). Worst slack (ps), setup
at SS and hold at FF, before the ECO, after it with the old generator and after it with the new:

.. list-table::
   :header-rows: 1

   * - constraints, mode
     - setup SS before, old, new
     - hold FF before, old, new
   * - product (0.943 ns), func and mbist
     - +46.7, +43.1, +46.7
     - +15.0, +15.0, +15.0
   * - grade (0.893 ns), func and mbist
     - -3.3, -6.9, -3.3
     - +15.0, +15.0, +15.0
   * - product, shift and capture
     - +1518.3, +1523.4, +1521.6
     - +15.0, +15.0, +15.0

Setup at FF was +167.0, +167.1 and +167.1 ps for func and mbist under both, hold at SS +25.6 ps in every run, and no
slew or capacitance limit was broken. The start's worst func path (a pool multiplier path, -3.3 ps at the grade) is
again the worst after the new ECO. The grade fails before and after: release 1.2's layout was closed at the
product's period, and the target exits 1 on the grade's negative slack.

Not run: sign-off of revision B, the locked testbench's regression and ``make revision-b-equiv`` on either result; a
check of the generator's delay estimate against a timing of each candidate (on net34380 it foretold about 13 ps of
the 26 lost, so it ranks candidates and does not predict slack); grade timing of shift and capture apart from the
product's.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - time
   * - ``make metal-eco``: change file applied to a copy of rtl/ and synthesized (``make revision-b``), edit list,
       edits, incremental route, final report and GDS
     - 160 edits; no cell added, removed, moved, resized or swapped (262,142 cells compared); no router violation
     - 132 s (edits and route 8 s)
   * - ``make revision-b-sim`` on the ECO's final netlist
     - pass: IDCODE 0x2D0E1001, ID 0x444E5202, REHEARSAL follows m_axis_tready (0, 1, 0, and 1 after a bank reset)
     - 4 s
   * - ``make revision-b-sim`` on release 1.2's final netlist (revision A)
     - fails as it must, 5 errors: IDCODE, ID twice, REHEARSAL twice
     - 2 s
   * - ``make revision-b-regression``: the locked testbench, 12 runs
     - 8 runs pass; smoke, resets, mbist and ahb fail on the ID and IDCODE lines below alone
     - 165 s
   * - ``make metal-eco-timing`` of the ECO's result
     - see Timing; before is the release build's own ECO report
     - 111 s
   * - sign-off of revision B: frozen, equiv, rtl, layout, decks and timing groups in one folder, three jobs
     - stopped after 26 min with frozen, placement, grid, macros, lvs and equiv passed (antenna not applicable); see
       Sign-off of revision B
     - 26 min

Sign-off of revision B
----------------------

``signoff/dnr_revb.toml`` includes release 1.2's limits, takes revision B's patched RTL and resynthesized netlist,
and freezes release 1.2's final database (written as ``start.def`` by the ECO's first session) with base layers,
pins, outline and the layers V7, M8, V8 and M9 kept. It was run on the result above with ``--only
frozen,equiv,rtl,layout,decks,timing -j 3`` in a folder of its own (build/signoff/revb). These checks passed before
the run was stopped at 26 minutes, to leave memory to release 1.2's two sign-off runs:

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - time
   * - frozen
     - pass, 7 of 7 items: base layers, pins, outline, and V7, M8, V8, M9 unchanged
     - 310 s
   * - equiv, against revision B's synthesized netlist
     - pass, 6 of 6 items, with scan_en = 0 and the scan outputs left out
     - 1594 s
   * - placement, grid, macros (layout group)
     - pass, 4 of 4, 7 of 7 and 7 of 7 items
     - 57 s, 83 s, 426 s
   * - lvs (decks group)
     - pass, 7 of 7 items
     - 490 s
   * - antenna
     - not applicable, the kit has no antenna rules
     - 0 s

The rtl check, routing, power and ir of the layout group, drc of the decks group and the timing group did not finish
on this result. On the earlier run of the same edits (final DEF md5 592cb0cd..., before the chain-end swap) they
ran in part: rtl passed 7 of 7 items against revision B's RTL (1,473 of 66,806 compare points on 20,000 random
cycles, 1911 s), and of the timing group parasitics 3 of 3, electrical 25 of 25, slack 96 of 96 (every mode at SS
and FF) and corners 17 of 17 passed, while clocks, sdc, constrained and exceptions had not reported. The function
group (design, bench, coverage, mutants, gatesim) was left out, because the locked testbench checks revision A's ID
and IDCODE; the regression below runs that testbench at gate level instead. The verdict of revision B is therefore
PARTIAL, and the checks named here as not finished are open.

Regression
----------

The locked testbench checks revision A's ID (0x444E5201) and IDCODE (0x1D0E1001), so on revision B these lines
fail. No other line fails, and the testbench never reads the REHEARSAL register::

    smoke   [48000] ERROR (smoke) ID: register 0x000 reads 0x444e5202, expected 0x444e5201 under mask 0xffffffff
    resets  [2968000] ERROR (hresetn alone mid-traffic) read in the first cycle after hresetn returned 0x444e5202
    resets  [11232000] ERROR (trst_n alone mid-traffic) first tck edge after trst_n: IDCODE reads 0x2d0e1001
    resets  [99472000] ERROR (all resets mid-traffic) IDCODE after all resets: IDCODE reads 0x2d0e1001
    mbist   [812000] ERROR (tap) IDCODE after trst_n: IDCODE reads 0x2d0e1001
    mbist   [4152000] ERROR (tap) IDCODE instruction: IDCODE reads 0x2d0e1001
    mbist   [5212000] ERROR (tap) IDCODE after Test-Logic-Reset by tms: IDCODE reads 0x2d0e1001
    mbist   [6752000] ERROR (tap pause states) IDCODE reads 0x2d0e1001 when shifted with pauses
    ahb     [48000] ERROR (reset values) ID: register 0x000 reads 0x444e5202, expected 0x444e5201 under mask 0xffffffff
    ahb     [873000] ERROR (read and write) ID after a write: register 0x000 reads 0x444e5202, expected 0x444e5201 under
            mask 0xffffffff
    ahb     [1173000] ERROR (transfer sizes) byte read of ID returned 0x444e5202

Each failing run also ends with its ``BENCH FAIL`` line and the testbench's ``$error``. The same lines, and no
others, fail on revision B's synthesized netlist.

Dry run
-------

Before release 1.2's final database existed, the whole chain ran on a copy of the ECO stage's last database of an
earlier build with spares (``base_eco/5_route.odb``, later rebuilt). It took the same 160 edits on 26 spares and
left the flow's timing unchanged there (func SS setup +12.0 ps, FF hold +10.9 ps, before and after). Sign-off on
that result, in folders of its own: frozen 7 of 7 items passed (149 s), equiv 6 of 6 (298 s), rtl 7 of 7 (1581 s,
1,473 of 66,806 compare points on random cycles), lvs 7 of 7 (230 s). That run also found that the tie nets of
that build carried their tie cells' names, which sign-off's netlist reader refuses; the ECO renames such nets, and
release 1.2's final database has none.
