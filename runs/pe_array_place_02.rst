pe_array: registered chain-head pushes and notch channel gates
==============================================================

The top was synthesized and placed again after two changes to the strip RTL. The flow, the
constraints and the tile's views (from ``pe_tile_place_01``) are the same as in
``pe_array_place_01``, so every figure that passes through a tile is still an estimate. Both runs
below use the same die of 543.19 x 552.96 um.

Cause
-----

``pe_array_place_01`` left two misses in the RTL::

   -291.1   8  core_rst_n                     u_tile_x1_y3/e_in_valid[1]
   -121.2  17  u_csr.address_q[3]$_DFF_P_/QN  gen_head[3].u_chain_head.count_q[1]$_SDFF_PP0_/D
    -73.1  17  u_csr.address_q[3]$_DFF_P_/QN  gen_head[2].u_chain_head.count_q[1]$_SDFF_PP0_/D

- The register file retired a ``CFG_PUSH`` only when the addressed head had room, and the head
  wrote its FIFO in the same cycle. One ``core_clk`` cycle therefore held the decode at the west
  end of the strip, the ready signal from the head of column 3 (x = 361 um) and back, and the
  head's count update.
- The GB channel gates came from one reset synchroniser through its scan bypass mux. The mux is
  built hazard-free, and its redundant term keeps a timed path from ``core_rst_n`` through the
  mux to the tile pins at the notch, about 530 um from the port, within the 1.0 ns bound.

Fix
---

- Each chain head now registers the push and its word under its column and writes its FIFO one
  cycle later. The register file counts the free entries of each head (credits) and retires a
  ``CFG_PUSH``, or START to all four heads, only against a credit. A head returns a credit when a
  word leaves its FIFO. A credit is away for four cycles, so the FIFO is now three entries deep,
  which takes 0.75 words a cycle into one column against at most 0.59 from the host. Each column
  is one pipeline, so pushes and START keep their order.
- Each notch edge has its own synchroniser, and the gates are its last stage. These two are built
  without the scan bypass (``SCAN_BYPASS = 0`` on ``pe_reset_sync``), because the gate resets no
  register. The only paths from ``core_rst_n`` to them are the recovery checks of their stages.
  In functional mode the gates behave as before: they close as ``core_rst_n`` asserts and open
  on the second ``core_clk`` edge after its release, with the strip.

Two other forms of the gate were placed first and dropped, because each left a bounded path whose
length depends on where the placer puts a single register:

- A register behind each notch synchroniser, with the bypass kept, read -2.2 ps at
  ``channel_gate_q[3]``. The mux sits at the notch, and the port's wire still reaches it.
- A register on the strip reset beside each facing tile read +109.6 ps in one placement and
  -79.2 ps after a small netlist change, when the register for ``u_tile_x1_y3`` went to
  y = 475 um.

The worst paths after the change::

   155.3  13  core_rst_n                     gen_notch[0].u_channel_reset_sync.stage_q[0]$_DFF_PN0_/RESETN
   160.9  18  u_csr.address_q[2]$_DFF_P_/QN  u_csr.credits_q[5]$_SDFF_PP1_/D
   172.6  18  u_csr.address_q[2]$_DFF_P_/QN  gen_head[3].u_chain_head.push_q$_SDFF_PP0_/D

The slowest gate path reaches ``gb_in_credit[7]`` with 333.1 ps to spare, and no path is left
from ``core_rst_n`` to a tile pin.

Results
-------

=============================  ===============================  ===============================
Figure                         pe_array_place_01                pe_array_place_02
=============================  ===============================  ===============================
core_clk WNS / TNS             -121.3 ps / -499.5 ps            +161.0 ps / 0 ps
core_clk endpoints failing     9 of 4,194                       0 of 4,763
fab_clk WNS                    +545.1 ps                        +451.4 ps
bounded paths (max delay)      -291.1 ps, 8 of 364 failing      +288.9 ps, 0 of 379 failing
recovery at the synchronisers  +212.1 ps (8 endpoints)          +155.3 ps (10 endpoints)
synthesis cells / registers    3,232 / 1,217                    3,861 / 1,499
standard cells                 4,435 (13,124 with taps)         4,986 (13,675 with taps)
utilization of the rows        8.75 %                           9.87 %
SLVT share                     9.2 %                            2.7 %
final placement overflow       0.099                            0.098
run time                       28 s                             39 s
=============================  ===============================  ===============================

The 282 new registers are in the heads (push registers, third entries, credit pulses and wider
FIFO indices, 272), the credit counters (8) and the second channel synchroniser (2). The floorplan
check passes 11 items and the placed check 13, and the early sign-off passes all five of its
checks on the placed DEF.

The array bench passes all eleven runs before and after the change, on the same tile and bench
sources (184 s and 175 s, 48 MACs a cycle), and again on later sources (240 s). A strip bench with
tile stand-ins also passes. With a slow ``core_clk`` and 24 pushes into one column, pushes waited
7 cycles for credits and every word arrived in order. The same bench fails when the gates are
removed, and times out when a head never returns its credits.

Not checked
-----------

- Hold, the clock tree, routing and equivalence of the new netlist.
- Neither bench tells the asynchronous gate from one that closes on the first ``core_clk`` edge
  of the reset, because both sample the channels only at clock edges.
- A head's FIFO fills only while its coordinate words go out, which no host write can reach
  because the crossing is still in its reset handshake. A credit count above three would
  therefore pass every bench. The head's assertion ``a_fifo_room`` catches it in simulation, and
  it fired when a stand-alone head was given a fourth credit.
- The array bench never pushes faster than the host allows, so it holds no push for want of a
  credit.
