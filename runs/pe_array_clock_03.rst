pe_array: the top's tree on the new tile, its tile clock chains, and the tile input budget
==========================================================================================

Every change to the tile's clock tree moves its insertion delay, and the top's tree builder, which
counts each tile's insertion from its timing view, then builds another tree. The top's delay
chains ahead of the tile clock leaves were a fixed table picked for release 1.0's tile and tree.

The old table on the new tile
-----------------------------

The first top built on the tile with the balanced tree (before its threshold swap) left the tile
clock pins 74.9 ps apart at SS and 70.1 ps at FF (flow report, midpoint arrivals), against 20 ps.
``make tile-clock-chains`` found no table within 20 ps: its best left 22.8 ps at SS and 22.4 ps at
FF, and the spread of ``t_SS - 1.8 t_FF`` over the pins, which a chain of one flavour hardly
changes, was 62.4 ps, past the 56 ps that 20 ps at both corners allow.

The cause was in the tree: it fed the tiles of columns 2 and 3 over wires of 150 to 190 um that
cross a tile, where no row stands for a buffer (from ``clkbuf_7_2_0_core_clk`` at (308.9, 156.1)
to ``clkbuf_8_5__f_core_clk`` at (313.0, 0.0) for ``u_tile_x2_y0``, and on to (354.1, 298.4) for
``u_tile_x2_y1``), and the others over 30 to 70 um. Wire delay scales between the corners apart from
cell delay, so those pins came 40 to 60 ps later at FF, relative to SS, than the rest. Release 1.0's
tree had crossings too, but one on every branch.

Three tries
-----------

=========================================================  ====================  ===================  ===================
top tree                                                   pins before chains    t_SS - 1.8 t_FF      best chains
                                                           SS / FF               spread               predicted SS / FF
=========================================================  ====================  ===================  ===================
as in release 1.0, chains of LVT buffers                   74.9 / 70.1 ps        62.4 ps              no table in 20 ps
as in release 1.0, chains of LVT, RVT and SLVT buffers     74.9 / 70.1 ps        62.4 ps              22.8 / 22.4 ps
buffers only, no inverters                                 87.9 / 93.1 ps        --                   no table in 20 ps
no two cells more than 100 um apart, three flavours        45.3 / 38.0 ps        29.6 ps              10.6 / 10.8 ps
=========================================================  ====================  ===================  ===================

The first three rows are on the tile before its threshold swap, the last on the same tile in a
build folder of its own. The threshold flavours scale apart between the corners as well (three
RVT buffers move the spread by up to 15 ps, three SLVT ones by none), which gives each chain a
second degree of freedom; ``scripts/tile_clock_chains.py`` now bins the candidates' arrivals on a
0.25 ps grid and finds the smallest window that holds one candidate of every tile at both corners.
The top's tree now keeps no two of its cells more than 100 um apart
(``top(clock_buffer_distance)``).

The final top
-------------

The tile changed twice more (its threshold swap, then the -15 ps input budget), and each time the
top's tree with it. On the top built on the final tile (commit fd6a0a4), ``make tile-clock-chains``
predicted 7.3 ps at SS and 7.9 ps at FF with 28 cells, of which the spread of ``t_SS - 1.8 t_FF``
was 21.2 ps; the rebuilt top gives (``make own-checks``, late arrivals on extracted wires):

=============================================  ===================  ===================
figure                                         release 1.0          final top
=============================================  ===================  ===================
tile clock pins, SS (own_clock_spread)         19.7 ps              12.1 ps
tile clock pins, FF (own_clock_spread)         15.1 ps              7.7 ps
tile clock pin slew, SS / FF                   47.9 / 24.2 ps       48.4 / 26.3 ps
top register insertion at SS, mean (own)       694.2 ps             666.8 ps
setup WNS at SS (flow, extracted)              +88.2 ps             +109.9 ps
hold WNS at SS / FF (flow, extracted)          +32.8 / +13.5 ps     +36.7 / +14.5 ps
flat setup at SS, worst / across tiles         +30.4 / --           +10.2 / +123.4 ps
flat hold at FF, inside tiles / across tiles   +9.9 / +29.8 ps      +9.3 / +16.4 ps
flat hold at SS, across tiles                  --                   +63.0 ps
=============================================  ===================  ===================

One round sufficed. The top's worst setup path at SS is again the half-cycle scan link between
tiles. In the first top built on the swapped tile it had fallen to +35.8 ps, since the swap had
turned the scan inputs' buffers, hold cells and the chains' first registers to RVT: the tile view's
setup at ``scan_in[0]`` went from -114 to -61 ps. The swap now keeps those cells (DR-25).

The tile input hold budget
--------------------------

``make tile-input-budget`` on the final top gives, for every tile input under the budget, the time
at which its data may change, counted from the tile's mean register arrival, worst by kind of
driver (the arithmetic is in the specification, Tile ports and budgets)::

   CORNER SS tile mean insertion 294.4 ps, 2280 inputs timed, 636 without a timed path
   DRIVER neighbour_tile  offset    19.9 ps  data   732.7  clock pin   431.8  pessimism  -13.4  u_tile_x1_y0/w_out_data[0] -> u_tile_x0_y0/e_in_data[0]
   DRIVER top_register    offset   -38.8 ps  data   651.0  clock pin   423.1  pessimism  -27.7  gen_head[2].u_chain_head.cfg_valid$_SDFF_PP0_/QN -> u_tile_x2_y0/cfg_in_valid
   DRIVER top_input_port  offset  -133.8 ps  data   586.6  clock pin   426.0  pessimism    0.0  gb_in_tag[36] -> u_tile_x2_y1/n_in_tag[4]
   CORNER FF tile mean insertion 178.4 ps, 2280 inputs timed, 636 without a timed path
   DRIVER neighbour_tile  offset     9.2 ps  data   438.2  clock pin   258.4  pessimism   -7.9  u_tile_x1_y0/w_out_data[18] -> u_tile_x0_y0/e_in_data[18]
   DRIVER top_register    offset   -36.5 ps  data   386.9  clock pin   263.5  pessimism  -18.4  gen_head[2].u_chain_head.cfg_valid$_SDFF_PP0_/QN -> u_tile_x2_y0/cfg_in_valid
   DRIVER top_input_port  offset   -67.7 ps  data   367.7  clock pin   257.0  pessimism    0.0  gb_in_data[67] -> u_tile_x2_y1/n_in_data[3]

The 636 inputs without a timed path are those that the tile ties or leaves unread at this position
(an edge tile's outer mesh inputs, for instance). On the top of the -30 ps tile the neighbour links
came to +27.7 ps at SS and +6.0 ps at FF, which gave the -15 ps budget; on the final top they come
to +19.9 and +9.2 ps. Flat hold across tile edges is +63.0 ps at SS and +16.4 ps at FF, at least
+5 ps at both, as the specification asks.

Not run here: the top's sign-off run on this layout is in ``runs/signoff_06.rst``.
