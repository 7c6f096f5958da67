Eight-engine layout and its sign-off
====================================

The frozen RTL (commit 823b4de) was taken from synthesis to GDS by ``make final`` with the fixed outline, the
global-route settings of grt14 and the post-route ECO stage. The layout was first made in a scratch checkout of
commit 87d4f90 and then again by ``make signoff`` from a clean clone of commit 4a9ee4b. The two final DEFs and
netlists are the same byte for byte (md5 16305b6b... and 765e5d2a...), and the synthesized netlist is the same as
that of every global-route run of grt14 (md5 3c60abcc...). Synthesis takes under a minute and the layout about 9
minutes on four threads (route 4 min 38 s, ECO and finish 3 min 54 s).

Global route and detailed route
-------------------------------

The global route repeats grt14: 10,284 tracks of overflow on the first routes, none in the router's final
congestion report, the tightest gcell at 91% of what detailed routing can fill. Detailed routing ended with no
violation, and sign-off's routing check read 1,209,083 um of wire and 1,271,635 vias with no marker.

Post-route ECO
--------------

.. list-table:: ECO rounds (the flow's own extraction, worst slack in ps before the round)
   :header-rows: 1

   * - round
     - setup, slow
     - hold, slow
     - hold, fast
     - buffers added
     - cells resized
   * - shift
     - 1,547.0
     - 9.1
     - 5.3
     - 2,331
     - 506
   * - capture
     - 1,552.2
     - 22.1
     - 4.7
     - 335
     - 93
   * - func
     - 11.4
     - 28.9
     - 14.1
     - 70
     - 41
   * - mbist
     - 20.8
     - 28.9
     - 14.1
     - 65
     - 14

The stage's table after the last round reads setup +20.4 ps (func and mbist, slow corner) and hold +14.2 ps (every
mode, fast corner), with no slew or capacitance miss. Sign-off read +25.1 ps and +14.0 ps, so hold agrees within
0.2 ps and the flow's setup is 4.7 ps the more pessimistic, for the reasons given in runs/eco.rst.

Sign-off of the layout
----------------------

Every layout and netlist check ran on the scratch layout (``--only`` without bench, coverage, mutants, gatesim
and rtl, which ran apart). Excerpts of its report::

    PASS  slack        96 of 96 items passed
    PASS  clocks       44 of 44 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 124 of the die's 620 windows; --seed draws others
    PASS  ir           2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    SIGNOFF PARTIAL dnr (not signed off): 21 passed; not applicable: lock, antenna

.. list-table:: Figures of sign-off on the eight-engine layout
   :header-rows: 1

   * - figure
     - value
   * - setup, func and mbist (SS, TT, FF)
     - +25.1, +191.9, +209.1 ps
   * - hold, every mode (SS, TT, FF)
     - +28.5, +19.9, +14.0 ps
   * - setup, shift and capture (SS)
     - +1,610.1 ps
   * - clock skew, port skew, clock slew
     - 33.1 ps, 14.5 ps, 41.5 ps
   * - static drop (func)
     - 1.48% (9.3 mV)
   * - power (func workload, SS)
     - 88.5 mW, of which 59.8 mW macros
   * - die
     - 307.152 x 192.780 um, 59,212.8 um2
   * - synthesized cells, registers
     - 94,161, 21,676
   * - DRC, router markers
     - 0, 0 (92,129 stock markers in 17 rules are not judged)

The rtl check passed on the same netlist in 19 minutes at a patience of 4 (the configuration now gives 12): 65,184 of
66,800 compare points were proved, and 1,616 (sums of the front end) rest on 20,000 random cycles, as its note
says. The project's own equivalence run of the final netlist against the RTL (``make equiv`` with
``PLACE_NETLIST`` set to the final netlist, now ``make equiv-final``) gave EQUIVALENT in 40 s with registers free. Gate simulation,
coverage and mutants passed on the same layout with the bench of that time (gate simulation after its pending row
was taken out).

The project's own checks on the layout: ``make check-vt`` (SLVT 23.39% of cells, hold buffers 6.71% of cell
area), ``make scan-shift`` (32 chains of 669 to 670 flops, 9 lockup latches, every chain shifts), ``make
check-clocks``, ``make bist-netlist``, ``make xcheck``, ``make ir-loads`` (MBIST load 1.93%, shift load 0.36%),
``make check-floorplan`` (placed utilization 58.6%) and ``make check-keepout`` all passed. Utilization on the
routed layout is 61.4% by the specification's measure and 61% by the flow's final report (35,195 um2).

The flow's final report also ran its own drop analysis up to commit ce0c56d. It feeds the grid from every top
strap at the default activity and reported a drop of 29.20% on VDD (28.27% on VSS) at 689 mW, which
contradicts sign-off's 1.48% at 88.5 mW from the bumps and the workload's activity. It was left out of the flow
rather than given the bumps and the activity, because sign-off's ir check and ``make ir-loads`` already judge the
drop with both. The final report rerun without it on the release 1.0 database wrote the same DEF, netlist and
database byte for byte, and its log now says that the drop analysis is skipped.

Whole sign-off
--------------

``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` ran from a clean clone of commit 4a9ee4b: synthesis and the
layout to GDS, the whole sign-off in one run (58 minutes, the clocks, sdc, constrained and exceptions checks last),
then the project's own checks. The layout is the one above, byte for byte. The run's figures are in
runs/signoff.csv. Excerpt of its report::

    PASS  bench        17 of 17 items passed
            figures: bench_mpixels_per_s=96.4
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  slack        96 of 96 items passed
    PASS  goals        2 of 2 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks of the same run passed: equivalence of the final netlist was not yet among them at that
commit, and was run apart (above); scan shift, keep-out, clocks, threshold and hold-buffer shares, the drop under
the MBIST and shift loads, BIST with injected faults, the four-state reset check, the floorplan check and the bench
at 8, 12 and 16 engines.

Timing paths
------------

The paths below are those of the release 1.0 build, read from the path reports of sign-off's slack check in ``make
signoff`` with ``--record`` at commit 9655e67. The ``--release`` run on the same build wrote the same setup and hold
reports, byte for byte, for every mode at SS and FF. The reports hold the five worst paths of each path group, which
covers the three worst setup paths and the worst hold path of each mode, so no path had to be timed again for the
table. Latencies are clock arrivals at the register's clock pin, the capture one counted from its own edge, and the
data delay runs from the launch clock pin to the endpoint.

.. list-table:: Worst paths of the release 1.0 build (sign-off's slack check, ps)
   :header-rows: 1

   * - check
     - startpoint
     - endpoint
     - slack
     - launch latency
     - capture latency
     - data delay
     - main cells
   * - setup, func, SS
     - u_core.u_pool.engine[3].u_engine.v[12]
     - u_core.u_pool.stage[1].entry[29].value[0] (D)
     - +25.1
     - 297.3
     - 261.7
     - 842.5
     - hold40912, five FAx1 of a carry chain, OAI22 ``_72104_``, hold55429
   * - setup, func, SS
     - u_core.u_pool.engine[3].u_engine.v[12]
     - u_core.u_pool.stage[5].entry[28].value[13] (D)
     - +25.6
     - 297.3
     - 252.4
     - 839.2
     - hold40912, four FAx1, XOR2, MAJ and AO cells, OAI22 ``_70304_``, hold54920
   * - setup, func, SS
     - u_core.u_pool.engine[3].u_engine.v[12]
     - u_core.u_pool.stage[2].entry[7].value[13] (D)
     - +26.3
     - 297.3
     - 255.8
     - 841.0
     - as the second up to ``rebuffer10921``, OAI22 ``_70308_``, hold50220
   * - hold, func, mbist, shift and capture, FF
     - u_core.u_outfifo.storage[8].word[23]
     - u_core.u_outfifo.storage[11].word[23] (SI)
     - +14.0
     - 152.0
     - 178.3
     - 38.5
     - no cell between, the launch register's QN drives the scan input

The four modes report the same worst hold path at the same slack. It is a hop of a scan chain between two words of
the output FIFO. Besides the checks conditioned on SE, the library gives the scan input a hold check with no
condition, so the case analysis of a mode does not remove it. The two words sit behind different clock gates
(storage[8] and storage[11]), and the capture clock arrives 26.3 ps after the launch clock, of which the common-path
credit gives back 16.8 ps.

Excerpt of the worst setup path (func at SS)::

    Fanout       Cap      Slew     Delay      Time   Description
         4   31.2050    0.0424    0.0446    0.0723 ^ clkbuf_1_0__f_clk/Y (BUFx12f_ASAP7_75t_L)
         7   19.0979    0.0286    0.0428    0.1151 ^ clkbuf_leaf_0_clk/Y (BUFx12f_ASAP7_75t_L)
         4   22.8009    0.0328    0.0422    0.1938 ^ clkbuf_leaf_16_clk/Y (BUFx12f_ASAP7_75t_L)
        20   12.8138    0.0435    0.0401    0.2962 ^ clkbuf_leaf_46_clk/Y (BUFx4f_ASAP7_75t_L)
                        0.0436    0.0010    0.2973 ^ u_core.u_pool.engine[3].u_engine.v[12]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
         1    1.0346    0.0163    0.0483    0.3456 ^ u_core.u_pool.engine[3].u_engine.v[12]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
         1    6.3544    0.0522    0.0477    0.3933 ^ hold40912/Y (BUFx2_ASAP7_75t_R)
         9   17.8780    0.0298    0.0149    0.4082 v rebuffer12205/Y (INVx11_ASAP7_75t_SL)
         1    0.7188    0.0403    0.0176    1.1042 ^ u_core.u_pool._72104_/Y (OAI22x1_ASAP7_75t_L)
         1    0.6139    0.0118    0.0355    1.1397 ^ hold55429/Y (BUFx2_ASAP7_75t_R)
                        0.0118    0.0000    1.1398 ^ u_core.u_pool.stage[1].entry[29].value[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
         4   29.0763    0.0398    0.0389    1.0054 ^ clkbuf_1_0__f_clk/Y (BUFx12f_ASAP7_75t_L)
         1    1.8932    0.0326    0.0268    1.0879 ^ u_core.u_pool.stage[1].bank[2].used.u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        19   16.8136    0.0409    0.0472    1.2034 ^ clkbuf_leaf_24_u_core_u_pool__10022_/Y (BUFx6f_ASAP7_75t_L)
                                 -0.0280    1.1767   clock uncertainty
                                  0.0099    1.1867   clock reconvergence pessimism
                                 -0.0218    1.1649   library setup time
                                            0.0251   slack (MET)

The worst path
--------------

The worst setup path starts at the west edge of the die (v[12] at x = 1.2 um) and ends at x = 173 um, through a
carry chain of full adders and the OAI22 ``_72104_``. Of its 842.5 ps of data delay, 83.2 ps are two hold buffers:
hold40912 (BUFx2_ASAP7_75t_R, 47.7 ps) between the launch register and ``rebuffer12205``, which drives nine loads,
and hold55429 (BUFx2_ASAP7_75t_R, 35.5 ps) at the D pin. The second and third paths share the launch register and
hold40912 and end on hold buffers of their own (hold54920, 35.4 ps, and hold50220, 37.1 ps). The fourth
(u_core.u_pool.engine[5].u_engine.v[11], +27.1 ps) ends on two (hold46247 and hold55747, 56.1 ps together).

The analysis below used the sign-off timer again on the same inputs (the final database, the sign-off parasitics
and the constraints of commit 9655e67, one mode and corner a session), which gave the same worst slacks (+25.108 ps
setup at SS, +14.023 ps hold at FF in every mode). The databases of the layout stages were read with the layout
tool's timer, on the flow's own extraction for the ECO rounds and on placement estimates for the clock tree stage.
The scripts of these sessions stayed in the build folder.

Hold buffers
~~~~~~~~~~~~

.. list-table:: The two hold buffers of the worst path
   :header-rows: 1

   * - figure
     - hold40912
     - hold55429
   * - first database that holds it
     - 4_cts (not in 3_place)
     - 5_4_eco_shift (not in 5_route)
   * - inserted by
     - hold repair of the clock tree stage (flow/cts.tcl), flow constraints (func with scan_en and the macros'
       select free), slow and fast corners at once, 15 ps margin
     - shift round of the ECO (flow/eco.tcl), shift constraints, slow and fast corners at once, 5 ps margin
   * - short path it serves
     - v[12] (QN), ``rebuffer12205``, ``rebuffer39566``, hold41203, scan input of
       u_core.u_ola.window_column[3].window_row[1].sums_q[34]
     - u_core.u_pool.window[29].value[0] (QN), ``_72104_`` (B2), D of the worst endpoint
   * - hold of that path at the fast corner when the buffer came
     - +25.4 ps with it in 4_cts, so about +7.5 ps without
     - +21.5 ps before the round, +34.3 ps after
   * - hold at FF in the final layout, every mode
     - +32.7 ps
     - +34.0 ps
   * - hold at FF without the buffer (its delay subtracted)
     - about +13 ps
     - about +21 ps
   * - delay on the worst setup path at SS
     - 47.7 ps
     - 35.5 ps
   * - setup of the short path at SS
     - +702.4 ps
     - +684.5 ps

hold40912 serves the scan hop from v[12] to its neighbour sums_q[34], 1 um away, whose clock comes through the clock
gate of window_column[3] and arrives 28.5 ps after v[12]'s at FF. The scan input's hold is timed in every mode, so
the buffer belongs to no mode in particular. Every functional endpoint behind it has at least +129.8 ps of hold at
FF. The buffer did not stay as inserted. The repair of the global route stage upsized it to BUFx6f_ASAP7_75t_SL
(5_1_grt), and the capture round of the ECO took it back to BUFx2_ASAP7_75t_R (5_4_eco_capture). That round raised
the scan hop's hold at the fast corner from +23.4 to +34.0 ps, although only one endpoint of the block was under the
5 ps margin (+4.7 ps, elsewhere). The capture round times the 10 ns test period, at which the worst path has over 1.5
ns of setup slack, so the resize cost it nothing there. The func round that followed ended with this endpoint as its
worst (+20.6 ps by the flow's measure) but cannot take a buffer out, because flow/eco.tcl runs its setup repair with
``-skip_buffer_removal``.

hold55429 drives only the D pin of the worst endpoint, so no other endpoint asked for it. The shift round had no
endpoint under its margin (worst +5.3 ps at the fast corner) and still added 2,331 buffers, because the layout
tool's hold repair also pads endpoints that meet the margin narrowly (its log counts 3,302 of them in that round).
This D pin met by +21.5 ps at the fast corner and +48.2 ps at the slow one. As for hold40912, the shift period of
10 ns hid the cost to func.

Neither buffer guards a check that fails without it. Taken out, the D pin would keep about +21 ps of hold at FF and
the scan hop about +13 ps, 1 ps under the block's worst hold.

Launch and capture clocks
~~~~~~~~~~~~~~~~~~~~~~~~~

The launch clock passes eight buffers and no gate (clkbuf_0_clk, clkbuf_1_0__f_clk, clkbuf_leaf_0_clk, _2 and _16,
clkbuf_5_0_0_clk, clkbuf_6_2__f_clk, clkbuf_leaf_46_clk). The capture clock passes seven buffers and the clock gate
of stage[1].bank[2], whose own tree runs about 65 um east to the register. Both are as deep, and they part after
clkbuf_1_0__f_clk (72.3 ps late at SS), so the common-path credit is only 9.9 ps.

.. list-table:: The launch branch from clkbuf_1_0__f_clk (x = 162 um) to the west edge (final DEF)
   :header-rows: 1

   * - buffer
     - place (um)
     - drives
     - registers, clock gates and macros below it
   * - clkbuf_leaf_0_clk
     - 102, 55
     - six buffers and the pool's window gate
     - 6,337, 26, 6
   * - clkbuf_leaf_2_clk
     - 71, 65
     - clkbuf_leaf_16_clk, five buffers and three gates of the line buffer
     - 1,557, 9, 6
   * - clkbuf_leaf_16_clk
     - 28, 80
     - clkbuf_5_0_0_clk, clkbuf_5_1_0_clk and two gates (front end tap_done[3], line buffer first)
     - 720, 2, 2
   * - clkbuf_leaf_46_clk
     - 2, 51
     - 20 registers, among them v[12]
     - 20, 0, 0

The chain carries the clock 160 um west, from clkbuf_1_0__f_clk to the edge of the die, and feeds the clock gates
and sub-trees of the region it passes. The inputs of clock gates are sinks of the clk tree, and each of the three
buffers drives gates besides the next buffer. The macros play no part in it. Their clock pins were taken off before
the tree was built and joined it afterwards as copies of the nearest leaf (flow/pre_cts.tcl, flow/macro_clocks.tcl),
and the two below clkbuf_leaf_16_clk hang on the branch of clkbuf_5_1_0_clk.

The two latencies are not out of balance. By sign-off's own measure (the mean of early and late arrival) v[12] is
clocked at 274.4 ps and the capture register at 285.0 ps, within the 264.7 to 297.7 ps of all 20,556 clk registers
(mean 278.9 ps). With the corner's derates taken out in the same session (``unset_timing_derate``), launch and
capture arrive at 283.1 and 275.5 ps, 7.6 ps apart, and the path has +86.4 ps (the block +82.4 ps). So 28 ps of the
35.6 ps by which the launch clock trails come from the derates (late 1.05, early 0.95) on 225 ps and 199 ps of clock
path that the two registers do not share.

Margin
~~~~~~

Release 1.0.1 changes nothing in the layout, so the figures below are analysis for a later layout.

.. list-table:: Ways to margin on the worst path (func, ps)
   :header-rows: 1

   * - change
     - setup at SS
     - hold at FF
     - how it was found
   * - hold40912 back to BUFx6f_ASAP7_75t_SL, its size after routing
     - v[12] paths +57.7, block +27.1 (the fourth path is then the worst)
     - scan hop +22.2, block +14.0 unchanged
     - sign-off timer, cell replaced in the session
   * - hold40912 moved onto the scan branch beside hold41203
     - v[12] paths up to 47.7 better
     - scan hop about as now
     - estimate, the branch has +702.4 of setup
   * - hold55429 moved to the B2 input of ``_72104_``
     - worst path up to 35.5 better, paths 2 and 3 unchanged
     - D pin about as now
     - estimate, the short path has +684.5 of setup
   * - capture register clocked later (useful skew)
     - worst path gains as much
     - bounded by +23.2 at its scan input and +34.0 at D, setup from it +160.6
     - sign-off timer, paths of the register alone
   * - v[12] clocked earlier (useful skew)
     - worst path gains as much, setup into v[12] +165.4
     - bounded by +32.7 at the scan hop
     - sign-off timer, paths of the register alone

A skew change at a leaf buffer moves its 19 or 20 registers together, and their other paths were not timed. The
larger lever is the order of the ECO rounds. The shift and capture rounds time a 10 ns period, so their hold repair
resizes and pads paths that are critical at 0.943 ns, and the func round's setup repair cannot take such buffers out.
Timing func setup in the test rounds as well would keep the hold repair off these paths. A tree that kept the two
registers under a deeper shared buffer would win back part of the 28 ps of derate, but that is a change of the clock
tree, not of an ECO.

Not checked
-----------

The DRC deck ran on the windows that sign-off draws, not on the whole die. Clock skew by the project's own check
reads 66.3 ps at the slow corner against 33.1 ps by sign-off. The project's check takes the spread of late
latency over all 20,568 sinks of clk and judges only the slew limits that the constraints set, which they set
for no clock path, so it passes without a bound on skew.

The timing paths were read from sign-off's reports and timed again on the same inputs. No change to the layout was
timed whole. The hold slacks without a buffer subtract the buffer's own delay, because the timer of these sessions
has no command to annotate a cell's delay, and the moves of a buffer in the table of margin are estimates. Only the
resize of hold40912 was timed. The layout tool's rule for padding narrowly met endpoints was read from its logs, not
run again, and the hold buffers at the ends of the second to fourth paths were not traced.
