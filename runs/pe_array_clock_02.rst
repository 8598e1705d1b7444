pe_array: rows in the channels between tile rows
================================================

Two items stood open on the top's clock after ``pe_array_clock_01``. The clock nets of
``u_tile_x1_y1`` and ``u_tile_x2_y1`` crossed a tile on M7 without a buffer, because no row lay
within 130 um of their pins, and reached 90.6 ps of slew at SS (87 ps at TT) at the tile pins.
The tiles' own registers are held to 60 ps. The register insertion of the top was 1,038 ps at
SS, most of a period, for the same reason: the tree builder could put buffers only in the strip
and the ring, and every branch to a tile of rows 1 to 3 ended in a long unbuffered wire.

Every tile clock pin sits at its tile's south edge, facing either the strip (row 0) or a
channel between tile rows. We gave those three channels rows and taps, from the west ring to the
east ring (between rows 0 and 1) or to the notch's west ring (between rows 1 and 2 and rows 2 and
3), commit 5e8b290. The channels between tile columns stay plain. The grid needed no change: the
M1 and M2 rails follow the new rows and the M7 pairs, at a tenth of the tile pitch, cross every
channel between tile rows. The tree builder then put its buffers in the channels on its own,
and each tile's clock leaf now stands beside its pin.

The delay chains ahead of the tile clock leaves had been picked for the old tree, and left the
pins 65.5 ps apart at SS. ``make tile-clock-chains`` picked them again in two rounds, each a
rebuild of the top from its clock tree stage::

   round  predicted SS / FF   routed SS / FF (own_clock_spread_pe_array)
   1      13.0 / 13.0 ps      29.4 / 34.3 ps
   2      14.0 / 14.0 ps      18.2 / 14.8 ps

The spread of ``t_SS - 1.8 t_FF`` over the pins, which no chain changes, was 39.0 ps, inside the
56 ps that the specification allows for 20 ps at both corners.

A new own check, ``own_clock_slew_pe_array``, measures the slew at the twelve tile clock pins
at SS and at FF against 60 ps. Run on the previous layout (commit 6e06327) it fails::

   FAIL  own_clock_slew_pe_array  tile clock pin slew 45.4 to 90.6 ps, worst at u_tile_x1_y1, target 60 ps, at SS
   FAIL  own_clock_slew_pe_array_FF  tile clock pin slew 23.0 to 86.3 ps, worst at u_tile_x1_y1, target 60 ps, at FF

Results
-------

Flow reports on extracted wires (``build/pe_array/final.txt``) and ``make own-checks``, on the
top of commit 454e3df with the tile of commit ad67de3, built with 6 threads:

=============================================  ===================  ===================
Figure                                         before (6b1887e)     after (454e3df)
=============================================  ===================  ===================
setup WNS, SS                                  +51.1 ps             +135.7 ps
hold WNS, SS / FF                              +37.2 / +14.5 ps     +35.9 / +14.7 ps
register insertion at SS, mean                 1,038 ps             673 ps
register spread at SS / FF                     28.8 / 34.1 ps       23.6 / 21.3 ps
tile clock pin spread, SS / FF (own check)     15.8 / 13.9 ps       18.2 / 14.8 ps
tile clock pin slew, SS / FF (own check)       90.6 / 86.3 ps       46.3 / 23.4 ps
flat setup at SS, worst / across tiles         +35.9 / +48.3 ps     +35.9 / +149.4 ps
flat hold at FF, worst / across tiles          +1.5 / +11.9 ps      +1.5 / +24.2 ps
top standard cells                             8,198                7,522
global route wire length                       108.7 mm             106.1 mm
detailed route violations                      0                    0
=============================================  ===================  ===================

The worst slew is now at ``u_tile_x0_y0``, whose leaf stands in the strip. The worst flat setup
and hold paths lie inside a tile, as before, and are the tile's own (``runs/pe_array_clock_01.rst``).
The top's worst setup path at SS is now the half-cycle scan link from the lockup latch of
``u_tile_x0_y2`` into ``u_tile_x0_y3`` (+135.7 ps); the GB inputs into the tiles, which led before
at +51.1 ps, are no longer among the worst, and we did not trace which change gave them the time.
The routed top's netlist is equivalent to the RTL with the tiles as boxes
(``make equiv-pe_array``, 3,423 compare points).

The plan's trunk to the inner corner of the L is still not built. With the port on the west
edge it would lengthen every path of the tree: the east end of the strip lies about 870 um of
wire from the port through the corner, and about 600 um directly. This was worked out from the
floorplan, not built and measured.

Not run here: the sign-off command's whole run on this layout is ``signoff_03``.
