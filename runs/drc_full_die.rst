Flow DRC over the macro row
===========================

The flow's own KLayout deck for ASAP7 (``asap7.lydrc`` of the platform, the deck that the flow's ``make drc``
runs) is run once over the final GDS of each release, outside sign-off. Sign-off's drc check runs the same rules
on windows that it draws at random, and over release 1.0.1 it never drew 188 of the 279 windows over the macro row
(record *DRC over the whole die*, section Result). This run stands in for those windows as a record. It is not a
sign-off check and judges nothing. It counts markers by rule, and a marker in a rule that is not among the rules
that stock blocks break too is a finding.

The release 1.0.1 run below is the first. Release 1.1 was run with ``make drc-full`` after its release run
(section Run of release 1.1).

Runs
----

.. list-table::
   :header-rows: 1

   * - release
     - GDS
     - region
     - time
     - peak memory
     - markers in the region
     - markers in other rules
   * - 1.0.1 (commit 4b7c213)
     - ``build/dnr/final/dnr.gds`` of the release build, md5 b6b6b18c...
     - rows 11 to 19
     - 2 h 11 min 35 s
     - 5.5 GB
     - 117,589 in 11 rules
     - none
   * - 1.1 (commit 3fde90f)
     - ``build/dnr/final/dnr.gds`` of a build of the same layout (DEF md5 7d19961c..., as the release build's)
     - rows 11 to 19
     - 2 h 14 min 34 s
     - 5.7 GB
     - 118,648 in 10 rules
     - none

Method
------

``make drc-full`` takes the GDS as ``DRC_GDS`` (default ``build/dnr/final/dnr.gds``) and writes into
``build/drc_full``:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``asap7.lydrc``
     - the platform's deck with ``threads(4)`` in place of its fixed ``threads(8)``, since the deck takes no
       variable for it
   * - ``input.gds``
     - the GDS clipped to ``DRC_CLIP`` by KLayout's ``strmclip``
   * - ``drc.log``, ``time.txt``
     - the deck's log, and the wall time and peak memory of the run
   * - ``dnr.lyrdb``
     - the deck's report
   * - ``rules.txt``
     - markers by rule, from ``scripts/drc_rules.py``

The deck is called with the two variables that the flow's rule passes, ``klayout -b -r asap7.lydrc -rd
in_gds=GDS -rd report_file=REPORT``, and runs as written, in deep (hierarchical) mode. The target fails when
KLayout exits non-zero or the counting script cannot read the report. Note that KLayout still writes the report
when the deck stops on an error, with the rules that it reached, so the script also fails when a rule that the
deck runs unconditionally is missing from the report.

The report holds each marker once in the cell where it was found, and in a variant of that cell where the rule
depends on the cell's orientation. ``scripts/drc_rules.py`` places each marker at every placement of its cell (of
the variant's orientation) in the GDS that was checked. In ``rules.txt`` the column items counts the report's
entries and markers counts them as placed. ``--markers RULE`` lists the placed markers of one rule.

The GDS has no datatype 16. Pins are on datatype 251 and their labels on datatype 2, and the deck reads
datatype 0 only. The window files of sign-off's drc check of release 1.0.1 hold datatype 0 layers only, so the
check copies no pin shape into the metal, and this run copies none either. Note that the 18 M5 pins of unused
inputs on the south edge (such as ``haddr[0]``) have no M5 on datatype 0 and are seen by neither run. They lie
outside the region below.

Region
------

The whole die of release 1.0.1 was tried first. After 43 min 42 s the deck was in its latch-up rule ACTIVE.LUP.1,
which grows every device by 30 um, and its memory had risen from 5.4 GB to 12.8 GB. It was stopped there on
passing the limit set for the run (12,000,000 KiB, 12.3 GB), with about a third of the deck's lines done, and the
macro row was run instead. That run reached the same rule after about 5 minutes and took 2 h 11 min in all, so
the whole die would take well over two hours even with memory to spare.

The region is rows 11 to 19 of sign-off's window grid (windows of 9.908 x 9.639 um), which is the full width of
the die from y = 106.029 um to its top edge at 192.780 um. It holds all 279 windows over the macro row. The GDS
was clipped from y = 96.390 um, so that row 10 serves as a margin. ``strmclip`` keeps whole the cells that lie
inside the box and cuts the shapes and cells that cross its edge. The cut at 96.390 um lies on a supply rail and
cuts vias, wires and cells in half, and the pieces break width, area and enclosure rules. A marker counts in the
region when its centre lies in it. Every marker outside the region was read (see Comparison).

Run of release 1.0.1
--------------------

The run was made with the target's commands by hand, before the target was written: the same deck copy, clip
box, variables and counting script. It used KLayout 0.30.8 on the release build's final GDS (commit 4b7c213).

.. list-table::
   :header-rows: 1

   * - step
     - time
     - peak memory
   * - clip (``input.gds`` 20.3 MB, md5 0694aada...)
     - 5 s
     - 0.4 GB
   * - deck over the clipped GDS
     - 2 h 11 min 35 s (8,076 s in the deck's log), 102% of one core
     - 5.5 GB (5,352,900 KiB)

Most of the deck's operations ran on one thread. Ten operations took 7,205 s of the 8,076 s. These were the
four M1 enclosure operations of V1.M1.EN.1 (about 1,000 s each), V1.M2.AUX.2 (1,056 s), ACTIVE.LUP.1 (376 s and
422 s), GCUT.GATE.EX.1 (441 s), LIG.LISD.S.9B (433 s) and V0.M1.AUX.3 (412 s).

Markers
-------

The report holds 258 rules, and 35 of them have markers in the clipped GDS. Margin counts the markers outside the
region, which lie in row 10 or on the cut. The last column tells whether the rule is one of the 17 rules that
sign-off's drc check of release 1.0.1 reported as rules that stock blocks break too.

.. list-table::
   :header-rows: 1

   * - rule
     - region
     - margin
     - stock rule
   * - V7.M8.AUX.2
     - 61,887
     - 7,203
     - yes
   * - V4.M5.AUX.2
     - 37,740
     - 4,002
     - yes
   * - V5.M6.AUX.2
     - 12,279
     - 3,392
     - yes
   * - V6.M7.AUX.2
     - 5,256
     - 684
     - yes
   * - M5.S.5
     - 214
     - 152
     - yes
   * - M4.S.5
     - 74
     - 632
     - yes
   * - LIG.S.4-5
     - 49
     - 1,867
     - yes
   * - M1.S.2
     - 49
     - 1,964
     - yes
   * - V2.M3.AUX.2
     - 36
     - 1,944
     - yes
   * - LIG.LISD.S.7
     - 4
     - 12
     - yes
   * - V0.S.1
     - 1
     - 23
     - yes
   * - GATE.S.1
     - 0
     - 220
     - yes
   * - LIG.SDT.S.8
     - 0
     - 19
     - yes
   * - V1.S.4
     - 0
     - 38
     - yes
   * - M4.S.3
     - 0
     - 6
     - yes
   * - M4.S.4
     - 0
     - 4
     - yes
   * - V1.W.1
     - 0
     - 8,472
     - no
   * - V0.W.1
     - 0
     - 5,562
     - no
   * - V0.LIG.A.1
     - 0
     - 5,562
     - no
   * - V0.LISD.EN.3
     - 0
     - 1,283
     - no
   * - V2.W.1
     - 0
     - 171
     - no
   * - V4.W.1
     - 0
     - 147
     - no
   * - V3.W.1
     - 0
     - 114
     - no
   * - M4.W.1
     - 0
     - 104
     - no
   * - V3.M3.EN.1
     - 0
     - 62
     - no
   * - M3.W.1
     - 0
     - 57
     - no
   * - M5.W.5
     - 0
     - 46
     - no
   * - M3.A.1
     - 0
     - 27
     - no
   * - V5.M5.EN.1
     - 0
     - 11
     - no
   * - M6.W.1
     - 0
     - 11
     - no
   * - V6.W.1
     - 0
     - 11
     - no
   * - M7.W.5
     - 0
     - 8
     - no
   * - LIG.W.1
     - 0
     - 1
     - no
   * - M1.W.1
     - 0
     - 1
     - no
   * - M2.W.1
     - 0
     - 1
     - no
   * - total
     - 117,589
     - 43,813
     -

Run of release 1.1
------------------

``make drc-full DRC_FULL=build/drc_full_rel11`` on the final GDS of release 1.1's layout, with the same clip and
region, took 2 h 14 min 34 s at 5.7 GB. Of 258 rules, 34 have markers in the clipped GDS and 10 in the region, all
among the 17 stock rules, so there is no finding. The markers in the margin were not read one by one for this run.

.. list-table:: Markers in the region, release 1.1
   :header-rows: 1

   * - rule
     - region
     - margin
     - stock rule
   * - V7.M8.AUX.2
     - 61,887
     - 7,203
     - yes
   * - V4.M5.AUX.2
     - 37,740
     - 4,002
     - yes
   * - V5.M6.AUX.2
     - 13,491
     - 5,675
     - yes
   * - V6.M7.AUX.2
     - 5,256
     - 684
     - yes
   * - M5.S.5
     - 164
     - 360
     - yes
   * - M4.S.5
     - 58
     - 898
     - yes
   * - V2.M3.AUX.2
     - 36
     - 1,944
     - yes
   * - M1.S.2
     - 9
     - 2,390
     - yes
   * - LIG.S.4-5
     - 6
     - 2,278
     - yes
   * - GATE.ACTIVE.S.4
     - 1
     - 0
     - yes

Run of release 1.1.2
--------------------

``make drc-full DRC_GDS=<final GDS of the release 1.1.2 build> DRC_FULL=<a scratch folder>`` on the final GDS of
release 1.1.2 (commit 8720ae9, the layout of release 1.1.1), with the same clip and region, took 2 h 26 min 20 s at
6.1 GB (6,408,624 KiB). Of 258 rules, 34 have markers in the clipped GDS and the same 10 as in release 1.1 in the
region, all among the 17 stock rules, so there is no finding. Against release 1.1 the region holds 118,646
markers (two fewer, both M4.S.5: 56 against 58), and every other rule has the same count there. The margin holds
47,528 (56 more, in V0.LISD.EN.3, M4.S.5, M5.S.5 and V5.M6.AUX.2). The ECO's threshold swaps of release 1.1.1, which
change only the cells' implant layers, brought no marker in the deck's only threshold rule (VT.AUX.2, none in the
clip). The markers in the margin were
not read one by one for this run.

Comparison
----------

Sign-off's drc check of release 1.0.1 noted 92,129 markers in 17 rules that stock blocks break too, which it
does not judge, and none in any other rule. Its list of markers names these 17 rules: GATE.ACTIVE.S.4, GATE.S.1,
LIG.LISD.S.7, LIG.S.4-5, LIG.SDT.S.8, M1.S.2, M4.S.3, M4.S.4, M4.S.5, M5.S.5, V0.S.1, V1.S.4, V2.M3.AUX.2,
V4.M5.AUX.2, V5.M6.AUX.2, V6.M7.AUX.2 and V7.M8.AUX.2. Every rule with markers in the region is one of them.

The 19 other rules have markers only in the margin, and each of these markers lies between y = 96.390 um and
96.43 um, which is on the cut. They are the pieces of the vias, wires and cells that the cut splits, among them
8,472 vias of the supply rail's V1 array. Row 10 itself, away from the cut, holds markers in stock rules only.

Where the region's markers lie:

.. list-table::
   :header-rows: 1

   * - rule
     - place
     - cells
   * - V4.M5.AUX.2 to V7.M8.AUX.2
     - the supply grid's via arrays under the M5 to M8 straps, over the macros and in the channels beside them,
       and a few in the logic rows below them
     - VIA_VIA45_1_2_58_58, VIA_VIA56, via5_6, via6_7 and via7_8 arrays
   * - M5.S.5, M4.S.5
     - block wiring, 166 and 24 of them in the channels between the macros, 14 M5 markers over the macros and the
       rest in the logic rows below them
     - top level
   * - LIG.S.4-5, M1.S.2, LIG.LISD.S.7, V0.S.1, V2.M3.AUX.2
     - the logic rows from y = 106.03 um to the macros' lower edge at 107.69 um
     - SDFHx1 flops, TIEHIx1 cells, VIA23 arrays

The run's counting was held against sign-off's own markers. Each of the 1,939 markers of sign-off's release run
whose centre lies in the region (M5.S.5 4, V4.M5.AUX.2 692, V5.M6.AUX.2 212, V6.M7.AUX.2 72, V7.M8.AUX.2 959)
is found with the same box in this run. So are all 2,284 of its markers in row 10 from y = 97.0 um up (GATE.S.1
55, LIG.S.4-5 696, M1.S.2 740, M4.S.3 2, M4.S.4 2, M4.S.5 211, V2.M3.AUX.2 578), among them markers in cell
variants of four orientations.

Findings
--------

None. No marker of the macro row lies in a rule outside sign-off's 17.

Not checked
-----------

* Rows 0 to 9 (the logic band) were not run here. The 24 runs of sign-off's drc check in *DRC over the whole die*
  covered every window of them.
* The macros are empty cells in the GDS, as they are to sign-off, which takes them as their LEF pins. Nothing
  inside their outlines but the block's own wiring and vias was checked, and no spacing between that wiring and
  the macros' own metal.
* The deck's grid section (``OFFGRID``) is off as shipped and was left off.
* The target itself was run on a clip of 24 x 24 um (x 98 to 122 um, y 138 to 162 um, counted inside x 100 to
  120 um and y 140 to 160 um), where it finished in 5 s with markers in stock rules only inside. It was not run
  on the whole macro row.

Failures seen
-------------

``scripts/drc_rules.py`` was seen to fail on each of these inputs:

.. list-table::
   :header-rows: 1

   * - input
     - message
   * - the report cut off after 3 MB
     - cannot be read: unclosed token
   * - the first marker's shape given an unknown kind
     - item 0 has a shape that cannot be read
   * - one marker moved to a cell named ``nowhere``
     - item 0 lies in the cell 'nowhere', which the report or the GDS does not hold
   * - a region of three numbers
     - region 1,2,3 is not four numbers
   * - the report of a deck copy stopped after its M1 rules (KLayout exit 1, 116 of 258 rules written)
     - the report lacks 142 rules of the deck, so the run did not finish

``make drc-full`` failed on a GDS that is not one (``DRC_GDS=README.md``), at the clip and, with ``DRC_CLIP=``,
at the deck.

Run of release 1.3
------------------

``make drc-full DRC_FULL=<a scratch folder>`` on the final GDS of the release 1.3 build (commit 9c9c92b, final DEF
md5 30c35a71...), with the same clip and region, was started at 02:47 beside the release's sign-off runs, with four
threads. At 05:17 the deck was at line 328 of 561 (an enclosure rule), with 5.9 GB in use, and had written no
report yet, so there is no result for release 1.3. It ran slower than on release 1.1.2 (2 h 26 min in all), since
it shared the machine with three sign-off runs, the metal-only ECO and the stage tables.
