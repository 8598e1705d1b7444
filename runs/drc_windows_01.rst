DRC windows drawn on the layouts of record
==========================================

On a die of this size the sign-off command runs the DRC deck on a fifth of its 10 um windows,
drawn by a seed (40 of the tile's 196, 697 of the top's 3,481). The sign-off of record drew the
default windows (``runs/signoff_04.rst``). We drew further windows on the same layouts, each draw
a run of its own in a clean clone of commit c04f721::

   signoff run signoff/pe_tile.toml --only drc --seed N -j 2 --out <folder of its own>
   signoff run signoff/pe_array.toml --only drc --seed N -j 6 --out <folder of its own>

``scripts/drc_windows.py`` places each run's clipped window layouts on the die's grid and prints
the union. A seed draws the same windows on any layout of the same outline: seed 3 drew 39 of
the 40 windows that it drew on the tile of commit 454e3df. So the further tile seeds were taken in
the order in which their earlier windows added most to the windows still missing.

Tile
----

=====  ================================  ==================================
seed   result                            windows drawn in all
=====  ================================  ==================================
0      PASS, 0 judged markers (record)   40
1      PASS, 0 judged markers            73
2      PASS, 0 judged markers            96
3      PASS, 0 judged markers            111
=====  ================================  ==================================

The tile has 111 of its 196 windows drawn, every one without a judged marker. The 85 windows
never drawn (column and row of the 14 x 14 grid from the south-west corner) are unchecked::

   0,0 0,1 0,6 0,7 0,8 0,9 0,13 1,0 1,1 1,2 1,5 1,7 1,13 2,0 2,2 2,3 2,6 2,7 2,8 2,9 2,11 2,12 2,13 3,6 3,7 3,9 3,13 4,3 4,9 4,13 5,4 6,0 6,2 6,3 6,5 6,7 6,9 6,11 6,13 7,0 7,1 7,2 7,4 7,5 7,7 7,8 7,13 8,0 8,1 8,3 8,4 8,6 8,7 8,10 8,12 9,0 9,7 9,8 9,11 10,1 10,2 10,4 10,6 10,7 10,10 10,11 10,13 11,0 11,6 11,7 11,8 11,10 11,13 12,1 12,6 12,8 12,12 12,13 13,3 13,5 13,6 13,8 13,11 13,12 13,13

Further draws (seeds 4, 5, 7, 8, 11 and 12 first) were running when this record was written.

Top
---

The top has the 697 windows of the sign-off of record drawn, without a judged marker. A draw with
seed 1 was running when this record was written. The other 2,784 windows are unchecked.

No window is waived. A window that no run drew is unchecked.
