pe_array: crossings, RTL comparison, reset buffers and tile clock pins
=======================================================================

The first whole sign-off run of the top (``signoff_array_01``, on the layout of
``pe_array_route_01``) failed on the crossings, the comparison with the RTL and the port buffers,
besides the gate-level simulation and the mutants, which this record does not cover. We mended these on the layout and its RTL and ran the checks
that they touch on each new layout, five layouts in all. The last of them passed all thirteen::

   make THREADS=8 gds-pe_array views
   signoff run signoff/pe_array.toml -j 4 --only \
     crossings,rtl,electrical,clocks,slack,structure,equiv,sdc,exceptions,constrained,routing,placement,macros

The design and bench checks pass on the changed RTL (13 of 13 bench runs, 48 MAC a cycle). No
whole run has been made since, so DRC, LVS, power, IR drop, gate-level simulation, mutants and the
levels check have not seen these layouts.

Reset synchronisers
-------------------

The crossings check found 773 crossings without an entry. Apart from the FIFO pointers, the
handshake lines and the FIFO words, 350 of them were the raw resets, which reached 340 registers
behind the synchronisers besides the synchronisers' own ten stages::

   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 773 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to
           u_response_fifo.read_gray[1] (fab_clk), core_rst_n (asynchronous) to
           u_task_tracker.u_stored_words.count[9] (core_clk), ...

Synthesis keeps ``pe_reset_sync`` as a module of its own and built its scan bypass
(``scan_mode ? arst_n : stage_q``) as one ``OA222`` with the consensus term
``arst_n | stage_q``. That term is redundant, but with ``scan_mode`` held low it still joins
``arst_n`` to the output, so 314 core and 26 fab registers counted as reached by a raw reset.
The bypass is now written as ``stage_q | (scan_mode & arst_n)`` with the AND kept as a net of
its own. The two forms agree at all times, because ``arst_n`` low clears the stages at once,
and the new one has no consensus term. Synthesis builds an ``AND2`` and an ``OR2``, and the raw
resets now reach only the ten stages of the three bypassed and two plain synchronisers.

The functional constraints lose the false path from the resets to the outputs, which only that
redundant term needed. The exceptions check passes without it.

The crossings take five entries: the resets (func only, since ``scan_mode`` high bypasses them in
capture), the handshake requests and interrupt level, the Gray pointers (gated by the handshake
state of the receiving side) and the FIFO words (qualified). The check does not search ``shift``,
so an entry for that mode matched nothing and failed, and it was taken out again.

Comparison with the RTL
-----------------------

The RTL tied the tiles' scan inputs low and the layout joins them into the column chains, so 48
macro inputs differed, and with those differences present the two column sums of the task tracker
were left undecided::

   FAIL  rtl          4 of 6 items passed
           error registers: 14 of 1499 registers' next states are undecided, with differences
           elsewhere: u_task_tracker.channel_sum_q[1], ...
           fail macros: 48 of 3084 macro inputs differ from the RTL: u_tile_x3_y1/scan_in[0], ...

The RTL now wires chain k of column x from ``scan_in[4x+k]`` through every tile of the column to
``scan_out[4x+k]``, as the layout did, and the placement script no longer joins the column chains.
The check then decides every register and passes without a ``[[retimed]]`` entry. We also proved
the routed netlist equal to the RTL with the equivalence checker, by hand, on the first layout
with the chains in the RTL and again on the last (both clocks, the tiles as boxes compared at
their 3,084 pins, ``scan_en`` and ``scan_mode`` held low, the scan outputs taken off): 3,423 points
compared, equivalent. That proof is not yet a make target.

Joining the chains after global placement had also left repeaters that the timing-driven placer
had put on the inter-tile scan nets without a driver (12 undriven pins in the structure check).
With the chains in the RTL they are gone.

Reset port buffers
------------------

The clock tree stage puts a buffer on each asynchronous reset, but timing repair in the same
stage removed the one on ``fab_rst_n``, which no timing check needs::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: fab_rst_n

Both buffers are now kept from repair, and the electrical check passes.

Scan returns
------------

A column chain leaves its column top through the tile's lockup latch on the falling edge and
returns to the west edge through the ring. Only ``shift`` times it, with 4 ns outside, and func
repair leaves its repeaters at ``INVx1``. The return from ``u_tile_x3_y1`` missed by 41 ps on one
layout and by 2 ps on the next::

   fail output_setup/shift/SS: -0.002033 ns (at least 0), u_tile_x3_y1/scan_out[0] to scan_out[12]

The clock tree stage now sizes the 101 repeaters of the 16 returns up to ``INVx3`` and ``BUFx4f``
(the one at the tile pin keeps its size) and keeps them from repair.

Tile clock pins
---------------

Each of the twelve tile clock pins has a leaf buffer of its own, so delay cells can go ahead of
it after the tree without touching the other tiles. We tried every chain of up to three buffers
in place on the routed database, with extracted parasitics, and chose one for each tile.

The spread has a floor. A cell's delay grows by 1.65 to 2.4 times (about 1.8) from FF to SS, and
a wire's not at all, so ``t_SS - 1.8 t_FF`` stays fixed for a tile whatever cells are added.
Twelve pins within a 20 ps window at both corners need that figure within
``20 + 1.8 x 20 = 56`` ps. On the tree of ``pe_array_route_01`` it spanned 81 ps, because the
clock of ``u_tile_x3_y1`` runs unbuffered from the east end of the strip through the ring, and no
choice of cells could bring both corners under 29 ps. The present tree (same tree builder and
settings, on the current tile) spans 56 ps, so 20 ps is just within reach, with no margin.

With 26 buffers in chains of one to three, which move the pins 35 to 70 ps later, the routed
pins lie within 17.9 ps at SS and 21.3 ps at FF (from 25.4 and 30.2 ps on the same tree). A second
choice that the trials put at 17.9 and 19.5 ps came out at 24.1 and 20.4 ps once routed, so a pin
moves by 2 to 6 ps between the trial and the routed result, and the first choice stands. The
project's own clock check, which reads the late arrivals at SS, gives 17.3 ps and passes. The FF
spread misses the 20 ps target by 1.3 ps, and this tree leaves no room to hold it with margin. The
chains come from the arrivals of this tree and must be chosen again whenever it changes.

==============  ===============  ===================  ===============
tile            before, SS / FF  chain (from leaf)    after, SS / FF
==============  ===============  ===================  ===============
u_tile_x0_y0    625.6 / 389.8    BUFx12f BUFx2        661.2 / 410.6
u_tile_x0_y1    621.2 / 393.4    BUFx2 BUFx8          663.2 / 417.5
u_tile_x0_y2    620.8 / 388.7    BUFx2 BUFx8          663.1 / 413.0
u_tile_x0_y3    622.4 / 390.2    BUFx2 BUFx8          664.3 / 414.1
u_tile_x1_y0    608.8 / 378.0    BUFx8 BUFx8 BUFx8    677.7 / 419.4
u_tile_x1_y1    626.6 / 400.8    BUFx12f BUFx2        663.5 / 422.7
u_tile_x1_y2    615.3 / 395.1    BUFx2 BUFx2 BUFx2    666.4 / 423.0
u_tile_x1_y3    618.6 / 398.3    BUFx8 BUFx8          660.6 / 422.9
u_tile_x2_y0    634.2 / 383.7    BUFx2 BUFx8          673.7 / 406.2
u_tile_x2_y1    624.0 / 408.2    BUFx2 BUFx2          659.8 / 427.5
u_tile_x3_y0    632.0 / 381.5    BUFx8 BUFx8          675.5 / 407.2
u_tile_x3_y1    623.4 / 394.3    BUFx2 BUFx8          661.1 / 416.5
==============  ===============  ===================  ===============

Outline
-------

The technology LEF of the kit has no OVERLAP layer, so the abstract's SIZE stays the bounding
rectangle. The abstract step now cuts every obstruction back to the L (one on each of the 13 layers
that it obstructs), so the notch is free, and the GDS outline was already the L.

Results
-------

====================================  =============================  ============================
Figure                                before (``signoff_array_01``)  after
====================================  =============================  ============================
crossings without an entry            773                            0 (433 listed, 7 of 7 items)
registers reached by a raw reset      340 and the 10 stages          the 10 stages
rtl                                   4 of 6, 14 undecided           6 of 6
ports without a buffer                ``core_rst_n``                 none (13 of 13)
shift setup at ``scan_out``           +60.4 ps, then -41 and -2 ps   +310 ps
tile clock pins, SS / FF (extracted)  33.4 / 59.8 ps                 17.9 / 21.3 ps
setup / hold WNS, SS, extracted       +60.4 / +24.0 ps               +91.3 / +23.5 ps
hold WNS, FF, extracted               +7.3 ps                        +5.8 ps
====================================  =============================  ============================

Open
----

- The tile clock pins spread 21.3 ps at FF against the plan's 20 ps. Holding 20 ps with margin
  needs a tree whose arrivals differ less in wire than this one, such as the planned trunk to the
  inner corner with buffer sites at the channel crossings.
- The delay chains fit this tree only. A change upstream of the clock tree stage calls for new
  trials.
- The abstract's SIZE is the bounding rectangle (no OVERLAP layer in the kit), so a placer that
  reads only SIZE still sees the notch as taken.
- The proof with the equivalence checker was run by hand and is not a make target.
