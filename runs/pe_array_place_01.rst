pe_array: first floorplan and placement
=======================================

The top went through synthesis with the tile as a black box, floorplan, pins, power grid, scan
swap, timing-driven global placement, scan stitch, electrical repair and legalization. The
twelve tiles are the abstract of the placed tile (``pe_tile_place_01``), timed by its views from
placement, so every figure that passes through a tile is an estimate.

Outline
-------

The die follows from the tile, which is 129.06 x 128.52 um rather than the planned 86 um:

- width: 6 um ring, four tiles, three 6.012 um channels and the east ring: 546.32 um
- height: 8.64 um strip (the top's 644 um2 of scan cells at 40 % over the bottom arm, at least
  32 rows), a 6 um channel, four tiles, three 6.072 um channels and the north ring: 552.96 um
- notch: from the west edge of column 2 and the south edge of row 2 to the die corner, blocked
  for placement and on M1 to M9, with no rows and no supply straps
- rows: 4,084 in the strip and in the ring segments (west edge, north of the west arm, both notch
  edges, east of the bottom arm); the channels between tiles carry no rows
- tile origins on a 0.096 um grid, so that every tile pin is on an M4 or M5 track of the top

The bump lattice gives 171 VDD and VSS pads outside the notch, listed in ``bumps.tsv`` of the
build for the drop analysis.

Results
-------

=============================  ====================================================
Figure                         Value
=============================  ====================================================
core_clk WNS / TNS             -121.3 ps / -499.5 ps (9 of 4,194 endpoints)
fab_clk WNS / TNS              +545.1 ps / 0 ps (895 endpoints)
bounded paths (max delay)      -291.1 to -307.2 ps in two runs (8 of 364 endpoints)
recovery at the synchronisers  +198.7 ps or more
standard cells                 4,435 (13,124 with taps)
utilization of the rows        8.8 %
SLVT share                     9.2 %
floorplan check                24 of 24 items
run time                       26 s (synthesis 2, floorplan 2, placement 22)
=============================  ====================================================

The target is -59 ps on core_clk. Two paths of the RTL miss it:

============================================  ====================================================  ======  ========  =========================================
Start                                         End                                                   Levels  Slack     Units
============================================  ====================================================  ======  ========  =========================================
``u_csr.address_q[3]``                        ``gen_head[3].u_chain_head.count_q[1]``               17      -121.2    ``u_csr``, ``gen_head[3].u_chain_head``
``u_csr.address_q[3]``                        ``gen_head[2].u_chain_head.count_q[1]``               17      -73.1     ``u_csr``, ``gen_head[2].u_chain_head``
``core_rst_n``                                ``u_tile_x1_y3/e_in_valid[1]``                        8       -307.2    ``u_channel_reset_sync``
============================================  ====================================================  ======  ========  =========================================

- The register file sits at the west end of the strip (x = 1.4 um) and decodes the
  ``CFG_PUSH`` write straight into each chain head's FIFO; the head of column 3 sits at
  x = 361 um. A register stage at each head, or one in the middle of the strip, removes the
  360 um wire from the cycle.
- ``core_rst_n`` reaches the GB channel gates through the bypass mux of ``u_channel_reset_sync``.
  The mux is built hazard-free, and its redundant term keeps the path although ``scan_mode``
  held low makes it false. The bound of 1.0 ns covers the west edge to the notch, about 500 um.
  A reset synchroniser placed at the notch does not shorten the reset port's wire; repair in the
  later stages has to carry it, or the RTL owner can take the channel gates from a register
  behind the synchroniser.

Cause and fix
-------------

The first run read +30.5 ps on core_clk. It left 925 cells (1,132 in a later run) between the
tiles and just inside the notch, where there are no rows; legalizing then moved cells by up to 351 um to rows far away and
the same run read -1,341.6 ps. Each such cell is now first moved to the nearest point of the
strip or ring rows, after which legalization moves no cell more than 3.5 um, and the figures
above are on a legal placement.

Three faults in the first top constraints showed in this run and in the early sign-off of the
placed top, and were fixed:

- The hazard-free bypass mux also kept a timed path from ``core_rst_n`` to the outputs (-267 ps
  to ``ahb_hresp``). The resets are now bounded by ``set_max_delay`` alone, with a false path to
  the outputs, and the synchronisers are kept as modules so that the mux stays one cell.
- An input delay on the reset ports, given to satisfy the timer's own check, made sign-off read
  them as clocked ports with hold cut (``port_hold``). It was removed; the flow's check names the
  two asynchronous inputs instead.
- Scan ports in functional mode need budgets that the tile's view can meet: with 4.0 ns the scan
  inputs missed by 3.4 ns, so functional mode keeps 0.47 ns (core chains) and 1.1 ns (fab chain).

Not checked in this run: hold, the clock tree (the strip's and tiles' clock pins are ideal),
routing and drop.
