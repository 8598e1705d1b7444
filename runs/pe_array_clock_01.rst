pe_array: tile clock pins, V6 spacing and hold at the GB ports
==============================================================

The top's grid change for the bump-fed IR drop (``pe_array_ir_01``) gave a new clock tree, and
three items stood open on it: the twelve tile clock pins were 37.3 ps apart at SS and 32.7 ps at
FF against 20 ps, a partial DRC showed V6.S.1-2-3 at the strip's via stacks, and flat timing
missed hold at FF by 5.3 ps from a tile output to a GB port. All three were mended on the top
alone (commits 88041fe and 6b1887e); the tile is unchanged.

Tile clock pins
---------------

Each tile pin has a leaf buffer of its own, and a short chain of buffers goes ahead of it. The
chains had been picked for the earlier tree by hand. ``make tile-clock-chains`` now makes the
table: on the routed top with extracted parasitics, one corner a session, it takes the present
chains out, tries every chain of one to three buffers (BUFx2, BUFx4f, BUFx8, BUFx12f) ahead of
each leaf, and picks the set whose larger spread over the two corners is smallest. Cell and wire
delays scale apart between SS and FF, so a chain cannot move both corners freely; the spread of
t_SS - 1.8 t_FF between the pins, which no chain changes, was 35.6 ps, and the pick could still
hold both corners under 20 ps.

The first pick was made on the build before the V6 change below, whose tree came out different
(879 ps of register insertion at SS against 1,038), and missed on the new one. Two rounds on the
new tree followed::

   round  predicted SS / FF   routed SS / FF (own_clock_spread_pe_array)
   1      12.9 / 12.8 ps      21.1 / 16.3 ps
   2      11.3 / 13.4 ps      15.8 / 13.9 ps

The difference between prediction and result comes from repair and routing after the chains go
in, which the trial cannot see.

V6 spacing
----------

The M2 to M7 via stacks under the strip's and rings' M7 pairs had a row of eight V6 cuts 34 nm
apart (``via6_7_544_36_1_8_66_66``), against 45 nm in V6.S.1-2-3. That connection now has the
0.078 um cut pitch of the tiles' M6 to M7 arrays (46 nm apart). Four 14 um windows of the new GDS
(south-west corner, a channel at y = 280 um, the notch corner and the south-east corner) were run
through the flow's KLayout deck by hand: none showed V6.S.1-2-3, and besides rules that stock
blocks break only GCUT.AUX.1 markers appeared, all on the windows' cut edges. The sign-off
command's own DRC run is in ``signoff_02``.

Hold at the GB ports
--------------------

Flat timing read the path from a router register of ``u_tile_x3_y1`` to ``gb_out_data[121]``
12 ps worse at FF than the top did with the tile's timing view. The top's hold margin went from 5
to 15 ps, which added hold buffers on the top's side of such paths (1,422 against 536).

Results
-------

Flow reports on extracted wires (``build/pe_array/final.txt``) and the project's own checks, on
the top of commit 6b1887e with the tile of commit ad67de3:

=============================================  ===================  ===================
Figure                                         before (fb77170)     after (6b1887e)
=============================================  ===================  ===================
setup WNS, SS                                  +102.6 ps            +51.1 ps
hold WNS, SS / FF                              +25.0 / +6.7 ps      +37.2 / +14.5 ps
tile clock pin spread, SS / FF (own check)     37.3 / 32.7 ps       15.8 / 13.9 ps
flat hold at FF, worst / across tiles          -5.3 / -5.3 ps       +1.5 / +11.9 ps
flat setup at SS, worst / across tiles         not recorded         +35.9 / +48.3 ps
top standard cells                             7,470                8,198
register insertion at SS, mean                 879 ps               1,038 ps
register spread at SS / FF                     29.3 / 33.6 ps       28.8 / 34.1 ps
=============================================  ===================  ===================

Setup fell by 51 ps on the GB inputs into the tiles (``gb_in_data[60]`` to ``u_tile_x1_y3``),
where the larger hold margin put buffers. Flat timing's worst hold (+1.5 ps at FF) lies inside a
tile, on a scan input of ``u_tile_x0_y0``; the tile's own margin there is thin.

Not run here: the sign-off command's DRC on this GDS (see ``signoff_02``). The clock slew at the
clock pins of ``u_tile_x1_y1`` and ``u_tile_x2_y1``, whose nets cross a tile on M7 without a
buffer, was not measured again.
