ECO rework for release 1.1.1: sign-off's extraction and threshold recovery
=========================================================================

Release 1.1 left two aims open: hold at FF +13.2 ps against +14 ps, and power at the workload 90.2 mW against
88.5 mW (runs/release.rst). Both trace to the post-route ECO stage. This record gives the causes found, the trials
made on one routed database and what each gave. Every trial starts from the same routed database (the flow's
``5_route.odb`` of a build of release 1.1 whose final DEF equals the release's) and runs only the ECO stage and the
final stage; placement, clock tree and routing are those of release 1.1.

Extraction
----------

The ECO times every mode at both corners on wires that it extracts itself. Release 1.1's flow read func setup at
SS 5.1 ps worse and hold at FF 1.8 ps better than sign-off (+53.2 against +58.3 ps, +15.0 against +13.2 ps), so the
ECO's hold margin of 15 ps left 13.2 ps at sign-off.

Both extractions were run on the DEF of release 1.1 with the kit's rules file, and their SPEF compared net by net
(131,013 nets in both):

.. list-table:: Extraction of release 1.1's DEF
   :header-rows: 1

   * - extraction
     - total capacitance per net against sign-off's
     - resistance of net19614
     - time
   * - the layout tool's (the flow up to release 1.1)
     - 1.20 times on average (sign-off's is 0.835 of it; 0.33 to 1.32 by net)
     - not compared
     - 5 s
   * - OpenROAD's, from the DEF with the kit's LEFs
     - equal on every net
     - 3,399 ohm against 5,533: the technology LEF gives the vias no resistance
     - 57 s
   * - OpenROAD's, with the platform's via resistances (``flow/extract.tcl``)
     - the whole SPEF equal to sign-off's line for line below the header
     - 5,533 ohm
     - about 1 min

The flow now extracts every routed database with ``flow/extract.tcl`` (the ECO, the views, the clock check and
the stage tables). On trial B below, the layout tool's timer read the worst func setup path at +53.26 ps with
sign-off's SPEF, as sign-off did, so with the same parasitics the two timers agree.

Power
-----

Sign-off's power check on release 1.1 read 90.2 mW: the twelve memories 59.8 mW, combinational cells 16.6 mW,
registers 10.0 mW and the clock network 3.8 mW, of which 4.4 mW leakage (1.5 mW in the memories, 2.5 mW in SLVT
cells). At SS an SLVT cell leaked 39.8 nW on average, an LVT one 5.4 nW and an RVT one 0.9 nW. Against release
1.0.1 the SLVT share had risen from 23.39% to 26.95% with the repairs' setup margin, and the clock tree's buffers
had been resized for its slew limit (their power about the same: +1.97 mW in BUFx6f, BUFx8 and BUFx12f LVT,
-1.85 mW in BUFx4f LVT).

The layout tool's ``repair_timing -recover_power 100`` in the ECO (trial B2) took back each of its moves in the
first round, which then added and resized as many cells as without it (78 against 79 hold cells, 10 resized). A script of the flow (``flow/vt_recover.tcl``) therefore moves cells to a higher threshold by
slack: each pass swaps every cell whose output setup slack is over a threshold to the next flavour (same footprint
and pins, so no wire changes), then takes back the swapped cells on paths left under the margin; the thresholds fall
from the margin plus 320 ps to the margin plus 10 ps.

A first version, run alone on trial B's database after its first ECO round with func and mbist at SS, swapped
17,795 cells from SLVT to LVT in 102 s; the flow's power report (default activity, so only the change counts) read
leakage 3.84 to 3.02 mW and internal power 8% lower.

Trials
------

Setup is func at SS and hold the worst of every mode at FF; "flow" is the ECO stage's own timing (build/dnr/eco/
timing.txt), "sign-off" the slack and power checks of ``signoff run --only`` on the trial's final layout.

.. list-table:: ECO trials on release 1.1's routed database
   :header-rows: 1

   * - trial
     - change
     - flow setup / hold (ps)
     - sign-off setup / hold (ps)
     - power (mW)
   * - A (release 1.1)
     - the layout tool's extraction
     - +53.2 / +15.0
     - +58.3 / +13.2
     - 90.2
   * - B
     - OpenROAD's extraction without via resistance
     - +61.3 / +15.1
     - +53.3 / +12.7
     - 90.2
   * - B2
     - B with the layout tool's power recovery in both rounds
     - +51.7 / +15.1 (the logs were not kept, so what lowered setup in the second round was not read)
     - not run
     - not run
   * - C
     - OpenROAD's extraction with the platform's via resistances
     - +60.1 / +15.0
     - +60.2 / +15.0
     - not run
   * - D
     - C, with threshold recovery at 60 ps ahead of hold repair, registers included, taking back only the cells of
       a path
     - +53.5 / +11.5
     - not run
     - 87.9
   * - E
     - D at 54 ps
     - stopped in its first round for the order of F
     - not run
     - not run
   * - F
     - C, with threshold recovery at 60 ps after hold repair, combinational cells only, keeping the hold margin on
       the cells of a path
     - +59.5 / +15.0
     - not run
     - 88.1
   * - G
     - F with registers
     - +59.6 / +15.0
     - not run
     - 87.9
   * - H
     - F, taking back also the loads of every path under the margins
     - stopped in its second round (a first release run)
     - not run
     - not run
   * - release 1.1.1
     - F with registers, taking back the loads of a path's nets only under the worst slack from before the swaps
     - +57.3 / +15.1
     - +60.0 / +15.1
     - 88.0

Trial D swapped 16,482 cells from SLVT to LVT and 13,230 from LVT to RVT. Sign-off's power check read 87.9 mW:
combinational cells 20.4 to 18.3 mW, registers 10.0 to 9.7 mW, leakage 4.4 to 3.3 mW. Its hold at FF fell to
+11.5 ps at u_core.u_ola.window_column[2].window_row[1].sums_q[22], whose D pin is also the end of the worst func
setup path (from u_core.u_ola.window_add). In release 1.1 that end had a delay cell of the ECO's own (hold_end, 14 ps)
that is placed only where setup keeps 82 ps; the recovery had spent that setup, so the end kept 11.5 ps. Hence
the recovery comes after hold repair and its delay cells in the flow, and keeps the hold margin as well as the
setup margin (trials F and G).

Trial F swapped 16,436 cells from SLVT to LVT and 12,908 from LVT to RVT, G 16,467 and 13,174; both ended at the
ECO's margins (setup +59.5 and +59.6 ps, hold +15.0 ps). In both the worst hold during the recovery fell by up to
0.4 ps with no swapped cell on the failing path. A swapped load of the path's nets was taken for the cause; the
probe below found another input of a gate on the path instead (Hold dip of the threshold recovery). Trial H took
back the swapped loads of every path under the margins,
and swapped 14,575 and 9,288 cells (19,464 in all, against 23,611 in F) in its first round; a path under the setup
margin after hold repair (about 55 ps) had held back the loads of its nets although the swaps had not moved it
there. It was stopped, and the flow takes back the swapped cells of any path under a margin, and the swapped loads
of a path's nets only where the path falls under the worst slack from before the swaps. Registers take part, as in
G: the hold check then covers the setup and hold times that their flavour moves; latches and clock gates keep
theirs, since the flow's dont_use patterns bar their other flavours.

Release 1.1.1 swapped 16,378 cells from SLVT to LVT and 11,408 from LVT to RVT in the ECO's first round (22,810
flavour changes in all, with the second round's 60), and sign-off read setup +60.0 ps, hold +15.1 ps in every mode
and 88.0 mW (runs/release.rst). The SLVT share fell from 26.95% to 13.75%. The flow's worst func setup (+57.3 ps)
is the output s_axis_tready, whose budget counts from the register nearest the mean clock arrival; the flow's timer
chose u_core.u_pool.stage[2].entry[20].value[9] there and sign-off's u_core.u_pool.window[46].value[9], where
sign-off reads that output at +106.6 ps, 49.3 ps more on the same path.

Reference pin of the output budgets
-----------------------------------

runs/ref_pin_probe.tcl, run by the layout tool on release 1.1.1's final database and SPEF (build of 1d9829a),
reads func at SS as the views' constraints session does. The clock reaches 20,559 registers at a mean of 310.38 ps
(midway between early and late). Both reference registers sit on it: stage[2].entry[20].value[9] at 285.80 early
and 334.95 late (midway 310.38), window[46].value[9] at 285.85 and 334.77 (midway 310.31). So the two timers'
choices are a near tie, 0.07 ps apart, that the helper's two variants (one for each timer) rank differently; the
choice is not what separates the slacks. The flow's path to s_axis_tready launches from u_clk_reset.stage2 at
323.57 ps (late), arrives at 679.81 ps, and its required time counts from the reference register's early arrival
(285.80 ps) plus 6.31 ps of reconvergence credit: +57.31 ps. Sign-off's +106.55 ps on the same launch is 49.2 ps
more, which is the reference register's spread between early and late (48.9 ps at window[46].value[9]) plus a like
credit: sign-off's timer counts the output's setup check from the late arrival at the reference pin, the flow's
timer from the early one. The data path was not compared delay by delay, since sign-off's SS report does not list
this path; its equal SPEF and the slack's agreement to 0.3 ps with the late reading point that way. The flow's
reading is the more pessimistic by the reference register's derate spread, so its port budgets keep that margin;
the views check's bound of 6 ps against sign-off covers the worst setup of the whole design, not this port.

Stage tables
------------

runs/release_1_1_1_stages.rst is made by make stage-report on the build of commit 1d9829a (63 sessions, four at a
time, 11 min 14 s). The release run at commit 8720ae9 wrote the same final DEF and netlist (md5 6784f46d... and
7f2fc03c...). The routed stages are now timed on OpenROAD's extraction with via resistances, as the ECO times them.
The routed database before the ECO is release 1.1's, and it reads setup +34.3 ps and hold -1.3 ps, against +26.1
and -1.0 ps in release 1.1's tables (runs/layout_rework_stages.rst), which took the layout tool's extraction. The
ECO's first round (hold repair, its delay cells and the threshold recovery) gave setup +54.4 ps and hold +14.6 ps
with 10,049 hold cells, and the second round +57.3 and +15.1 ps with 10,058 (3.76% of cell area), which the final
database keeps. The routed wire (1,379,110 um, every net but the supplies in the database) grew 848 um in the ECO.

Hold dip of the threshold recovery
----------------------------------

runs/vt_dip_probe.tcl runs the ECO's first round of flow/eco.tcl up to the recovery on a copy of release 1.1.2's
routed database (``orfs/results/asap7/dnr/base/5_route.odb`` of the build of 8720ae9), with the SPEF that the round
extracts, then the recovery, and looks at the worst hold end after each pass. It timed capture and func at both
corners, not all four modes, and left out the incremental global route, to stay within 10 GB (6.1 GB peak). The
repairs still matched the release's log: hold repair found 114 ends under the margin and inserted 110 cells, and
the recovery swapped 16,378 cells from SLVT to LVT and 11,408 from LVT to RVT, the release's counts. Before the
recovery the worst hold was +15.007 ps (FF) and the worst setup +55.5 ps (func at SS), so the hold floor was the
margin, 15 ps.

After the pass from LVT to RVT over 140 ps (2,051 swapped, 36 taken back), capture at FF read +14.564 ps at
``u_core.u_ola.window_column[2].window_row[1].sums_q[107]`` from ``window_column[3].window_row[1].sums_q[103]``,
as in the release's log (hold 14.6 ps after that pass). The recovery's own search for paths under 14.999 ps
returned this end, so no mode or corner was missed. No swapped cell was on the launch clock path, the data path or
the capture clock path, nor on any net of those paths, and a full timing update gave the same slack. With all
18,395 swaps so far taken back the end read +15.395 ps. The path's reports with and without the swaps differ only
from the full adder ``u_core.u_ola._15384_`` (FAx1, SLVT) onwards:

.. list-table:: Hold path at FF in capture, with and without the swaps
   :header-rows: 1

   * - point
     - without the swaps
     - with the swaps
   * - launch clock at sums_q[103]/CLK, capture clock at sums_q[107]/CLK
     - as with the swaps
     - as without the swaps
   * - ``_15384_`` B to CON: input slew, load
     - 25.557 ps, 1.822 fF
     - 25.557 ps, 1.822 fF
   * - ``_15384_`` B to CON: delay, output slew
     - -2.276 ps, 8.585 ps
     - -3.103 ps, 8.518 ps
   * - data arrival at sums_q[107]/D
     - 225.751 ps
     - 224.921 ps
   * - slack
     - +15.395 ps
     - +14.564 ps

The adder's input A comes from ``u_core.u_ola._12376_`` (INVx2), which that pass moved from LVT to RVT. Its input
is the D net of the launch register, so it is neither on the path nor a load of the path's nets. The layout tool's
delay calculation lets the delay from B to CON follow the arrival of A where the two switch together, and puts
that correction at -14.885 ps without the swap and -15.672 ps with it (tools/README.rst). Taking back
``_12376_`` alone gave +15.406 ps; taking back the other 18 swapped cells in the cones of the path's other inputs
gave +14.569 ps. The later passes of the same run did not go under 15 ps.

The recovery therefore ends each pass with one more step: where a path still falls under the floor, the swaps of
that pass in the fan-in of its end and on its registers' clock nets go back, and if there are none the rest of the
pass goes back. The same probe with that step (run twice, the second time after its last form, with the same
figures):

.. list-table:: Recovery from LVT to RVT on the probe (swapped, taken back so far, worst hold after the pass)
   :header-rows: 1

   * - pass
     - before the change
     - after the change
   * - over 140 ps
     - 2,051, 36, +14.564 ps
     - 2,051, 41, +15.026 ps
   * - over 100 ps
     - 5,102, 89, +15.026 ps
     - 5,104, 94, +15.026 ps
   * - over 80 ps
     - 5,704, 1,074, +15.009 ps
     - 5,707, 1,079, +15.009 ps
   * - over 70 ps
     - 2,971, 5,263, +15.003 ps
     - 2,964, 5,265, +15.003 ps
   * - cells in RVT, cells changed in all
     - 11,408, 22,804
     - 11,404, 22,801

The passes from SLVT to LVT were the same in both runs and never went under 15 ps, and no pass was taken back
whole. Setup ended at +56.0 ps (func at SS) and hold at +15.003 ps in both. Shift and mbist, the global route, the
detailed route, sign-off and power were not run with the change.

Dont_touch in the ECO
---------------------

Spare cells, their tie cells and nets, and the revision cells will carry dont_touch, and the ECO must leave them
as they are. runs/dont_touch_probe.tcl times func at both corners on a copy of release 1.1.2's routed database
(the probe's SPEF above), marks cells and nets, and runs the recovery and the ECO's repairs:

.. list-table:: Marked instances and nets in the ECO's steps (func only)
   :header-rows: 1

   * - step
     - marked
     - result
   * - ``replace_cell`` on a marked cell
     - 1 cell
     - refused with an error
   * - threshold recovery from SLVT to LVT (16,479 swapped)
     - 5 SLVT cells with over 400 ps of setup slack, one by ``set_dont_touch`` and four by the database flag
     - all 5 kept SLVT; 5 unmarked cells alike moved to LVT
   * - ``repair_design``, setup repair (126 resized, 628 buffers) and hold repair (4 cells) as in flow/eco.tcl
     - the 436 cells of the paths under the setup and hold margins, and their nets
     - all 436 kept their master and connections
   * - the ECO's own delay cell at a hold end (``insert_buffer -load_pins``)
     - the end's net
     - stopped with an error

The probe prints "connections changed" for the 5 unmarked cells because its test takes the master and the
connections together; their masters changed and their connections did not. The recovery already passed over
cells with the database flag, which ``set_dont_touch`` also sets. The ECO's own steps that change cells by script
now pass over marked ones too: the clock driver upsizing (flow/clock_slew.tcl), whose ``replace_cell`` would stop
with an error, and the delay cell at a hold end (flow/eco.tcl), which is left to hold repair when the end's net is
marked. The whole ECO was not run with marked cells, and no spare or revision cell exists yet to run it on.
