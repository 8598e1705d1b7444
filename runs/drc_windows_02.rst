DRC windows drawn on the layouts of commit fd6a0a4
==================================================

A new layout starts its DRC coverage anew. On a die of this size the sign-off command runs the
DRC deck on a fifth of its 10 um windows, drawn by a seed: 40 of the tile's 196, 697 of the top's
3,481. The tile's whole run drew the default windows (seed 0, ``runs/signoff_06.rst``); further
draws on the same layouts each ran in a folder of its own, beside the other runs of this work::

   signoff run signoff/pe_tile.toml --only drc --seed N -j 2 --out <folder of its own>
   signoff run signoff/pe_array.toml --only drc --seed N -j 4 --out <folder of its own>

``scripts/drc_windows.py`` places each run's clipped window layouts on the die's grid and prints
the union.

Tile
----

=====  =========================================  ========================
seed   result                                     windows drawn in all
=====  =========================================  ========================
0      PASS, 0 judged markers (whole run)         40
1      PASS, 0 judged markers, 15 min             73
2      PASS, 0 judged markers, 15 min             97
3      PASS, 0 judged markers, 16 min             110
4      PASS, 0 judged markers, 26 min             128
5      PASS, 0 judged markers, 26 min             137
6      PASS, 0 judged markers, 20 min             146
7      PASS, 0 judged markers, 25 min             159
8      PASS, 0 judged markers, 18 min             164
10     PASS, 0 judged markers, 18 min             167
11     PASS, 0 judged markers, 27 min             173
12     PASS, 0 judged markers, 27 min             179
17     PASS, 0 judged markers, 19 min             181
9      PASS, 0 judged markers, 20 min             182
13     PASS, 0 judged markers, 20 min             182
14     PASS, 0 judged markers, 20 min             184
=====  =========================================  ========================

The tile has 184 of its 196 windows drawn in sixteen draws, every one without a judged marker. The
12 windows never drawn (column and row of the 14 x 14 grid from the south-west corner) are
unchecked::

   2,11 2,13 3,13 6,13 7,1 7,13 8,6 11,0 11,13 12,12 13,6 13,13

Each draw ran at two cores, up to five at a time beside the other runs, in 15 to 27 minutes. The
seeds were taken in the order that added most on release 1.0's tile (``runs/drc_windows_01.rst``),
and the last three added three windows between them. Each draw's own note counts some 16,200 to
17,800 markers in the rules that stock blocks break too, which the command does not judge.

Top
---

=====  ===================================  ==================================
seed   result                               windows drawn
=====  ===================================  ==================================
0      PASS, 0 judged markers, 118 min      697
1      PASS, 0 judged markers, 119 min      697
=====  ===================================  ==================================

Both draws ran at four cores, side by side with the tile's draws and the other runs. The script
places 570 of seed 0's windows and 551 of seed 1's on distinct cells of the 59 x 59 grid, 946 in
all: a window whose layers cover only part of its cell, as over the GB notch and along the ring,
lands on a neighbour's cell, so the script undercounts the top. At least 946 and at most 1,394
of the top's 3,481 windows are drawn; the rest, at least 2,087, are unchecked. Each draw's note
counts some 332,000 to 347,000 markers in the rules that stock blocks break too.

No window is waived. A window that no run drew is unchecked.
