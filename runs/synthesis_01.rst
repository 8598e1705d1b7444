First synthesis of both levels
==============================

The first complete RTL was synthesized at SS (0.63 V, 100 C) with LVT and SLVT cells, the
functional constraints of each level, registers kept by name and the tile's units kept as
modules. The top was built with the tile as a black box.

Cells per level
---------------

=========  =======  =========  ==========  ======  =================================  =======
Level      Cells    Registers  Area (um2)  SLVT    Estimate at the clock              Plan
=========  =======  =========  ==========  ======  =================================  =======
pe_tile    56,949   13,647     8,399.9     4.7 %   met, 4 ps to spare                 30,000
pe_array   3,234    1,217      556.0       2.1 %   ``ahb_hreadyout`` 109 ps short     12,000
=========  =======  =========  ==========  ======  =================================  =======

The synthesis logs' own lines are kept with the tools' log excerpts. The top's latest path in
the estimate runs from ``u_ahb_slave.state_q[0]`` to ``ahb_hreadyout``.

By unit, the tile's cells split as follows (four engines together):

===================================  =======
Unit                                 Cells
===================================  =======
function units                       21,828
routers                              12,384
mode engine and schedulers           6,421
engine glue (issue, contexts, ...)   7,700
operand stores                       5,252
instruction stores                   2,216
chain node                           671
tile port registers and glue         477
===================================  =======

Findings
--------

- The tile is nearly twice the planned 30,000 cells. It is still below the locked size figure
  of 60,000 and well below the 90,000 that the size check allows. The function unit alone is
  5,500 cells an engine: three FP32 adders with their own pipeline registers, the drain adder's
  inputs and the 8 x 8 multiplier. ``OPERAND_DEPTH`` moves only the operand stores (1,300 cells an
  engine at 16 entries), so it cannot bring the tile near 30,000.
- With the scan twins the tile needs 9,396 um2 of cells, so at 58 % the outline is 129 um rather
  than the planned 86 um (see ``pe_tile_place_01``). The top follows at 546 x 553 um.
- The top's estimate misses on the AHB-Lite outputs (``ahb_hreadyout``), which the estimate times
  with the clock tree's depth taken off the output budget. Placement meets them with 500 ps to
  spare, so they are left to the clock tree stage to confirm.
- The top's SLVT share is reported after placement (2.2 %).
