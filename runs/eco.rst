Post-route ECO
==============

The flow repairs timing up to global route against the func constraints alone, on estimated wires. Hold in shift
and capture and the fast-corner hold of the routed layout were left to chance: sign-off read +2.3 ps in shift and
capture at FF on the last layout, and the flow's own extraction read -1.6 ps in func. A post-route ECO stage now
repairs the routed database under each of sign-off's modes in turn, on extracted wires at both corners.

The stage
---------

``make eco`` starts from the routed database (``5_route.odb``) and writes a flow variant of its own
(``base_eco`` beside ``base``), whose ``5_route.odb`` is the ECO's result. ``make final`` runs the stock finish
and the GDS merge on that variant, so ``make final`` and ``make signoff`` include the ECO. Each round is one
session of the layout tool on the database of the round before:

#. fillers are removed, the wires are extracted with the platform's RC rules and the SPEF is read for each
   corner (``read_spef -corner``), then the mode's own SDC is read, as sign-off reads them,
#. ``repair_design`` with 5% slew and capacitance margins, ``repair_timing -setup`` (no pin swaps, no buffer
   removal) and ``repair_timing -hold``, inside ``global_route -start_incremental``,
#. every cell that was neither added nor resized is locked around ``detailed_placement``, so only new and
   resized cells move,
#. the wires of every net whose pins changed or moved are removed, ``global_route -end_incremental`` and
   ``detailed_route`` lay them again, fillers are placed again, and the round extracts and times its mode again.

The rounds run shift, capture, func and mbist in that order. The last step of the stage times the result in one
session a mode and corner, on the last round's extraction, and writes ``build/<run>/eco/timing.txt``. The
table's script (``flow/eco_timing.py``) fails on a missing report, a negative slack, or a broken slew or
capacitance limit. It failed on the routed database before the ECO (hold -0.1 to -1.6 ps at the fast corner in
every mode).

The margins are set in the post-route ECO block of ``flow/config.mk``.

.. list-table::
   :header-rows: 1

   * - variable
     - value
     - use
   * - ECO_SETUP_MARGIN
     - 20 ps
     - setup aim of every round
   * - ECO_HOLD_MARGIN
     - 5 ps
     - hold aim of every round
   * - ECO_SLEW_MARGIN, ECO_CAP_MARGIN
     - 5%
     - share of each limit kept in hand by repair_design

The timer leaves registers behind a clock gate held open untimed with the stock sequential libraries, since the
gate's output arc carries an enable condition. The stage reads copies of those libraries without that condition
(``build/<run>/eco/liberty``), which are made by the Makefile.

The stage is made again when the content of its inputs changes, not their dates: the routed database and its
SDC, the script, the table's script, ``flow/config.mk``, the constraints and the library copies are hashed into
``build/<run>/eco/inputs.sha1``, which is rewritten only when the hashes change. Each round's database is saved
(``5_4_eco_MODE.odb``), and an interrupted stage goes on from the last round that was saved.

On the layout of another build folder, such as the twelve-engine layout copied to ``build/eco``, the stage runs
without remaking the stages before it::

    make BUILD=build/eco THREADS=4 -o route eco
    make BUILD=build/eco THREADS=4 -o route final

Run on the twelve-engine layout
-------------------------------

The routed database and SDC of the twelve-engine layout were copied to ``build/eco`` and the stage was run there
with 4 threads. ``make eco`` took 4 min 58 s (rounds of 50 to 60 s, the eight reports about a minute), and
``make final`` 47 s. Sign-off timed the layout before (``build/eco/so_0``) and after (``build/eco/so_1``), each
with ``signoff run <copy of signoff/dnr.toml> --only timing -j 4``, whose ``[files]`` point at the DEF and GDS of
each layout.

.. list-table:: Worst slack before and after the ECO, the flow's own reports against sign-off (ps)
   :header-rows: 1

   * - mode
     - corner
     - setup flow before / after
     - setup sign-off before / after
     - hold flow before / after
     - hold sign-off before / after
   * - shift, capture
     - SS
     - +1,590.4 / +1,589.0
     - +1,638.9 / +1,638.8
     - +0.9 / +26.4
     - +5.2 / +25.7
   * - shift, capture
     - TT
     - not timed
     - +1,728.2 / +1,728.2
     - not timed
     - +2.9 / +20.4
   * - shift
     - FF
     - +1,751.5 / +1,755.4
     - +1,777.9 / +1,777.9
     - -0.1 / +14.0
     - +2.3 / +13.5
   * - capture
     - FF
     - +1,751.5 / +1,755.4
     - +1,777.9 / +1,777.9
     - -1.6 / +14.0
     - +2.3 / +13.5
   * - func, mbist
     - SS
     - +23.5 / +21.0
     - +34.7 / +29.2
     - +18.7 / +26.4
     - +20.0 / +25.7
   * - func, mbist
     - TT
     - not timed
     - +137.2 / +137.2
     - not timed
     - +18.3 / +20.4
   * - func, mbist
     - FF
     - +146.5 / +146.6
     - +172.5 / +172.5
     - -1.6 / +14.0
     - +10.3 / +13.5

The sign-off figures are the worst slack of each session's own paths in ``timing/MODE/CORNER``. Sign-off's
parasitics, electrical (25 of 25), slack (96 of 96) and corners (17 of 17) passed on the ECO's layout. The flow's
figures before the ECO come from the same report sessions on the routed database and its own extraction. After
the ECO the worst hold is the same in every mode at sign-off, +13.5 ps at FF, and the flow reads +14.0 ps there.

.. list-table:: Rounds of the run
   :header-rows: 1

   * - round
     - worst hold before (fast, ps)
     - hold buffers added
     - cells resized
     - nets routed again
     - router violations at the end
   * - shift
     - -0.1
     - 1,850
     - 538
     - 4,679
     - 0
   * - capture
     - -1.2
     - 193
     - 40
     - 447
     - 0
   * - func
     - +13.9 (setup +18.1 at slow, one endpoint repaired to +21.0)
     - 50
     - 18
     - 139
     - 0
   * - mbist
     - +13.9
     - 4
     - 0
     - 8
     - 0

In all, 2,097 buffers were added and 596 cells resized, and no cell was removed. The design area rose from 36,778
to 36,949 um2 (61% utilization), and ``make check-vt`` on the result read 15,366 hold buffers, 1,221.1 um2 or
6.11% of the cell area (5.30% before, limit 10%), and 30.88% SLVT cells (limit 35%). Every round's detailed route
ended with no violation, within 3 to 8 s.

Order of the rounds
-------------------

The first run took the rounds in the order func, mbist, shift, capture, with a setup margin of 5 ps. The last
report then read func setup at +17.9 ps at the slow corner, against +23.5 ps after the func round: the shift and
capture rounds had repaired hold on functional paths, which have 1.6 ns of setup slack in those modes, and a hold
buffer of the shift round (``hold73431``, 28.6 ps) lay on the worst func path::

    u_core.u_pool.engine[11].u_engine.v[8]  ->  u_core.u_pool.stage[4].entry[43].value[15]/D
    ... u_core.u_pool._093003_/Y (OAI22x1)  1089.32
        hold48651/Y (BUFx2)                 1128.29
        hold73431/Y (BUFx2)                 1156.88

The test modes now go first, and the func round, with a setup margin of 20 ps, mends what they cost (+18.1 to
+21.0 ps). The final report of all four modes is the check that no later round broke an earlier one.

The flow's timing against sign-off
----------------------------------

The flow and sign-off still differ after the ECO, for two causes.

The extractions differ. Both use the platform's RC rules, but sign-off extracts with its own tool. On the
routed twelve-engine layout, the flow's SPEF has 9.3% more total capacitance than sign-off's (median net 18%
more), 31% less coupling capacitance, and 1.6% less resistance. Timed with sign-off's SPEF, the flow's shift
figures equal sign-off's (hold +2.4 against +2.3 ps at FF, +5.2 against +5.2 ps at SS), where its own
extraction reads -0.1 and +0.9 ps.

The timers differ in func. With sign-off's SPEF, the flow still reads func at +24.1 ps setup at SS and -1.8 ps
hold at FF, against +34.7 and +10.3 ps. The flow's worst hold path runs through full adders whose SN arc has a
negative delay (``u_core.u_ola._14596_/SN``, -11.8 ps) into
``u_core.u_ola.window_column[2].window_row[0].sums_q[107]/D``, where sign-off reads +20.6 ps. Sign-off's worst
func hold at FF lies on scan inputs instead (``u_core.u_pool.stage[3].entry[3].value[14]/SI``, +10.3 ps).

Both causes make the flow the more pessimistic, so a margin met by the flow is met at sign-off. After the ECO
the flow reads func at +21.0 ps setup (SS) and +14.0 ps hold (FF), against sign-off's +29.2 and +13.5 ps, so the
fast-corner hold now agrees within a few ps in every mode (+14.0 against +13.5 ps), and setup is 8 ps low in
the flow. At SS the flow reads +26.4 ps hold against sign-off's +25.7 ps.

Not run or open
---------------

The stage has run on the twelve-engine layout only. The eight-engine layout will be made by ``make final`` in
``build/dnr``, where the stage runs unchanged. Sign-off ran only its timing group on the result, and its sdc,
constrained, exceptions and clocks checks had not ended when this record was written. Routing, DRC, LVS, antenna,
power and drop were not run on the ECO's layout. The router's own antenna cure ran in each
detailed route, and ``check_antennas`` was not called. ``RSZ-0064`` (hold ends left by repair) and ``DRT-1231``
were not seen in any round. The difference between the two extractions and the negative-delay arcs is not
resolved.
