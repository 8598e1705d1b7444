DRC windows drawn on main's layouts (tile of fa21ea7, top of 2e84d9f)
=====================================================================

A new layout starts its DRC coverage anew. The sign-off command runs the DRC deck on a fifth of a
die's 10 um windows, drawn by a seed: 40 of the tile's 196 and 697 of the top's 3,481. The whole
runs of ``runs/repairs_01.rst`` drew seed 0; further draws on the same layouts each ran in a
folder of its own, beside the other runs of this work::

   signoff run signoff/pe_tile.toml --only drc --seed N -j 3 --out <folder of its own>
   signoff run signoff/pe_array.toml --only drc --seed N -j 6 --out <folder of its own>

``scripts/drc_windows.py`` places each run's clipped window layouts on the die's grid and prints
the union (tile: 14 x 14 windows on 137.916 x 137.700 um; top: 59 x 59 on 581.958 x 589.410 um).

Tile
----

=====  =========================================  ========================
seed   result                                     windows drawn in all
=====  =========================================  ========================
0      PASS, 0 judged markers (whole run)         40
1      PASS, 0 judged markers, 9 min              74
2      PASS, 0 judged markers, 9 min              98
3      PASS, 0 judged markers, 9 min              113
4      PASS, 0 judged markers, 9 min              131
5      PASS, 0 judged markers, 8 min              140
6      PASS, 0 judged markers, 9 min              149
7      PASS, 0 judged markers, 8 min              161
8      PASS, 0 judged markers, 9 min              166
9      PASS, 0 judged markers, 8 min              171
10     PASS, 0 judged markers, 9 min              174
=====  =========================================  ========================

The tile has 174 of its 196 windows drawn in eleven draws, every one without a judged marker. The
22 windows never drawn (column and row of the 14 x 14 grid from the south-west corner) are
unchecked::

   1,7 2,7 2,9 2,11 3,10 4,6 6,5 6,9 6,13 7,0 7,1 7,2 7,13 8,6 8,7 9,11 10,7 11,0 11,13
   12,13 13,6 13,13

Top
---

=====  ===================================  ==================================
seed   result                               windows drawn
=====  ===================================  ==================================
0      PASS, 0 judged markers (whole run)   697
1      PASS, 0 judged markers, 48 min       697
=====  ===================================  ==================================

The script places 571 of seed 0's windows and 552 of seed 1's on distinct cells of the 59 x 59
grid, 950 in all. A window whose layers cover only part of its cell, as over the GB notch and
along the ring, lands on a neighbour's cell, so the script undercounts the top: at least 950 and
at most 1,394 of the top's 3,481 windows are drawn, and the rest are unchecked. A first draw on
the top of fa21ea7, before the ECO of 2e84d9f changed it, was stopped and is not counted.

Each draw's note counts some 16,500 to 17,800 markers (tile) and 334,000 to 348,000 (top) in the
rules that stock blocks break too, which the command does not judge. No window is waived. A window that no run drew is unchecked.
