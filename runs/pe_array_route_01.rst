pe_array: clock tree, routing and GDS on the routed tile
========================================================

The top went from global placement to GDS for the first time, with the tile's views written from
its routed database and parasitics (``pe_tile_route_01``)::

   make THREADS=8 gds-pe_array views-pe_array

The die is 582.82 x 589.41 um with the 138.19 x 137.70 um tile of commit 8ae0517. The strip and
the ring hold 7,400 standard cells of the top's own. Each stage takes under half a minute, and
the GDS merge a minute and a half.

Clock trunk
-----------

The first tree followed the plan: five ``BUFx12f`` from the west port along the strip to the
channel west of column 2, and a run north in that channel to the inner corner of the L, where
the tree builder started from the trunk's net. The channel has no rows, so the run is about
280 um without a buffer, and every branch from the corner to the strip and to the outer tiles
again crosses plain channels::

   44.06  148.42 ^ clock_trunk1819/Y (BUFx12f_ASAP7_75t_L)
  211.51  359.93 ^ clock_trunk1821/Y (BUFx12f_ASAP7_75t_L)     (FF, the run up the channel)

The tree builder's own tree from the west port reached every register and tile clock pin sooner
and closer together, so the trunk was taken out:

======================================  ====================  ====================
Figure (placement estimates, SS)        trunk to the corner   tree from the port
======================================  ====================  ====================
strip registers, insertion              1,073 to 1,201 ps     735 to 761 ps
tile clock pins                         786 to 829 ps         465 to 498 ps
tile clock pin spread, SS / FF          43 / 25 ps            33 / 41 ps
fab_clk register spread                 116 ps                20 ps
hold buffers after repair               1,411                 861
======================================  ====================  ====================

With the trunk, hold repair put the buffers of the mesh nets between facing tiles into the west
ring, 150 um from their pins, and global routing overflowed on 4,584 gcell edges, where 17 of
those nets had to cross a tile on layers that the tile blocks. The trunk stays open as a plan
item: it needs buffer sites at the channel crossings, or the plan's channels to hold rows.

Pins at the notch and on the west edge
--------------------------------------

- The GB channels' pins were centred on the notch edge, so half of each lay under the notch's
  routing blockage: 208 gcell edges overflowed at the notch edges, and after a forced route 419
  shorts and 416 line-end markers stood between the pins and the blockage. The pins now end at
  the edge, and on M4 and M5 the blockage starts 0.2 um inside the notch.
- The west-edge pins were centred on the die edge and off the M4 tracks (126 pins outside the
  die, 156 off-grid markers). They now lie inside the die on the nearest M4 track.

Hold between tiles
------------------

With the pins mended the top routed clean, but setup at SS failed by 123 ps on four credit paths
between facing tiles. Hold repair had put three ``HB4`` cells and a buffer on each of them in the
west ring, because the mesh nets between tiles missed hold by up to 26 ps at FF, and the GB
inputs into the tiles by up to 54 ps at SS::

   670.30 1323.40 ^ u_tile_x0_y1/e_in_credit[1] (pe_tile)       (38 fF of wire to the ring)
   266.89 1590.30 ^ hold3100/Y (HB4xp67_ASAP7_75t_L)
  -123.03   slack (VIOLATED)

The tile now keeps 60 ps of hold margin at its budget inputs (``set_input_delay -min -60`` in
its functional constraints), which it pays inside itself beside its port registers. The top's
hold repair then leaves the nets between tiles alone.

Results
-------

=======================================  =========================================
Figure                                   Value
=======================================  =========================================
setup WNS, SS, core_clk (extracted)      +60.4 ps, TNS 0
hold WNS, SS / FF (extracted)            +24.0 / +7.3 ps
strip register insertion, SS             924 to 956 ps (tile registers: pin plus about 300 ps)
tile clock pins, SS / FF                 589 to 622 ps (33.4) / 365 to 425 ps (59.8)
fab_clk register spread, SS              15.9 ps
global route overflow                    0
router markers, wiring faults            0, 0
antenna violations                       0
utilization of the strip and ring rows   66.9 % without fill
hold cells                               1,634 (569 after the tree, 1,065 at global route)
wire length (global route)               105 mm
=======================================  =========================================

Not met: the 20 ps target between tile clock pins (33 to 60 ps), and 60 ps of clock slew at the
pins of ``u_tile_x1_y1`` (84 ps at TT) and ``u_tile_x2_y1`` (74 ps), whose nearest rows are
140 um and more away, so their clock nets cross a tile on M7 without a buffer. The sign-off's
clock check counts only the top's own registers and passed. The GDS outline is cut to the L;
the LEF keeps the rectangle with the notch under its blockages.

Sign-off
--------

The whole run ``signoff run signoff/pe_array.toml`` (``signoff_array_01``) ran with a tile report
that did not exist, because the tile's second whole run had been killed. Its lines so far::

   PASS  slack        39 of 39 items passed, 143 s
   PASS  clocks       16 of 16 items passed, 276 s
   PASS  routing      6 of 6 items passed, 247 s
   PASS  lvs          7 of 7 items passed, 1281 s
   FAIL  electrical   12 of 13 items passed, 142 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n
   FAIL  equiv        5 of 6 items passed, 181 s
           fail macros: 48 of 3084 macro inputs differ from the synthesised netlist: u_tile_x3_y1/scan_in[0], ...
   FAIL  crossings    1 of 2 items passed, 146 s
   FAIL  rtl, gatesim, mutants; ERROR power, ir (no tile report)

- ``buffer_ports`` leaves out the asynchronous resets, so the clock-tree stage now puts a buffer
  on each of them.
- The tiles' scan inputs are rewired by the column stitch, so they are listed as inserted.
- crossings, rtl, gatesim and mutants fail on the RTL and its configuration, not the layout.

Not run: DRC had not finished when this record was written, and neither fix above has been
through a whole run.
