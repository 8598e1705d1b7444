Pienza-PE specification
=======================

Pienza-PE is one dataflow array of a reconfigurable CNN and vision accelerator. Twelve
copies of a four-engine processing-element tile (``pe_tile``) sit on a 4 x 4 grid whose
north-east 2 x 2 quadrant is left to the chip's global buffer (GB). A control top
(``pe_array``) drives them from a strip along the south edge. We harden the array on ASAP7
at 850 MHz in the SS corner (0.63 V, 100 C). The tile is hardened once and placed twelve
times. The architecture follows "Improving Utilization of Dataflow Unit for Multi-Batch
Processing" (Section 4.2, Inter-PE Design, and Section 4.3, Inner-PE Design): ganged
execution engines, mode-set muxes that form clusters, and decoupled LD, CAL, FLOW and ST
stages of graph nodes under a per-engine scheduler.

What is seen at the ports and registers is defined in ``doc/interface.rst``. This note
gives the structure, the clocking and resets, the floorplan and power plan, and the
derivation of the main sizes and margins.

Levels
------

=======  ==========  ======  ================  =============  ================  ===========  ========================
level    module      copies  planned size      synthesis      final, no fill    signal       supply
=======  ==========  ======  ================  =============  ================  ===========  ========================
tile     pe_tile     12      65,000 cells      65,011 cells   74,945 cells      M1 to M5     M1, M2, M5, M6 (pins M6)
top      pe_array    1       12,000 own        3,811 own      17,270 own        M1 to M7     M8 and M9 over all
=======  ==========  ======  ================  =============  ================  ===========  ========================

The plan first put the tile at 30,000 cells. The first synthesis (``runs/synthesis_01.rst``)
showed that the four function units alone take about 22,000 cells and the four routers, with
the acknowledgement lane added later, about 20,000, so no operand-store depth brings the tile
near that figure: the nearest depth would be 8, below the workload's floor of 12, and
``OPERAND_DEPTH`` stays at 16. The tile is planned at 65,000 cells from then on, which is the
figure above. The top's own logic needs 3,805 cells, and nothing was added to reach its
estimate of 12,000. The final column counts taps but no fill or decaps, and the top's own
figure leaves out the tiles. The whole array places about 917,000 such cells.

The cells of each level by unit at synthesis, and the cells that layout adds, are below, as
``scripts/cell_counts.py`` counts them in the synthesized netlist and the final DEF of the tile
of commit fa21ea7 and the top of commit 74f0383 (release 1.0's layout, that of commit c04f721,
had 3,102 hold cells and 2,421 clock cells in the tile, and 1,871 and 825 at the top; that of
fd6a0a4 had 1,791 hold cells in the tile and 1,723 at the top). A synthesized cell that layout
removed or renamed counts at synthesis only. Repair covers the setup, slew, load and fanout
buffers and the inverter pairs of timing repair.

====================================================  ========
cells of pe_tile                                         count
====================================================  ========
function units                                          22,152
routers                                                 20,196
operand stores                                           5,252
stream buffers                                             624
instruction stores                                       2,216
rest of the engines (issue, send, inject, contexts)      7,000
schedulers and mode engine                               6,430
chain node                                                 679
tile ports and resets                                      462
synthesis, total                                        65,011
added in layout: hold cells                              2,342
added in layout: clock tree and clock delays             2,447
added in layout: port buffers                              285
added in layout: scan lockup latches                         4
added in layout: taps                                    2,282
added in layout: fill and decaps                        89,349
added in layout: timing and electrical repair            2,827
synthesized cells in the final layout                   64,758
final layout, total                                    164,294
====================================================  ========

====================================================  ========
cells of pe_array                                        count
====================================================  ========
AHB-Lite slave and registers                               133
crossing FIFOs and handshakes                              485
configuration chain heads                                  712
task tracker                                               190
GB channel gates                                            14
reset synchronisers                                         27
strip logic that synthesis merged across modules         2,244
synthesis, total                                         3,805
added in layout: hold cells                              2,203
added in layout: clock tree and clock delays               888
added in layout: port buffers                              282
added in layout: scan lockup latches                         2
added in layout: taps                                    9,589
added in layout: fill and decaps                        52,686
added in layout: timing and electrical repair              722
synthesized cells in the final layout                    3,774
final layout, total                                     70,146
====================================================  ========

Clocks and modes
----------------

* ``core_clk`` runs at 850 MHz (1.17647 ns) and clocks every tile and most of the strip.
* ``fab_clk`` runs at 500 MHz, asynchronous to ``core_clk``. It clocks the AHB-Lite slave
  and its side of the crossing.
* Each clock may run at any frequency up to its rated one, in any ratio to the other. The
  AHB-Lite port takes wait states while the request FIFO is full.
* Two modes. In ``func``, ``scan_en`` and ``scan_mode`` are 0. In ``shift`` both are 1 and
  both clocks run at 100 MHz from their own ports. Capture uses the functional clocks and
  is timed in ``func``.
* SDC clock names equal the port names.

Tile
----

Units
~~~~~

=================  ==================  =================================================
unit               module              contents
=================  ==================  =================================================
engine (x4)        pe_engine           EE0 south-west, EE1 south-east, EE2 north-west,
                                       EE3 north-east
function unit      pe_fu               INT8 MAC, BF16 MAC into FP32, ALU, drain adder
operand store      pe_opstore          OPERAND_DEPTH x 16 flip-flops, 3 read, 2 write ports
stream buffer      pe_stream_buffer    4 x 16 broadcast words for the FU
instruction store  pe_istore           8 x 32, CAL port and FLOW/ST port
micro-router       pe_router           N, E, S, W and local
mode engine        pe_mode_engine      mode word, mode-set muxes, fetch and broadcast
scheduler (x4)     pe_sched            four nodes each, one-cycle wakeup and select
chain node         pe_chain_node       chain stage, status path, reset pipeline
=================  ==================  =================================================

``OPERAND_DEPTH`` is the only sizing parameter. It is planned at 16 and accepted from 8 to
32. An engine issues one MAC a cycle at any depth. The workload's channel loads set its
floor at 12 (see Workload link loads).

Function unit pipeline
~~~~~~~~~~~~~~~~~~~~~~

=====  ==================================================================
stage  work
=====  ==================================================================
I      instruction in the issue stage, operand store and stream buffer read
X1     8 x 8 multiply (INT8, or BF16 mantissas with exponent sum and sign);
       add, shift and compare finish
X2     INT8 accumulate (one-cycle 32-bit loop); BF16 alignment against the
       partial sum
X3     FP32 add with leading-zero anticipation
X4     normalise, round to nearest even, flush subnormals
W      write to the operand store or the router
=====  ==================================================================

FP32 accumulation keeps three partial sums that take MACs in turn, so each partial sum's
loop (X2 to X4) spans three cycles while the engine still issues one MAC a cycle. At the
end of a dot product the sums go to a drain adder of their own, which forms
``(p0 + p1) + p2`` with each add rounded to FP32 while the next dot product starts from
zero. The result leaves as one 16-bit word (BF16, or the INT8 sum shifted and saturated).
This order of rounding is part of the specification and of the reference model.

Clusters
~~~~~~~~

The mode word gangs the engines into four clusters of one, two of two or one of four, and
each cluster gets one instruction stream. The cluster's instruction is read from the
leader's instruction store, registered in the mode engine and registered again in every
member's issue stage. The broadcast therefore has its own cycle on the wire, and the
pipeline length is the same in every mode.

Scheduler
~~~~~~~~~

A scheduler tracks four graph nodes. Wakeup and select take one cycle: each node's next
ready value is computed for both outcomes (granted and not) ahead of the pick, and the
grant selects between them. The loop is register, 4-way pick, 2-way select, register, so a
node can be granted in consecutive cycles. The grant is registered before it leaves the
scheduler.

Mesh
~~~~

Routers form an 8 x 8 engine grid with its north-east 4 x 4 missing. Unicast routing is
negative-first, which stays inside the L for every pair of engines and is free of
deadlock. A word for the GB goes negative-first to its channel's exit engine and only there
turns east or north into the notch. That last turn is positive to positive, so the routing
stays free of deadlock.

The link rules were model-checked before the router was written. ``doc/link_model.rst``
describes the models, what they cover and what they leave out.

Tile ports and budgets
~~~~~~~~~~~~~~~~~~~~~~

==================  ==============================================  =====================
interface           ports                                           edge
==================  ==============================================  =====================
clock               core_clk                                        south, centre
reset               rst_n (synchronous, active low), rst_n_out      south in, north out
mesh, E in n e s w  E_in_data[31:0], E_in_tag[15:0],                own edge
                    E_in_valid[1:0], E_in_credit[1:0] (out),
                    E_out_data[31:0], E_out_tag[15:0],
                    E_out_valid[1:0], E_out_credit[1:0] (in)
chain               cfg_in_valid, cfg_in_data[31:0],                south in, north out
                    cfg_out_valid, cfg_out_data[31:0]
status              sts_in_valid, sts_in_data[7:0], sts_out_valid,  north in, south out
                    sts_out_data[7:0]
scan                scan_en, scan_in[3:0], scan_out[3:0]             south in, north out
==================  ==============================================  =====================

West and east pins are on M4 and share y, north and south pins are on M5 and share x, so
the lanes of facing tiles line up across the channel.

Every registered tile port has a budget of 0.65 ns of outside delay, in and out. For a
path between two facing tiles the sender's output logic may use ``T - 0.65`` and the
receiver's input logic ``T - 0.65``, with T = 1.176 ns. Both together take
``2T - 1.30 = 1.053`` ns, which leaves 0.123 ns of the period for the 6 um channel wire
and its buffer. At a GB channel the top's budget is 0.47 ns outside the array, so the top's
port buffer and wire keep ``T - 0.47 - (T - 0.65) = 0.18`` ns.

For hold, input data may change 15 ps before the mean clock arrival inside the tile (a
minimum input delay of -15 ps). The tile pays that margin beside its own port registers,
because the wires between facing tiles carry no top cells. The figures below come from the
routed top of commit 74f0383 (``make tile-input-budget``). For every tile input
under the budget it takes the time at which the input's data may change, counted from the
tile's mean register arrival as the minimum input delay counts it::

   offset = early data arrival at the pin
            - (late arrival at the tile's clock pin - credit for the common clock path)
            - the tile's mean register insertion (269.7 ps at SS, 165.7 ps at FF)

Both arrivals carry the 5% derates of every clock and data cell below the common point of the
two clock paths; the credit takes back the part above it (31.6 ps at SS on the worst link between
facing tiles, 36.4 ps between a chain head in the strip and tile x0_y0). The worst input of each kind of
driver:

=====================================  ==============  ==============  =========================
driver                                 offset at SS    offset at FF    hold repaired by
=====================================  ==============  ==============  =========================
a neighbour tile's output registers    +40.9 ps        +10.8 ps        the tile (no top cells)
the strip's registers (chain heads)    -8.5 ps         -10.9 ps        the top, in the strip
the GB ports                           -96.7 ps        -52.3 ps        the top, beside the ports
=====================================  ==============  ==============  =========================

Only the neighbour links have no row at the top for a hold buffer, so the budget must lie below
their worst offset, +10.8 ps at FF. The budget of -15 ps leaves 25.8 ps for the tile clock pins
at the top, which may move within their 20 ps limit whenever the top's tree or its delay chains
are built again (their spread on this top is 11.7 ps at SS and 6.9 ps at FF), and for the
routed wires of the top's ECO. The strip's registers and the GB ports come earlier than the
budget, and the top pads those paths on its own side, where rows stand. The proof is flat
timing across the tile edges, which must hold at least +5 ps at SS and at FF
(``own_flat_func_SS``, ``own_flat_func_FF``): +76.4 ps and +34.5 ps on this layout, at SS from
``scan_in[1]`` into tile x0_y0 and at FF from ``gb_in_tag[54]`` into tile x3_y1.

Top
---

==========================================  ===================  =====================
unit                                        module               clock
==========================================  ===================  =====================
AHB-Lite slave, 32-bit                      pe_ahb_slave         fab_clk
crossing, both directions                   pe_cdc_fifo,         both
                                            pe_sync
registers, task start and completion, irq   pe_csr,              core_clk (irq from a
                                            pe_task_tracker      fab_clk register)
configuration chain heads, one a column     pe_chain_head        core_clk
reset synchronisers with scan bypass        pe_reset_sync        each domain
==========================================  ===================  =====================

Each column has its own configuration chain (south to north) and status path (north to
south). Columns 0 and 1 hold four tiles, columns 2 and 3 two. The reset travels with the
chain, so a tile leaves reset before any configuration word can reach it, and the chain
head sends each tile its coordinates right behind the reset.

The GB is in the core reset domain and follows the same credit rule as a tile. A GB
channel accepts nothing while ``core_rst_n`` is asserted.

Resets of one domain
--------------------

``core_rst_n`` and ``fab_rst_n`` are asynchronous active-low inputs. Each passes a reset
synchroniser in which the pin clears only a catch flop, and two plain stages behind it take the
reset on their own clock. The reset therefore reaches the logic at a clock edge, the second
after the pin falls (the third if the first sample is metastable), and is released at the
third edge after the pin rises, and a pulse of any length is seen. ``scan_mode`` bypasses the
synchroniser. Everything else resets synchronously, and no register or AHB-Lite output sees a
pin before its synchroniser. The GB channels' gates have a synchroniser of their own at each
notch edge, without the bypass, whose three stages the pin clears at once: the gate closes as
``core_rst_n`` falls and opens together with the strip. A gate resets no register, and its fall
can reach a running tile or the GB mid-cycle, which is safe because the same core reset clears
both a few cycles later, before either uses what it sampled.

A core reset alone clears the tiles, the chain heads, the registers and the task tracker.
The tiles leave reset in chain order, 2 to 5 cycles after the strip (the chain head's
register and the tile's own registered reset). The task tracker takes the columns' status
events from one edge after the rest of the strip leaves reset, because after a one-cycle core
reset a column's row 0 may still present an event from before its own reset at the strip's
first edge out of reset; so every register reads 0 after a core reset of any length. Every sender in the array and the GB starts
with zero credits, and every receiver returns credits only once it has been out of reset
for 8 cycles and holds its coordinates, so no word is lost to a tile that is still in
reset. The top also holds the GB channels' valid and credit at 0 while the strip is in
reset, because the tiles enter and leave reset later than the strip.

A fab reset alone clears the AHB-Lite slave and its side of the crossing. The registers
keep their values.

Either reset starts a four-phase handshake across the crossing, so that neither side ever
compares its pointer with a pointer the other side has cleared on its own. The fab side
requests and the core side answers, each on a registered line that reaches the other side
through ``pe_sync``. Each side holds every level of its line until it has seen the other
side answer it, so neither side can miss a level. A reset of either domain may assert at any
time, also during the handshake of an earlier reset, and the handshake completes for resets
of any length from one cycle of their clock, in any order and at any ratio of the two clocks.

The fab side sees its own reset, a ``fab_clk`` copy of the core reset and the core side's lost
line (below):

=====  =======  ============  ==========================================================
state  request  own pointers  entered when
=====  =======  ============  ==========================================================
RUN    0        live          normal operation
REQ    1        frozen        in RUN, once either reset or lost is seen; throughout a fab
                              reset; in WAIT, once the answer is seen low, if either reset
                              or lost is still seen
HELD   1        cleared       in REQ, once the answer is seen high
WAIT   0        cleared       in HELD, once neither reset nor lost is seen; RUN follows
                              once the answer is seen low
=====  =======  ============  ==========================================================

The core side answers:

=====  ======  ============  ===========================================================
state  answer  own pointers  entered when
=====  ======  ============  ===========================================================
RUN    0       live          in ACK, once the request is seen low and the core reset has
                             ended
ACK    1       cleared       throughout a core reset; in RUN, once the request has been
                             seen for 3 cycles and the request FIFO is drained
=====  ======  ============  ===========================================================

A core reset also raises the core side's registered lost line, which stays high until the
core side has seen the request for 3 cycles in or after that reset. A lost side keeps its
pointers cleared and its link down, and answers without draining. The fab side raises its
request whenever it sees lost and holds it while lost is seen, so lost always ends, even where
the fab side sees the whole core reset before the core side's own synchroniser asserts it.
The link of a side is up in RUN alone, while neither reset is seen and, on either side, while
lost is low. While the link is down the pointer synchronisers are held in reset and the FIFOs
read full and empty.

* Fab reset alone. The slave resets at the edge at which the fab reset takes effect and its
  side enters REQ. The core side sees the request for three cycles, by which time the frozen
  write pointer has crossed, executes what is queued until the FIFO is empty and answers.
  The fab side moves to HELD, to WAIT once its reset has ended, and to RUN once the answer
  falls. Every write that was answered OKAY is executed exactly once. A write whose data
  phase is open when ``fab_rst_n`` falls is executed at most once: the slave takes it if it
  ends at an earlier edge than the one at which the reset takes effect. A pending read is
  abandoned, and the core may still execute it, which is harmless because reads have no side
  effects.
* Core reset alone. The core side enters ACK and is lost. The ``fab_clk`` copy of the core
  reset takes the fab link down at the second or third ``fab_clk`` edge after ``core_rst_n``
  falls, so a data phase still open then (a write waiting, a read pending, read data held)
  is answered with ERROR, and the fab side enters REQ. Requests not yet executed are
  discarded, among them writes that were answered OKAY before that edge. The GB channels'
  valid and credit are forced to 0. The chain heads send the coordinates again after the
  core reset ends.

The outcome of an AHB-Lite transfer:

================================================================  ===============================
when                                                              outcome
================================================================  ===============================
address phase at a ``fab_clk`` edge while the fab link is down:   two-cycle ERROR
from the edge at which the slave sees either reset (the second
or third after the pin falls), through the first edge at which
the pin is high, until the handshake has completed in both
domains
data phase open at the edge at which the slave sees a reset       ERROR from that edge
HSIZE other than 32 bits                                          two-cycle ERROR
any other                                                         OKAY (posted write, or read
                                                                  with wait states)
================================================================  ===============================

A master that leaves reset at the first edge at which the pin is high and starts an address
phase at the next edge is sampled while the slave's synchroniser still holds it in reset, and
the slave answers it with a two-cycle ERROR. The bus interconnect, reset by the same pin, no
longer waits on this slave, which may then still show the data phase that the reset abandoned,
or its first error cycle: the new transfer takes the first error cycle of its own ERROR, and the
abandoned phase ends there. After the later of the two resets ends, the port answers OKAY within
40 ``fab_clk`` cycles and 30 ``core_clk`` cycles (about 115 ns at 850 and 500 MHz), plus, after
a fab reset, the time that the core takes to execute what was queued.

Both clocks must run during reset, and at power-up both resets must be held for at least 4
cycles of the slower clock so that the handshake starts from a known state. The ordering
argument (a frozen pointer is seen before the answer, because the request changes at least
one ``fab_clk`` cycle after the last push) is not shown by RTL simulation.

Scan and clock gating
---------------------

* Every flip-flop is a scan flop but those that a reset pin clears (each synchroniser's
  catch flop and the GB gates' stages). ASAP7's
  ``SDFHx1`` has only a QN output, so the chains invert. There is no ASAP7 scan flop with
  an asynchronous reset, which is why the design resets synchronously.
* Clock gates are instantiated through ``pe_clock_gate`` around ``ICGx1``, with SE on
  ``scan_en``. They gate operand-store entry groups, instruction stores, router buffers,
  FU stages and the top's registers.
* A tile has four chains of equal length (within one flop), each ending on a ``DLLx1``
  lockup latch before ``scan_out``. They are stitched by location after global placement,
  then stitched again once the clock tree stands: a chain visits the registers of one leaf
  net, and the leaves of one clock gate, one after another, so that only the link from one
  leaf to the next can need hold padding. The lockup latch takes the leaf clock of the last
  flop of its chain. At the top,
  chain k of each column passes south to north through the column's tiles, giving 16
  chains. The strip adds one ``core_clk`` chain and one ``fab_clk`` chain. No chain
  crosses a clock domain, and none ends on a synchroniser's first stage.

Floorplan
---------

Tile
~~~~

* The outline is near-square, sized so that the scan netlist's cells and taps fill 58% of
  the core at the floorplan. The plan expected about 86 x 86 um for 30,000 cells. The first
  scan netlist has 9,395.6 um2 of cells and 62.1 um2 of taps, so the core is
  ``(9,395.6 + 62.1) / 0.58 = 16,306`` um2, 127.98 x 127.44 um (472 rows), and with two rows
  of margin the die is 129.06 x 128.52 um (``runs/pe_tile_place_01.rst``). The same rule on
  the netlist of commit 0e9bef0 gives 128.25 x 128.52 um (``runs/ci_01.rst``). With the
  router's acknowledgement lane (65,208 cells after synthesis) it gave 138.19 x 137.70 um
  (``runs/pe_tile_route_01.rst``), and on the RTL of the routed-result hold (65,011 cells) it
  gives 137.92 x 137.70 um (``runs/repairs_01.rst``).
* Each engine takes its quadrant. Its router sits at the tile's outer corner beside its
  two lanes, the operand store and the FU lie between the router and the centre, and the
  FU's issue stage faces the centre.
* The mode engine occupies a cross at the centre, so every broadcast wire is shorter than
  half a tile. The chain node sits at the south centre beside ``core_clk``, ``rst_n`` and
  ``cfg_in``, with a feed-through column to the north centre.
* Each engine's operand-store bits, FU pipeline registers and router port registers are
  placed by script in 16 bit-ordered slices (bit 0 nearest the tile's horizontal centre
  line, mirrored between north and south engines). Each such register stays within 2 um
  of its scripted site through routing.

Top
~~~

* Tiles sit on a grid with 6 um channels (at most 10 um). The strip lies under row 0 along
  the whole bottom arm, with the AHB slave, the crossing and the registers at its west end
  and each chain head under its column.
* A 6 um ring with rows and taps runs outside the outer tile edges (west, north of the west
  arm, east of the bottom arm) and along both notch edges. It holds the top's port
  buffers, the tie cells of the outer lanes and of the column-top ``sts_in`` pins, and the
  scan returns from the column tops to the west edge.
* The channels between tile rows have rows and taps as well, from the west ring to the east
  ring or the notch. Every tile clock pin sits at its tile's south edge, so the clock leaf
  of each tile stands in the channel or the strip beside its pin. The channels between tile
  columns have no rows.
* With the 129.06 um tile the die is ``6 + 4 x 129.06 + 3 x 6.01 + 6 = 546.32`` um wide
  (543.19 um with the 128.25 um tile of ``runs/ci_01.rst``).
  Its height is the 8.64 um strip, a 6 um channel, four 128.52 um tiles, three 6.07 um
  channels and the 6 um ring, 552.96 um (``runs/pe_array_place_01.rst``). Channels are a
  little over 6 um so that every tile origin falls on the top's M4 and M5 tracks. The
  notch gets hard placement and routing blockages on every layer and no rows.
* ``core_clk`` enters on the west edge. The plan takes it by a trunk to the inner corner
  of the L, near ``u_tile_x1_y1``, and a tree reaches the twelve tile clock pins and the
  strip. The tree is balanced at the registers: each tile clock pin is driven earlier by
  the tile's insertion delay from its Liberty view, so strip and tile registers share one
  mean arrival. The target is 20 ps between tile clock pins, and the slew at each tile
  clock pin is held to the 60 ps that the tile's own registers are held to.
* The trunk is not built, and the tree starts at the west port. With the clock port on the
  west edge a trunk to the inner corner lengthens every path: the farthest sink, the east
  end of the strip, lies about 870 um of wire from the port through the corner and about
  600 um directly. The tree builder's tree from the port uses the channel rows for its
  buffers, with BUFx16f for its root and every level above the leaves, so that its long
  wires are driven hard and each branch is mostly cells (``runs/repairs_03.rst``). A short
  chain of one to four delay buffers ahead of each tile's clock leaf evens the tile clock
  pins (``make tile-clock-chains``, ``runs/pe_array_clock_02.rst``). Because
  cell delay is about 1.8 times larger at SS than at FF and wire delay is not, the
  quantity ``t_SS - 1.8 t_FF`` of each pin moves with wire alone, and 20 ps at both
  corners needs its spread over the twelve pins within 20 + 1.8 x 20 = 56 ps.
* The GDS outline is the L. The LEF's SIZE is the bounding rectangle, because the kit's
  technology LEF has no OVERLAP layer, and its obstructions cover only the L.

Power
-----

Power bumps, assumed from the chip's bump plan, lie on a 50 um lattice for each rail, with
the VDD and VSS lattices offset by 25 um and a 16 um pad over the M9 straps. M8 and M9
straps cover the array and drop through M7 to the tiles' M6 pins and the strip's grid.

The static IR-drop limit of 3% of the supply is shared out between the levels, because
their drops add: 1.0% inside the tile and 2.0% in the top's grid.

Workload link loads
-------------------

The workload is a batched matrix multiply. Each engine holds a stationary vector of
``OPERAND_DEPTH`` (K) entries. The other operand arrives as one broadcast word a cycle
through GB channel 7, so it enters at engine (7, 3) and spreads over the broadcast tree
(west along row 3, then along every column). Every engine runs with its stream enable set,
so one inbound word feeds 48 MACs. Each
engine emits one 16-bit result every K cycles. A broadcast stream fills every link of its
tree, so results use only links outside it. Each engine stores through one channel with a
tag of its own on that channel, and the GB places every result by its tag:

======================  ==============  ==========================
engines                 result channel  tag
======================  ==============  ==========================
x <= 3, y >= 4          y - 4           {4, y, x}
x <= 3, y <= 3          4 + x           {5, 4 + x, y}
x >= 4                  x               {6, x, y}
======================  ==============  ==========================

Rows 4 to 7 store east along their own row. In the bottom arm a word goes east along its
row to the channel's column and then north, on links that the tree (west along row 3,
south below it) leaves free. The loads at K = 16, from ``scripts/link_loads.py``:

=======  =======  ===========
channel  engines  words/cycle
=======  =======  ===========
0 to 3   4 each   0.250
4 to 7   8 each   0.500
=======  =======  ===========

The busiest mesh link outside the tree, (c, 2) to (c, 3) for c = 4 to 7, carries 0.375
words a cycle, and no result path uses a tree link. At K = 12 channels 4 to 7 carry 0.667
words a cycle. With this mapping they would reach one word a cycle only at K = 8, but the
plan's floor of 12 stands: a depth below 12 reopens the plan.

The script builds the tree from the routers' forwarding table, checks that it reaches each
of the 48 engines exactly once, and fails when a result path uses a tree link, when a
channel or link would carry a word every cycle, or when K is below 12.

Verification
------------

* ``model/pe_model_pkg.sv`` is the reference model, exact in arithmetic, and covers
  routing, the broadcast tree and scheduling at transaction level.
* ``pe_tile_tb`` and ``pe_array_tb`` are self-checking and written from this specification
  and the interface note. Each has at most twelve runs and stays under 40 s in total. The
  array's workload run measures MACs a cycle over a steady-state window of at least 1,000
  cycles (goal 48) and gives the activity for power. The tile's workload run gives the
  same figure for one tile (goal 4).
