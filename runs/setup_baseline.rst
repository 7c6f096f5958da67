Setup paths of release 1.0.1
============================

Func setup at the slow corner was read on the release 1.0.1 layout (commit 4b7c213) to find where the margin goes
before the layout of release 1.1 is reworked. ``scripts/setup_paths.tcl`` times the layout in OpenROAD's timer
with the inputs and settings of sign-off's own timing step: the sign-off database (``layout/final.odb``) and its SS
extraction (``parasitics/SS.spef``), the SS libraries with sign-off's copies of the sequential ones, and
``constraints/func.sdc`` read from the project root with the clock tree taken as built. The parasitics are read
before the constraints and again after them, as sign-off does, and the clocks are propagated under on-chip
variation with recovery and gated-clock checks. The script writes one line for every setup endpoint and a
record of each of the 200 worst paths. ``scripts/setup_paths.py`` turns these into the tables below.

The run used four threads and took 2 min 31 s. It was made from the clone of the release, so that the
constraints were the release's own, and a second run from the working tree gave the same records line for
line. The scripts are those of commit 5e1b4ef, with which the DEF runs below were made. The records and the
summary stay in the build folder (``build/setup_paths``).

Cross-check
-----------

The worst slack is +25.108 ps, the same as sign-off's timing step (``0.025108`` ns in its ``sta.tsv`` for func at
SS). The run reports 45,507 max endpoints on 44,945 pins, and every one of them has the same slack as in
``sta.tsv`` to within 0.01 ps. The three worst paths and their hold buffers are the same as in the record "Eight-engine
layout and its sign-off" (section The worst path), which traced the worst path.

``make setup-paths`` reads the final DEF with the kit's LEFs, because the viewer cannot read the layout tool's
database. Given sign-off's SS extraction, the DEF gave records equal line for line to those of sign-off's
database. With its default parasitics, the flow's own extraction of the last ECO round (``5_route.spef``), the same
layout gives less margin, so a later layout is best compared with the column that used the same extraction
(``make setup-paths`` as it stands, or with ``SETUP_PATHS_SPEF`` set to sign-off's extraction of that layout).

.. list-table:: Func setup at SS of the 1.0.1 layout by extraction
   :header-rows: 1

   * - figure
     - sign-off extraction
     - flow extraction
   * - worst slack (ps)
     - +25.1
     - +21.0
   * - endpoints under +50 ps
     - 243
     - 433
   * - endpoints under +100 ps
     - 5,441
     - 6,174
   * - worst 200 by cause (hold, wire, logic, lag)
     - 85, 53, 59, 3
     - 76, 62, 57, 5

Slack histogram
---------------

Every max endpoint is counted, in 10 ps bins (sign-off extraction). No endpoint is under +20 ps, and 35,818 have
+200 ps or more.

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - endpoints
     - slack (ps)
     - endpoints
   * - 20 to 30
     - 14
     - 110 to 120
     - 816
   * - 30 to 40
     - 64
     - 120 to 130
     - 531
   * - 40 to 50
     - 165
     - 130 to 140
     - 418
   * - 50 to 60
     - 391
     - 140 to 150
     - 344
   * - 60 to 70
     - 793
     - 150 to 160
     - 317
   * - 70 to 80
     - 1,179
     - 160 to 170
     - 286
   * - 80 to 90
     - 1,446
     - 170 to 180
     - 186
   * - 90 to 100
     - 1,389
     - 180 to 190
     - 185
   * - 100 to 110
     - 1,001
     - 190 to 200
     - 164

All endpoints under +100 ps are register setup checks. The 103 output, 9 latch and 241 recovery checks have more.

.. list-table:: Endpoints under +100 ps by launch and capture unit
   :header-rows: 1

   * - launch
     - capture
     - under +50 ps
     - +50 to +100 ps
   * - u_core.u_pool engines
     - u_core.u_pool stage registers
     - 207
     - 4,226
   * - u_core.u_pool.u_shrink
     - u_core.u_pool stage registers
     - 17
     - 612
   * - u_core.u_pool engines
     - u_core.u_pool window
     - 0
     - 87
   * - u_core.u_ola
     - u_core.u_ola window columns
     - 0
     - 74
   * - u_core.u_normalize
     - u_core.u_normalize
     - 15
     - 57
   * - every other pair (11)
     - 
     - 4
     - 142

Every engine and every stage takes a share. Of the 224 engine and shrink endpoints under +50 ps, 72 are launched by engine[3]'s v[12] alone,
and stages 1 and 5 capture 144.

Causes of the worst 200 paths
-----------------------------

The data-path delay of each path is split by cell. Hold buffers are the cells that the hold repair inserted,
which the flow names ``hold`` and a number (15,705 in the layout, every one a BUFx2 or BUFx4 of RVT). Repeaters
are the other buffers and inverters without hierarchy in their names, which the layout tool added. Logic is every
other cell, including the gates that the layout tool restructured (``remap``). The delay of a hold buffer or
repeater includes the wire into it, as the timer's report lines show it. Clock lag is the late launch latency less
the early capture latency and the reconvergence credit. The distance is the Manhattan distance between the launch
and capture registers, and the net length is the routed length of the path's nets from the database's wires
(5,314 nets, all routed, so no half-perimeter estimate was used).

Each path gets a gain for each cause, and its main cause is the largest. The gain from hold buffers is their
delay, and the gain from clock lag is the lag where it is positive. Wire length and logic depth count from the
lower quartile of the 200 paths, which is 99.3 ps of repeater and wire delay and 561.0 ps of logic delay. A path
counts as logic-limited when its slack plus the three layout gains (hold buffers, wire length and clock lag)
stays under +50 ps.

.. list-table:: Worst 200 paths by main cause (sign-off extraction)
   :header-rows: 1

   * - cause
     - paths
     - worst (ps)
     - mean gain (ps)
     - logic-limited
     - limited by
     - fix
   * - hold buffers
     - 85
     - +25.1
     - 78.3
     - 0
     - layout
     - hold repair that keeps its buffers off func-critical paths
   * - wire length
     - 53
     - +27.1
     - 73.0
     - 0
     - layout
     - placement that keeps launch and capture close
   * - logic depth
     - 59
     - +28.7
     - 103.4
     - 0
     - logic
     - fewer levels of logic between the registers (RTL)
   * - clock lag
     - 3
     - +45.5
     - 41.1
     - 0
     - layout
     - a deeper shared clock trunk, or useful skew

184 of the 200 paths pass through at least one hold buffer (91 through one, 89 through two, 4 through three),
with a median of 57.2 ps of hold-buffer delay. They hold 281 hold buffers, 215 of them distinct, and hold40912 alone
is on 67 paths. Clock lag is between 12.9 and 53.1 ps on every path (median 26.0 ps), so it costs nearly every
path but is rarely the largest cost. The median distance between launch and capture is 154 um on a die
307 um wide.

.. list-table:: The three worst paths of each class (ps, um)
   :header-rows: 1

   * - rank
     - slack
     - launch, capture
     - cells (logic, repeaters, hold)
     - hold
     - wire
     - logic
     - lag
     - distance
   * - 1
     - +25.1
     - engine[3] v[12], stage[1] entry[29] value[0]
     - 29 (20, 7, 2)
     - 83.2
     - 172.6
     - 538.4
     - 25.6
     - 196.1
   * - 2
     - +25.6
     - engine[3] v[12], stage[5] entry[28] value[13]
     - 28 (22, 4, 2)
     - 83.1
     - 116.6
     - 591.3
     - 34.9
     - 122.4
   * - 3
     - +26.3
     - engine[3] v[12], stage[2] entry[7] value[13]
     - 28 (22, 4, 2)
     - 84.8
     - 117.0
     - 590.9
     - 31.5
     - 129.7
   * - 4
     - +27.1
     - engine[5] v[11], stage[1] entry[4] value[10]
     - 30 (18, 10, 2)
     - 56.1
     - 210.4
     - 509.7
     - 28.1
     - 205.3
   * - 9
     - +29.0
     - engine[5] u[16], stage[1] entry[5] value[11]
     - 29 (19, 9, 1)
     - 25.2
     - 170.3
     - 583.2
     - 30.9
     - 187.7
   * - 10
     - +29.0
     - engine[5] v[4], stage[5] entry[37] value[8]
     - 27 (17, 8, 2)
     - 63.8
     - 196.2
     - 545.2
     - 14.7
     - 240.2
   * - 8
     - +28.7
     - u_shrink multiplier[0] coefficient[0], stage[3] entry[0] value[17]
     - 22 (20, 0, 2)
     - 62.7
     - 28.5
     - 667.6
     - 45.5
     - 57.0
   * - 11
     - +29.1
     - engine[6] u[12], stage[2] entry[50] value[3]
     - 24 (20, 3, 1)
     - 35.7
     - 105.8
     - 640.2
     - 36.0
     - 159.2
   * - 13
     - +29.6
     - u_normalize square_gain[2], partial_low[13]
     - 20 (20, 0, 0)
     - 0.0
     - 5.1
     - 772.4
     - 25.8
     - 11.8
   * - 148
     - +45.5
     - u_shrink multiplier[3] coefficient[8], stage[3] entry[45] value[16]
     - 27 (22, 4, 1)
     - 32.4
     - 120.9
     - 593.6
     - 33.8
     - 169.6
   * - 193
     - +47.7
     - u_shrink weight_copy[1] value[2], stage[3] entry[6] value[14]
     - 25 (21, 3, 1)
     - 34.0
     - 106.8
     - 594.5
     - 53.1
     - 62.5
   * - 199
     - +48.1
     - u_shrink multiplier[3] coefficient[8], stage[3] entry[3] value[10]
     - 26 (22, 3, 1)
     - 35.1
     - 125.9
     - 596.7
     - 36.3
     - 30.3

Rows 1 to 3 are hold-buffer paths, 4, 9 and 10 wire-length paths, 8, 11 and 13 logic-depth paths and 148, 193
and 199 clock-lag paths. The worst path in the summary (cell delay with its input wire, ps)::

    hold buffers: path 1, slack 25.1 ps, u_core.u_pool.engine[3].u_engine.v[12]$_DFF_P_/QN -> u_core.u_pool.stage[1].entry[29].value[0]$_DFF_P_/D
      launch 297.3, capture 261.7, credit 9.9, arrival 1139.8, distance 196.1 um, nets 261.2 um
           47.7  hold     hold40912 (BUFx2_ASAP7_75t_R)
           14.9  repeater rebuffer12205 (INVx11_ASAP7_75t_SL)
           33.8  logic    u_core.u_pool._56563_ (FAx1_ASAP7_75t_SL)
           ...
           22.1  repeater rebuffer11088 (INVx5_ASAP7_75t_SL)
           32.0  repeater rebuffer11087 (INVx5_ASAP7_75t_SL)
           28.2  repeater rebuffer21684 (INVx1_ASAP7_75t_SL)
           17.6  logic    u_core.u_pool._72104_ (OAI22x1_ASAP7_75t_L)
           35.5  hold     hold55429 (BUFx2_ASAP7_75t_R)

Where the paths lie
-------------------

The engine registers that launch 170 of the 200 paths sit at x = 2 to 242 um, with a median of 11 um, so most
of them are at the west edge of the die. The stage registers that capture 184 of the paths lie at x = 15 to
208 um (median 104 um). The wire-length paths run both ways, for example from engine[5] at x = 220 um to stage[1]
at x = 29 um (path 4). The u_normalize paths stay within the unit at the east end of the band (x = 271 to 286 um),
11 to 32 um long.

Conclusions
-----------

Every one of the 200 paths would reach +50 ps with the layout causes removed, so release 1.1 can reach its
target without an RTL change. The pool's engine to stage paths hold 4,433 of the 5,441 endpoints under +100 ps
and nearly all of the hold-buffer and wire-length paths. Placement that keeps each engine beside the stage
registers it feeds (a bound for u_core.u_pool engines and stages together, away from the west edge) is the
largest lever on wire length, which costs these paths up to 219 ps of repeaters and wire (a median of 170 ps on
the wire-length paths). A hold repair that
keeps its buffers off these paths recovers a median of 57 ps a path, and hold40912 alone covers 67 of the 200.

Clock lag costs 13 to 53 ps on almost every path. It is mostly derate on clock path that launch and capture do
not share, so a tree with a deeper shared trunk for the pool's registers would help every class.

The u_normalize paths (14 of the 200, +29.6 to +47.6 ps) are the closest to their logic limit. They have no
hold buffers and short wires, and with the clock lag removed they would reach only +55 to +73 ps, so beyond that
they need fewer levels of logic. The u_shrink paths are logic-deep too but lose 64 to 125 ps to hold buffers
and lag, which the layout can recover.

Not checked
-----------

The gains are estimates from one timing run, and they are not additive. A hold buffer that is taken off a path
leaves its wire, and a moved register changes its other paths. No changed layout was timed. The split into
repeaters and logic goes by cell names, so an inverter that the layout tool added for a logic inversion counts
as a repeater. The net length is the whole routed length of each net, including branches to other sinks. Only
func at SS was read, and no path of the 200 starts at a port, so the script's launch latency of a port path was
not exercised.

The post-processor was seen to fail (exit 1) on five damaged copies of the records: cut short after 30,000 lines
(no end line), a misspelt record kind, a field that is not a number, no worst-slack line, and a path line taken out
from before its cells.
