Integration notes
=================

The array is one L-shaped hard block, ``pe_array``. It holds twelve copies of the hard tile
``pe_tile`` and a strip of control logic along its south edge, and it is placed with its notch
around a corner of the chip's global buffer (GB), which it reaches through eight channels on
the two notch edges. The chip carries eight such arrays. The block has one supply, two
asynchronous clocks, an AHB-Lite slave for the host and 18 scan chains.

Unless a figure names another source, it comes from the sign-off of record
(``runs/signoff_04.rst``), one ``make signoff`` on commit c04f721 that gave SIGNOFF PASS at both
levels. Its two whole sign-off runs are called the tile's run and the top's run below. Flow
reports were read in the build of the same run, and own checks are named by their key in its
``make own-checks``. Release 1.0 (commit 0b85ce2, ``doc/release_1.0.rst``) has the same layouts
and views, so these figures are the release's. Main after release 1.0 is laid out again (tile of
commit fa21ea7, top of 74f0383): its tile is 137.916 um wide, and its outline, tile places and
pins move with that, so the outline and pin figures below hold for release 1.0 alone. The reset,
AHB-Lite and clock rules of this document are main's.

Outline and notch
-----------------

Coordinates are in um from the array's south-west corner, in the layout of c04f721.

=========================  ===============================================================
item                       value
=========================  ===============================================================
bounding rectangle         (0, 0) to (582.822, 589.410), 343,521 um2
notch                      (294.432, 302.112) to (582.822, 589.410), 288.390 x 287.298 um
area of the L              260,667 um2
tile                       138.186 x 137.700 um
tile columns, west edges   x = 6.048, 150.240, 294.432, 438.624
tile rows, south edges     y = 14.688, 158.400, 302.112, 445.824
channels between tiles     6.006 um between columns, 6.012 um between rows
strip                      y = 0 to 8.640 over the whole width
=========================  ===============================================================

Tile ``u_tile_x{c}_y{r}`` stands in column c and row r. The notch takes the places of the tiles
x2_y2, x3_y2, x2_y3 and x3_y3, so its corner is where x2_y2 would stand. Between the notch
edges and the nearest tiles runs a 6 um ring with rows, which holds the port buffers of the GB
channels.

The GDS outline (layer 235/0) is the L. The LEF's SIZE is the bounding rectangle, because the
kit's technology LEF has no OVERLAP layer, and its obstructions cover the L on every layer
from M1 to M9. No chip wiring may therefore cross the array. The notch is free on every layer.

Pins
----

The 572 signal pins sit on three edges. Every pin is 0.084 um deep and 0.024 um wide, ends at
its edge and lies inside the L. Positions are pin centres in the layout of c04f721, and
``views_pins_pe_array`` found every pin of its LEF equal to the GDS.

==============================  ==================================  =====  =========================  ==============
edge                            ports                               layer  extent (um)                pitch
==============================  ==================================  =====  =========================  ==============
west (x = 0)                    AHB-Lite, ``irq``, clocks, resets,  M4     y = 0.780 to 27.468        0.192 um,
                                ``scan_en``, ``scan_mode``,                                           140 pins
                                ``scan_in[17:0]``,
                                ``scan_out[17:16]``
west (x = 0)                    ``scan_out[15:0]``                  M4     y = 585.756 to 588.636     0.192 um,
                                                                                                      16 pins
notch west (x = 294.432)        GB channels 0 to 3                  M4     y = 307.404 to 577.692     208 pins
notch south (y = 302.112)       GB channels 4 to 7                  M5     x = 309.228 to 562.044     208 pins
==============================  ==================================  =====  =========================  ==============

The west group runs from the south: the AHB-Lite port interleaved by bit (its single-bit
signals, then bit 0 of every bus, then bit 1 and so on), ``irq``, ``fab_rst_n``, ``fab_clk``
(y = 22.860), ``scan_in[17]``, ``scan_out[17]``, ``core_clk`` (y = 23.436), ``core_rst_n``,
``scan_in[16]``, ``scan_out[16]``, ``scan_en``, ``scan_mode`` and ``scan_in[0]`` to
``scan_in[15]``. The column chains return along the ring, so ``scan_out[15:0]`` take the north
end of the west edge.

Each GB channel has 52 pins (data, tag, valid and credit in each direction), level with the
lane pins of the tile that it enters:

=======  ===========  ===================  =====  ==========================
channel  notch edge   tile, edge, lane     layer  extent (um)
=======  ===========  ===================  =====  ==========================
0        west         x1_y2, east, 0       M4     y = 307.404 to 370.620
1        west         x1_y2, east, 1       M4     y = 370.812 to 433.980
2        west         x1_y3, east, 0       M4     y = 451.116 to 514.332
3        west         x1_y3, east, 1       M4     y = 514.524 to 577.692
4        south        x2_y1, north, 0      M5     x = 309.228 to 319.020
5        south        x2_y1, north, 1      M5     x = 408.060 to 417.852
6        south        x3_y1, north, 0      M5     x = 453.420 to 463.212
7        south        x3_y1, north, 1      M5     x = 552.252 to 562.044
=======  ===========  ===================  =====  ==========================

On the west notch edge each bit has a group of pins on a 0.192 um pitch (``gb_in`` below
``gb_out``, with the tag pins around the data pins for bits 0 to 7). The groups follow the
tile's register slices, 3.2 to 3.6 um apart, and the valid and credit pins of both lanes of a
tile sit together level with the tile's centre line. On the south notch edge all pins of a
channel are on a 0.192 um pitch. The GB meets each pin from inside the notch on the pin's layer.
Inside the array the blockage on M4 and M5 stands 0.2 um back from the notch edges, and the
GB's shapes must keep the line-end spacing to these pin ends as well.

Clocks
------

=============  ========================  ==================  ==========  ==================================
clock          period                    pin                 shift mode  drives
=============  ========================  ==================  ==========  ==================================
``core_clk``   1.17647 ns (850 MHz)      west, y = 23.436    10 ns       tiles, chain heads, registers,
                                                                         task tracker, core side of the
                                                                         crossing, GB channel gates
``fab_clk``    2.0 ns (500 MHz)          west, y = 22.860    10 ns       AHB-Lite slave, its side of the
                                                                         crossing, ``irq``
=============  ========================  ==================  ==========  ==================================

The two clocks are asynchronous to each other, and both must run while either reset is
asserted. Each may run at any frequency up to the one in the table, in any ratio to the other.
The array builds a tree from each pin, so the chip delivers each clock to its pin only. The
``core_clk`` tree runs along the strip from the west pin and rises on M7 to the channels
between tile rows. A short chain of delay buffers ahead of each tile's clock leaf evens the
twelve tile clock pins. The plan's trunk to the inner corner of the L is not built.

Insertion after the clock pin:

=============================================  ==============  ============  ==============  ===============================
point                                          SS              TT            FF              from
=============================================  ==============  ============  ==============  ===============================
``core_clk``, top's registers, mean            694.2 ps        535.2 ps      443.6 ps        top's run
``fab_clk``, top's registers, mean             113.9 ps        82.4 ps       65.0 ps         top's run
``core_clk``, the twelve tile clock pins       422.6 to        not reported  260.1 to        flow report of the top's final
                                               441.6 ps                      274.1 ps        stage
tile port registers after the tile's           310.6 ps        225.5 ps      177.8 ps        tile's run
clock pin, mean
``core_clk``, GB port registers in the tiles   about 733 to    not reported  about 438 to    sum of the two rows above,
                                               752 ps                        452 ps          not measured as one path
=============================================  ==============  ============  ==============  ===============================

The flow's report gives each arrival midway between the early and the late one, with the 5%
derates of the constraints. The late arrivals at the tile clock pins, which the own check reports,
are 449.6 to 469.3 ps at SS, and the early ones 395.7 to 413.9 ps (one timing session on the layout
of c04f721, with the same files as ``own_clock_pe_array``).

The GB channels have no register in the top. Their data goes through the top's port buffers to
the port registers of the four tiles beside the notch, which is why their insertion is the sum
above. At the top, the port registers lie within 10.5 ps of the mean on ``core_clk`` at SS and
16.0 ps at FF (bar 58.8 ps), and within 10.0 ps on ``fab_clk`` (bar 100 ps). The tile's 478 port
registers lie within 24.9 ps of the tile's mean at SS and 30.1 ps at FF. The tile clock pins are
19.7 ps apart at SS and 15.1 ps at FF (target 20 ps, ``own_clock_spread_pe_array``), and see at
most 47.9 ps of slew at SS and 24.2 ps at FF (target 60 ps, ``own_clock_slew_pe_array``).

Port timing
-----------

Every budget is an outside delay against the clock at the register that stands at the mean
arrival of the table above. In the hand-off constraints of the layout of c04f721 that register
is named with ``-reference_pin``: ``u_task_tracker.u_cfg_errors.count[18]`` for ``core_clk`` and
``u_request_fifo.gen_entry[2].value[0]`` for ``fab_clk``. The chip must clock the GB's and the
host's registers at that same arrival, or take the difference out of its share.

Note that the project's constraints pick this register each time they are read. The hand-off
file is written from the routed database without its extracted wires. The top's run reads them
and picked ``gen_head[2].u_chain_head.cfg_data[19]`` and ``u_request_fifo.gen_entry[0].value[20]``
instead, and the slacks below are taken against those two. In that run the registers of the
hand-off file arrive at 687.4 ps and 116.7 ps at SS, which is 6.8 ps earlier and 2.8 ps later
than the registers it used.

Functional mode (``scan_en`` and ``scan_mode`` at 0), with the worst slack at each port group
in the top's run:

=========================================  ========  ==================  ====  ===================================
ports                                      clock     max in and out      min   worst slack
=========================================  ========  ==================  ====  ===================================
``gb_in_data``, ``gb_in_tag``,             core_clk  470 ps              0 ps  setup +141.8 ps at SS
``gb_in_valid``, ``gb_out_credit`` (in)                                        (``gb_in_valid[4]`` into x2_y1)
``gb_out_data``, ``gb_out_tag``,           core_clk  470 ps              0 ps  setup +194.3 ps at SS
``gb_out_valid``, ``gb_in_credit`` (out)                                       (``gb_in_credit[7]``)
AHB-Lite inputs                            fab_clk   1,100 ps            0 ps  hold +32.8 ps at SS, +15.0 ps at
                                                                               FF (``ahb_hwdata[15]``)
``ahb_hreadyout``, ``ahb_hresp``,          fab_clk   1,100 ps            0 ps  hold +91.1 ps at SS, +41.8 ps at
``ahb_hrdata``, ``irq`` (out)                                                  FF (``irq``)
``scan_in[16:0]``, ``scan_out[16:0]``      core_clk  470 ps              0 ps  no setup check on ``scan_out``
``scan_in[17]``, ``scan_out[17]``          fab_clk   1,100 ps            0 ps  no setup check on ``scan_out``
``core_rst_n``, ``fab_rst_n``              none      at most 1,000 ps    none  recovery +330.0 ps at SS
                                                     to a synchroniser
=========================================  ========  ==================  ====  ===================================

Scan outputs carry no functional data. Each is driven by a lockup latch, so the functional
mode checks only their hold. The resets are asynchronous and have no budget, and their paths
inside the array are bounded to 1,000 ps so that a release settles within a ``core_clk``
cycle at every synchroniser.

In shift mode both clocks have a 10 ns period, ``scan_en`` and ``scan_mode`` are 1 and both
resets are held at 1. Every ``scan_in`` and ``scan_out`` has 4,000 ps in and out on its chain's
clock, and the GB and AHB-Lite ports keep their functional budgets. The worst shift path at SS
is ``scan_out[12]`` with +229.7 ps.

What the chip must meet at every port, in both modes:

* An input must reach its pin no later than its budget after the reference edge at SS, and
  must not change before the reference edge at FF.
* On an output the chip's path from the pin, setup included, may take at most the budget, and
  the chip's hold must be met by data that may change right at the reference edge.
* Inputs are timed as driven by ``BUFx4_ASAP7_75t_R``. Outputs are timed with 4 fF on the GB
  ports and 10 fF on the AHB-Lite, ``irq`` and ``scan_out`` ports. A weaker driver or a larger
  load needs a new run.
* The array's side is timed with a setup uncertainty of 35 ps on ``core_clk`` and 60 ps on
  ``fab_clk``, a hold uncertainty of 10 ps and 5% OCV. Uncertainty on the chip's side comes on top.

Resets
------

``core_rst_n`` and ``fab_rst_n`` are asynchronous and active low, and neither edge need be
aligned to either clock. Each passes a synchroniser that catches a pulse of any length and
takes the reset at the second or third edge of its clock after the pin falls, and releases it
at the third edge after the pin rises. ``scan_mode`` bypasses it so that a pin held high
releases the reset. At power-up both resets must be held for at least 4 cycles of the slower
clock with both clocks running, so that the reset handshake across the crossing starts from a
known state. After that either reset may assert at any time and for any length from one cycle
of its clock, also while the handshake of an earlier reset is still running.

A core reset alone clears the strip (chain heads, registers, task tracker and the core side of
the crossing), every tile, and the GB, which is in the core reset domain.

* The strip leaves reset three ``core_clk`` edges after ``core_rst_n`` rises. The tiles follow
  the configuration chain and enter and leave reset 2 to 5 cycles after the strip, row 0 first.
  Each chain head then sends its tiles their coordinates before any word from its FIFO.
* Each notch edge has a separate synchroniser, without the scan bypass, that forces
  ``gb_in_valid`` (into the tiles) and ``gb_in_credit`` to 0 as soon as ``core_rst_n`` falls,
  and opens them again together with the strip.
* ``gb_out_data``, ``gb_out_tag`` and ``gb_out_valid`` come straight from tile registers and are
  not gated. A tile that has not yet entered reset may still present a word, and the GB, which
  is then in reset, must ignore it.
* Every register returns to 0 and ``irq`` falls. Transfers on the AHB-Lite port are answered
  with ERROR (see AHB-Lite port) from the second or third ``fab_clk`` edge after
  ``core_rst_n`` falls, and requests not yet executed are discarded, among them writes that
  were answered OKAY before that edge.

A fab reset alone clears the AHB-Lite slave, its side of the crossing and ``irq``. The
registers, the tiles and the GB keep running. Every write answered OKAY before the reset is
executed once. A write whose data phase is open when ``fab_rst_n`` falls is executed at most
once, if the slave takes it before its reset takes effect, and a pending read is abandoned.

The first access after each reset:

==========================  ===========================================================================
after                       first access
==========================  ===========================================================================
either reset, AHB-Lite      ERROR from the first ``fab_clk`` edge at which the reset pin is high until the
                            handshake has completed in both domains, at most 40 ``fab_clk`` and 30
                            ``core_clk`` cycles later (plus, after a fab reset, the time that the core
                            takes to execute what was queued). The host reads ID (offset 0x000,
                            0x50450100) until it is answered OKAY, and only then writes.
core reset, ``gb_in``       The GB leaves reset within one ``core_clk`` cycle of the strip, with zero
                            credits. The array returns 7 credits, one pulse a cycle, only after the
                            receiving tile has been out of reset for 16 cycles and holds its
                            coordinates. The first word goes once the GB holds 2 credits.
core reset, ``gb_out``      The GB drops every word and credit that arrives in its first 8 cycles out
                            of reset, and returns its initial credits, at most 7, only after 16 cycles
                            out of reset.
==========================  ===========================================================================

The array bench's ``core_reset`` and ``fab_reset`` runs (resets of 1, 2 or 3 and 20 cycles, during
a read and during a write burst, with an access in the first cycle after the release and GB
words offered at once, and resets of one cycle 8 to 25 cycles after a word left through a GB
channel, after which every register must read 0) passed in the top's run on the RTL and on the synthesized and final
netlists.

GB link at the notch
--------------------

Each channel is a pair of one-way links on ``core_clk``: ``gb_in`` into the array and ``gb_out``
out of it. A word is 16 bits of data and an 8-bit tag with a valid bit, and each receiver sends
back a one-cycle credit pulse for every buffer entry that it frees. The GB is in the core reset
domain and follows the array's rules on its side (Links and credits in the interface note).

* The array grants 7 credits on each ``gb_in`` channel. The GB sends a data or broadcast word
  only while it holds at least 2 credits, and an acknowledgement while it holds at least 1.
* The GB grants at most 7 credits on each ``gb_out`` channel. Credit pulses are not merged,
  so each freed entry gives one pulse in a separate cycle.
* A link can carry one word every cycle.
* Broadcast words enter only through channel 7. A broadcast-coded word on any other channel
  is dropped inside the array and its credit is returned.
* No acknowledgement is routed to a GB channel.
* Every result carries a tag that names its sender on its channel: 4 tags on channels 0 to 3
  (x = 4, y = 4 + channel) and 8 on channels 4 to 7 (x = 5 or 6, y = channel). The GB places
  results by tag, not by arrival order.
* While a task runs the GB must not send words addressed to a GB channel, because the task's
  completion count would not balance.
* In the workload, channel 7 carries one broadcast word a cycle into the array, and results
  leave at 0.25 words a cycle on channels 0 to 3 and 0.5 on channels 4 to 7 (Workload link
  loads in the specification).

AHB-Lite port
-------------

The port is a 32-bit AHB-Lite slave on ``fab_clk``. The register map is in the interface note
(Registers).

* A transfer starts when ``ahb_hsel``, ``ahb_htrans[1]`` (NONSEQ or SEQ) and ``ahb_hready`` are
  high. IDLE and BUSY are ignored and each beat of a burst is taken as a single transfer.
  ``ahb_hburst``, ``ahb_hprot``, ``ahb_haddr[31:12]``, ``ahb_haddr[1:0]`` and ``ahb_htrans[0]``
  are not read.
* Only 32-bit transfers are accepted. Any other HSIZE gets a two-cycle ERROR and has no effect.
* Writes are posted and take no wait state while the request FIFO has room. A read holds
  ``ahb_hreadyout`` low until its data returns across the crossing.
* Unmapped offsets read 0, ignore writes and answer OKAY.
* ``irq`` is a level from a ``fab_clk`` register, set while a task is done and IRQ_EN is set.

In resets the port answers as follows:

=================================================================  ================================
when                                                               answer
=================================================================  ================================
address phase at a ``fab_clk`` edge while the fab link is down:    two-cycle ERROR
from the edge at which the slave sees either reset (the second
or third after the pin falls), through the first edge at which
the pin is high, until the handshake has completed in both
domains
data phase open at the edge at which the slave sees a reset        ERROR from that edge
any other 32-bit transfer                                          OKAY
=================================================================  ================================

A master that leaves reset at the first edge at which the pin is high and starts an address
phase at the next edge is sampled while the slave's synchroniser still holds it in reset, and
the slave answers it with a two-cycle ERROR. The bus interconnect, reset by the same pin, no
longer waits on this slave, which may then still show the data phase that the reset abandoned,
or its first error cycle: the new transfer takes the first error cycle of its own ERROR, and the
abandoned phase ends there. A write whose data phase is open when ``fab_rst_n`` falls is
executed at most once (see Resets).

Scan
----

Every flip-flop is a scan flop except those that a reset pin clears (each reset synchroniser's
catch flop and the stages of the GB gates' synchronisers), and the array has 18 chains.
Chain 4c + k runs from ``scan_in[4c+k]`` through chain k of each tile in column c, south to
north, to ``scan_out[4c+k]``. The strip has one chain on each clock.

Each tile chain covers one of four bands by x. It is stitched after the clock tree is built, in
the order of the tree, so that the registers behind one clock gate or on one leaf follow each
other, and it ends near the tile's north edge. Flop counts come from the chain order files of the
record's build (tile chains of 3,925, 3,926, 3,926 and 3,926 flops, a total equal to the tile's
15,703 registers).

==========  =========  ======================================  ===============================  =======
scan ports  clock      path                                    flops                            inverts
==========  =========  ======================================  ===============================  =======
0 to 3      core_clk   column 0, tiles x0_y0 to x0_y3          15,700 (chain 0), 15,704 others  no
4 to 7      core_clk   column 1, tiles x1_y0 to x1_y3          15,700 (chain 4), 15,704 others  no
8 to 11     core_clk   column 2, tiles x2_y0 and x2_y1         7,850 (chain 8), 7,852 others    no
12 to 15    core_clk   column 3, tiles x3_y0 and x3_y1         7,850 (chain 12), 7,852 others   no
16          core_clk   strip                                   1,064                            no
17          fab_clk    strip                                   425                              yes
==========  =========  ======================================  ===============================  =======

* Each flop passes QN to the next SI, because ASAP7's ``SDFHx1`` has no Q output, so a chain
  with an odd number of flops inverts.
* Every tile chain and both strip chains end on a ``DLLx1`` lockup latch, which opens on the
  falling edge. In the tile the latch takes the leaf clock of the chain's last flop. A lockup
  latch adds no shift cycle.
* Both clocks shift at 100 MHz from their pins. The longest chain needs 15,704 shift
  cycles.
* ``scan_mode`` is 1 in shift. It bypasses the reset synchronisers, so both resets must be
  held at 1 while it is set.
* ``scan_en`` selects shift and is also the test enable of every clock gate. Both mode signals
  are held constant in each mode's constraints, so their paths to the flops and clock gates
  are not timed. ``scan_en`` must settle before the first clock edge after each change.
* Capture uses the functional clocks and is timed in the functional mode, with ``scan_en`` and
  ``scan_mode`` at 0.
* The link from one tile's lockup latch to the next tile's ``scan_in`` is a half-cycle path, and
  at +88.2 ps it is the top's worst setup path at SS. It is timed in the functional mode, because
  the tile's timing model carries it as an arc from the clock pin, where the case analysis of
  ``scan_en`` does not reach.

``own_scan_pe_tile`` and ``own_scan_pe_array`` shifted a pattern of 96 bits through every chain
of the routed netlists, with cell models that have no delays. ``own_scan_pe_tile`` also traces
each tile chain in the routed layout, through its hold and repair buffers, and holds it to the
leaf order of the tree.

Power
-----

The array has one supply domain with the nets ``VDD`` and ``VSS``, and no switches or other
rails. The top's grid takes power from bumps on M9 and passes it down through M8 and M7 to the
tiles' M6 supply pins and to the strip's M1 and M2 rails.

The grid expects this bump lattice, in the array's coordinates. It is assumed from the chip's
bump plan and must be confirmed by the chip team.

==========  ==============================  ===========================  ==================
rail        pad centres (um)                pads outside the notch       pad
==========  ==============================  ===========================  ==================
VDD         (25 + 50 i, 25 + 50 j)          108                          16 um, on M9
VSS         (50 + 50 i, 50 + 50 j)          91                           16 um, on M9
==========  ==============================  ===========================  ==================

* Under each column of pads lie four M9 straps of 1.6 um at a 4.0 um pitch, and one strap of
  each net runs in every gap between groups. M8 rows of 1.6 um cross the whole die at 8 um
  for each net (VDD at y = 7 and VSS at y = 3, modulo 8).
* The six VSS pads at y = 300 overhang the notch's south edge, where the straps end, so only
  their points on the straps feed the grid.
* The array must be placed so that these pad centres land on the chip's pads. The LEF's
  ``VDD`` and ``VSS`` pins are only the ends of the M1, M2 and M8 rails at the die edge, as the
  abstract writer leaves them, and the M9 straps lie under the M9 obstruction. Bumps must be
  placed from this lattice, not from the LEF pins.

Power at TT (0.70 V) on the workload (``test=workload``), with the activity counted from 1,242
to 2,446.7 ns of the run:

==================  ==========================================  ======================
figure              value                                       from
==================  ==========================================  ======================
array power         186.3 mW, about 266 mA, about 2.5 mA for    top's run
                    each VDD pad
tile power          15.43 mW, about 22 mA                       tile's run
top's cells         1.17 mW                                     top's run
==================  ==========================================  ======================

The static IR-drop limit of 3% of the supply per rail is shared out between the levels,
because their drops add:

===============================  =====  ====================  ====================  =====================
level                            share  VDD                   VSS                   from
===============================  =====  ====================  ====================  =====================
top's grid, from the bumps       2.0%   0.61% (4.27 mV)       0.61% (4.27 mV)       top's run
tile, from its M6 pins           1.0%   0.30% (2.11 mV)       0.52% (3.61 mV)       tile's run
sum                              3.0%   0.91%                 1.13%
===============================  =====  ====================  ====================  =====================

The top's worst VDD drop is in ``u_tile_x3_y1`` and its worst VSS drop in ``u_tile_x0_y0`` at
(75.1, 83.2). Both analyses are static with ideal supplies at the feed points, so the drop above
the bumps is the chip's and is not in these figures.

Hand-off views
--------------

``make views`` builds both levels from the sources as far as needed and gathers the hand-off
set in ``build/views``.

=============================  ==============================================================
view                           contents
=============================  ==============================================================
``pe_array.gds``               top merged with the tile's GDS, outline the L
``pe_array.lef``               abstract, pins on the west and notch edges, SIZE the bounding
                               rectangle, obstructions on every layer over the L only
``pe_array_{SS,TT,FF}.lib``    top timing models, each written with one corner loaded
``pe_array.v``                 final netlist of the top, tiles as instances
``pe_array_{SS,FF}.spef``      top parasitics
``pe_array.{func,shift}.sdc``  constraints by mode, with propagated clocks and the reference
                               pins of the port budgets
``pe_tile.gds``, ``.lef``      tile views
``pe_tile_{SS,TT,FF}.lib``     tile timing models, each written with one corner loaded
``pe_tile.v``                  final tile netlist
``pe_tile_{SS,FF}.spef``       tile parasitics
``pe_tile.{func,shift}.sdc``   tile constraints by mode
=============================  ==============================================================

Each timing model is written in a session of its own with one corner loaded, from an SDC
without a driving cell on the clock port, and reads that corner's parasitics. The TT model reads
the SS file, since one set of RC rules serves both the SS and the FF extraction and the two SPEF
files of a level hold the same wires. The README says
which views are built and whether they are signed off.

The views of the layout of c04f721 were read back with ``make views-check`` and
``make views-timing`` (``runs/views_01.rst``). The 514 tile pins and 574 top pins of the LEF
files match the GDS, both routed netlists are equivalent to the RTL, and every driver in both
SPEF files is annotated at both corners (74,379 nets in the tile's file, 10,208 in the top's).
No path met timing with the tile's model and missed it in flat timing.

What was not checked
--------------------

* DRC ran only on the windows that the sign-off command draws (``runs/drc_windows_01.rst``). On
  the layout of c04f721 eighteen draws cover 186 of the tile's 196 windows, and the top has the
  697 of its 3,481 windows that the sign-off of record drew. No drawn window has a judged marker.
  The other 10 tile windows and 2,784 top windows are unchecked.
* The flat DRC of the whole merged die was never run.
* Markers of the rules that stock blocks also break were not judged: 347,957 markers in 18
  rules at the top and 17,785 in 11 rules in the tile's draw of the sign-off of record.
* The kit has no LVS deck. Metal and vias were traced to the cells' pins with no device
  extracted, and at the top only to the tile pins.
* The kit has no antenna rules, so antennas were not checked.
* The switching activity comes from a simulation without cell delays, so glitch power is left
  out. The array counts each tile at the 15.43 mW of the lone tile's run. Dynamic IR drop was
  not analysed.
* Equivalence was proved with ``scan_en`` and ``scan_mode`` at 0 only, and the scan outputs
  were not compared. The shift simulations have no delays.
* The crossing check is structural. Gray coding, pulse widths and the stability of the
  crossing data rest on the bench.
* No run has timed a design with the top's timing models.
* The tile's timing model was compared with flat timing in the functional mode on ``core_clk``
  only. On the layout of c04f721 it reads 34.9 ps more setup slack than flat timing on the
  first scan link into a tile, and 3.6 ps more hold slack into a tile at FF. These differences
  were not taken apart.
* The SDC views and the TT Liberty files were not read back.
* The tile clock pins' arrival at TT was not reported.
* Hold inside the tile stays below 10 ps at FF: +9.25 ps in the tile's run and +9.9 ps in
  flat timing of the whole array (``own_flat_func_FF``).
* ``signoff run --release`` passed at both levels on the layouts of release 1.0
  (``runs/release_01.rst``). Like the whole runs, it judges DRC only on the windows that its seed
  draws.
