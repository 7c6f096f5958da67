DRC over the whole die
======================

Sign-off's drc check runs the flow's KLayout deck on windows of the GDS. This die of 307.152 x 192.780 um has 620
windows, 31 columns by 20 rows of 9.908 x 9.639 um. A run checks a fifth of them (124), drawn by its seed, and writes
each one that it runs as drc/windowN.gds. The release runs of 1.0 and 1.0.1 drew the same 124 windows (the default
draw). Further seeds ran as ``signoff run signoff/dnr.toml --only drc --seed N -j 4``, each with its own ``--out``, two
to four side by side, on the final GDS of release 1.0, whose geometry is that of release 1.0.1 (runs/release.rst).

Windows of a run
----------------

A window file keeps whole every shape that touches its window, so its shapes reach out by up to a cell or a wire.
runs/drc_cover.py takes as the window the tile of the grid that nearly all shapes of the file touch, and every run
gives 124 distinct tiles this way. A first estimate from the centre of the shapes' bounds put two sparse windows over
the macros on one tile and was replaced.

The draw is far from even. Over the 60 draws seen (the default draw, seeds 1 to 3 and 56 screened seeds), each of the
341 windows of the logic band (rows 0 to 10) was drawn 21 times on average and at least 10 times, while the 279
windows over the macro row (rows 11 to 19), which hold the macros, their pin wiring in the channels and the supply
straps but few cells of the block, were drawn about once in 80 draws each. 139 of them were never drawn.

Procedure
---------

A seed was screened by starting its run and stopping it once its windows were written (about four minutes on one
core). The seed that added the most windows not yet checked was then run in full, up to three at a time, until the
time set aside for it ran out. ``runs/drc_cover.py run OUT ROOT`` does both, and ``runs/drc_cover.py report OUT``
printed the table below, in the order in which the runs were made. The default draw is that of the ``make signoff``
run of release 1.0, and seeds 1 to 3 were started by hand before the script. Minutes are the check's own time, most
of it beside other runs::

        seed  windows   new  union  markers  minutes  verdict
           1      124   124    124        0       25  drc pass
           2      124    81    205        0       25  drc pass
           3      124    51    256        0       29  drc pass
     default      124    34    290        0       46  drc pass
           4      124    18    308        0       21  drc pass
           6      124    25    333        0       21  drc pass
           5      124    17    350        0       20  drc pass
          11      124    13    363        0       19  drc pass
          13      124     9    372        0       20  drc pass
          21      124     8    380        0       19  drc pass
          15      124     5    385        0       18  drc pass
          31      124     4    389        0       18  drc pass
          28      124     4    393        0       18  drc pass
          34      124     5    398        0       17  drc pass
          36      124     4    402        0       17  drc pass
          44      124     4    406        0       18  drc pass
           9      124     3    409        0       18  drc pass
          14      124     3    412        0       18  drc pass
          48      124     4    416        0       17  drc pass
          27      124     3    419        0       18  drc pass
          35      124     4    423        0       17  drc pass
          37      124     3    426        0       18  drc pass
          41      124     3    429        0       17  drc pass
          46      124     3    432        0       18  drc pass
    union 432 of 620 windows; 56 seeds screened, which drew 481
    row 19:  7 of 31 covered; not: 0 1 2 3 5 7 8 9 10 11 13 15 16 17 18 19 20 21 22 23 24 26 27 30
    row 18:  5 of 31 covered; not: 0 1 2 4 5 6 7 8 9 10 11 12 13 14 15 17 19 20 22 23 25 26 27 28 29 30
    row 17: 11 of 31 covered; not: 0 1 3 4 7 8 10 11 12 13 14 15 17 19 22 25 26 27 29 30
    row 16: 14 of 31 covered; not: 2 4 5 7 8 11 14 19 20 21 22 23 24 27 28 29 30
    row 15: 11 of 31 covered; not: 0 7 8 10 11 12 13 14 15 17 18 19 20 21 22 25 26 27 28 29
    row 14:  7 of 31 covered; not: 0 1 2 3 4 5 7 8 9 10 11 13 14 16 17 18 19 21 22 23 26 27 28 30
    row 13: 10 of 31 covered; not: 1 2 4 5 8 9 10 11 12 13 14 15 17 18 20 21 22 23 27 28 30
    row 12: 13 of 31 covered; not: 0 4 5 7 9 10 11 12 17 18 22 23 24 26 27 28 29 30
    row 11: 13 of 31 covered; not: 0 1 2 4 5 7 8 9 11 13 15 17 18 19 21 22 25 28
    row 10: 31 of 31 covered
    row  9: 31 of 31 covered
    row  8: 31 of 31 covered
    row  7: 31 of 31 covered
    row  6: 31 of 31 covered
    row  5: 31 of 31 covered
    row  4: 31 of 31 covered
    row  3: 31 of 31 covered
    row  2: 31 of 31 covered
    row  1: 31 of 31 covered
    row  0: 31 of 31 covered

Result
------

No run found a marker in a judged rule (drc_violations 0 in each of the 24 runs). Each noted 88,000 to 92,000
markers in the 17 rules that stock blocks break too, which the check does not judge.

The 24 runs covered 432 of the 620 windows: all 341 of the logic band and 91 of the 279 over the macro row. The
other 188 windows, all over the macro row, were never checked by the deck. The check gives no way to choose a
window, and at the rate at which it draws the macro row, covering all of it would take several hundred runs of about
18 minutes on four cores each. That part of the die therefore stays unchecked by the deck. The router reported no
violation on the whole layout, and the lvs and routing checks read the whole GDS, but none of them runs the deck's
rules.
