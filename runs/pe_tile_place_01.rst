pe_tile: first floorplan and global placement
=============================================

The first full RTL of the tile went through the flow to global placement: synthesis, floorplan,
pins, power grid, scan swap, regions, slices, timing-driven global placement, scan stitch and
electrical repair. The run decided the tile outline that the top is built from.

Outline
-------

The outline is sized from the scan netlist, not from the plan's 86 um:

- cells with every flop as its scan twin, and the four lockup latches: 9,395.6 um2
- taps and end caps in 472 rows: 62.1 um2
- core at 58 %: (9,395.6 + 62.1) / 0.58 = 16,306 um2, so a 127.98 x 127.44 um core (472 rows)
- two rows of margin to the die edge: a 129.06 x 128.52 um die

Floorplan as built::

   region router0   605.1 um2 of cells in  865.4 um2, density 0.70
   region engine0  1446.5 um2 of cells in 2099.5 um2, density 0.69
   region engine2  1446.5 um2 of cells in 2303.7 um2, density 0.63
   region mode_south 302.2 um2 of cells in 453.6 um2, density 0.67
   region mode_centre 38.5 um2 of cells in  84.3 um2, density 0.46
   slices: 3072 registers placed and held
   scan chains: 3412 3413 3413 3413 cells

Results
-------

==========================  ===============
Figure                      Value
==========================  ===============
core_clk WNS / TNS          +18.5 ps / 0 ps
endpoints                   27,849
cells after repair          60,351 (58,222 standard cells)
utilization after repair    59.3 %
SLVT share                  3.1 %
placement overflow          0.099
floorplan check             56 of 56 items
run time                    46 s (synthesis 9, floorplan 3, placement 34)
==========================  ===============

The worst paths are the INT8 accumulate loop of the function unit, from ``acc[0]`` through the
32-bit adder to ``acc[31]`` and ``x3_int[31]``, 35 to 38 logic levels::

   18.5  38  u_engine1.u_fu.acc[0]$_SDFF_PP0_/QN  u_engine1.u_fu.x3_int[31]$_DFF_P_/D  u_engine1.u_fu
   22.7  38  u_engine3.u_fu.acc[0]$_SDFF_PP0_/QN  u_engine3.u_fu.x3_int[31]$_DFF_P_/D  u_engine3.u_fu

An earlier run of the day, before the last changes to the flow scripts, read +9.8 ps on the same
path with 35 levels.

Synthesis built that adder as a ripple chain of 27 full adders, because it just met the clock in
its estimate and gives spare time back as area. The path meets, but with 10 to 20 ps it has no
room for the clock tree's skew and the routed wires.

Decisions
---------

- The tile outline for the top is 129.06 x 128.52 um until the RTL changes.
- The mode-engine cross is built from five rectangles (a middle segment of the horizontal arm and
  one arm per scheduler). With one region of several boxes, over a hundred mode-engine cells
  drifted into the engine quadrants, because the placer holds a unit only to the bounding box of
  its region. The southern engines stop at the column above the chain node for the same reason.
- The accumulate loop is left to the RTL owner: a carry-select form or a register of the carry
  into the upper half gives the margin that the later stages need.

Not checked in this run: hold (no clock tree yet), routing, and the equivalence of this netlist
with the RTL, which ran separately (``pe_tile_equiv_01``).
