DRC windows drawn on the layouts of record
==========================================

On a die of this size the sign-off command runs the DRC deck on a fifth of its 10 um windows,
drawn by a seed (40 of the tile's 196, 697 of the top's 3,481). The sign-off of record drew the
default windows (``runs/signoff_04.rst``). We drew further windows on the same layouts, each draw
a run of its own in a clean clone of commit c04f721::

   signoff run signoff/pe_tile.toml --only drc --seed N -j 2 --out <folder of its own>
   signoff run signoff/pe_array.toml --only drc --seed N -j 6 --out <folder of its own>

``scripts/drc_windows.py`` places each run's clipped window layouts on the die's grid and prints
the union. A seed drew mostly the same windows on two layouts of the same outline: seed 3 drew 39 of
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
7      PASS, 0 judged markers            133
11     PASS, 0 judged markers            144
4      PASS, 0 judged markers            156
12     PASS, 0 judged markers            163
5      PASS, 0 judged markers            169
8      PASS, 0 judged markers            174
10     PASS, 0 judged markers            176
6      PASS, 0 judged markers            179
17     PASS, 0 judged markers            181
9      PASS, 0 judged markers            182
13     PASS, 0 judged markers            182
14     PASS, 0 judged markers            184
15     PASS, 0 judged markers            185
16     PASS, 0 judged markers            186
=====  ================================  ==================================

The tile has 186 of its 196 windows drawn, every one without a judged marker. The 10 windows
never drawn (column and row of the 14 x 14 grid from the south-west corner) are unchecked::

   2,11 3,13 6,13 7,1 7,13 10,4 10,11 11,13 13,6 13,13

The draws ran at two or three cores each, up to three at a time, and took 21 to 55 minutes each.
On the earlier tile, seeds 9 and 13 drew three of the 15 windows then missing. Run on the layout
of record in a clone of commit 0b85ce2 (two cores each, 34 minutes), they drew only one of them
(0,1). A seed's draw therefore carries over from one layout to the next less closely than seed 3
suggested. Seeds 14, 15 and 16, never run before, followed in the same way (33 to 34 minutes
each) and added four windows::

   $PYTHON_EXE scripts/drc_windows.py 14 14 138.186 137.7 <the eighteen run folders>
   drawn: 186 of 196 windows

Top
---

The top has the 697 windows of the sign-off of record drawn, without a judged marker. A draw with
seed 1 at six cores had judged 213 of its 697 windows after 70 minutes and was stopped, since it
could not end in the time left; it is not counted. The other 2,784 windows are unchecked.

No window is waived. A window that no run drew is unchecked.
