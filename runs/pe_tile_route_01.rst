pe_tile: clock tree, routing, GDS and the first whole sign-off run
===================================================================

The tile went from global placement to GDS for the first time, on the RTL of commit 8ae0517
(65,208 cells after synthesis, 15,703 registers), with eight threads::

   make THREADS=8 gds-pe_tile abstract-pe_tile views-pe_tile

The stages are the clock tree with repair (``4_cts``), global route with repair (``5_groute``),
fill and detailed route (``5_route``), the final checks and extraction (``6_final``) and the GDS
merge. Each writes its database and DEF. The whole flow from synthesis takes under four minutes.

Clock tree and hold
-------------------

The first tree, built timing-driven under a skew bound of 25 ps, spread the register arrivals over
127 ps at SS, and 6,082 endpoints missed hold. Hold repair stopped at its cap of 12,460 buffers
with misses left. The failing ends were mostly scan links (3,165 of 3,886 at FF): a chain runs
by location across branches behind different clock gates, and the late branches were late by
up to 60 ps::

   65.41  191.57 ^ u_engine3.u_fu.u_partial_2_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
   29.12  220.70 ^ clkbuf_0_u_engine3_u_fu__00927_/Y (BUFx16f_ASAP7_75t_L)
   ...
  -65.78   slack (VIOLATED)

The instantiated gates are the weakest size (``ICGx1``), which the flow's cell list bars from
resizing, and the tree builder hung large buffers behind them. The flow now frees ``ICGx2`` to
``ICGx5`` (LVT) while the tree is built, builds it without timing, evens it out towards the
skew bound in a second step (both are the router's own steps, in ``tools/``), and frees the ``HB`` delay cells for hold repair alone. All 300
gates came out as ``ICGx4`` or ``ICGx5``.

==========================================  ==============  ==============
Figure (placement estimates, no repair)     first tree      final tree
==========================================  ==============  ==============
register arrival spread, SS / FF            127 / 102 ps    51 / 48 ps
hold misses at FF                           3,886           2,731
hold buffers after repair                   12,460 capped   7,735
setup WNS at SS after repair                +21.7 ps        +26.2 ps
==========================================  ==============  ==============

About 7,700 hold cells on 15,700 registers is still a high price. Stitching each chain in the
order of the clock tree's leaves, after the tree, would keep most scan links inside one branch.
That is not done yet.

Ports
-----

Sign-off wants a buffer or pad at every switching port. Under the flow's sign-off aim,
``buffer_ports`` without direction flags leaves ports with delays and drivers alone, so the
clock-tree stage runs ``buffer_ports -inputs -outputs`` (255 inputs, 255 outputs, ``BUFx3``
SLVT).

The array's first routed timing showed hold misses of up to 26 ps at FF and 54 ps at SS between
facing tiles and from the GB ports into the tiles, and the top can only fix them with buffers in
its ring, far from the pins. The tile's budget inputs now hold their data 60 ps past the mean
clock arrival (``set_input_delay -min -60``), so the tile pays that hold inside itself
(``pe_array_route_01``).

Sign-off
--------

The whole run ``signoff run signoff/pe_tile.toml`` (``signoff_tile_01``, 27 minutes) ran on the
tile with the input hold budget and the tree's first leaf settings::

   PASS  slack        30 of 30 items passed, 576 s
   PASS  routing      6 of 6 items passed, 989 s
   PASS  drc          3 of 3 items passed, 1020 s
   PASS  lvs          7 of 7 items passed, 490 s
   PASS  ir           2 of 2 items passed
   FAIL  clocks       8 of 10 items passed, 1627 s
           fail slew/func/TT: 75.604 ps (at most 60), u_engine2.u_fu.drain_word[16]$_DFF_P_/CLK; 206 of 15707 pins over
   FAIL  structure    5 of 6 items passed, 103 s
           fail latch: 4 latches not listed under [[allow]] what = "latch": scan_lockup_0, ...
   SIGNOFF FAIL pe_tile (not signed off): 22 passed; failed: bench, rtl, structure, clocks, record; open: mutants

Its figures: setup slack +43.1 ps, hold slack +3.9 ps, port skew 21.9 ps, clock skew 58.5 ps,
clock latency 289 ps, IR drop 0.42 % (limit 1.0 %), power 14.6 mW, 0 DRC markers beyond the
17,539 that stock blocks also carry, utilization 63.1 %.

- The slow clock edges were at registers behind the function units' clock gates: each gate's
  group spans the slices of its engine, and one buffer drove all of it (up to 55 pins). Leaf
  clusters are now at most 16 registers and 15 um across (``clock_cluster_size``,
  ``clock_cluster_span``), and the rebuilt tile has no register clock pin over 55 ps at TT by
  the flow's own timing. The sign-off's clock check has not yet run on it.
- The lockup latches are now listed under ``[[allow]]``.
- The rtl check could not read the RTL (``pe_prefix_add`` missing from the design's file list),
  and bench failed only on a pending row that no longer fails. Neither is a layout matter.
- A second whole run on the rebuilt tile (``signoff_tile_02``) was stopped by the machine's
  out-of-memory killer after 9 minutes, with other work running beside it.

Results
-------

==============================  =========================================
Figure                          Value (rebuilt tile, leaf clusters of 16)
==============================  =========================================
setup WNS, SS (extracted)       +52.7 ps, TNS 0
hold WNS, SS / FF (extracted)   +7.7 / +1.6 ps
register insertion delay, SS    286.3 to 345.6 ps, mean 313.1 ps
register insertion delay, FF    154.3 to 210.6 ps, mean 178.1 ps
global route overflow           0 (one gcell edge over the adjusted capacity)
router markers, wiring faults   0 markers by the checker; one wire loop on the scan enable net
antenna violations              0
utilization without fill        64.1 % (59.3 % placed)
cells without fill              82,027 instances, 79,745 standard cells
hold cells                      9,244 (7,992 after the tree, 1,252 at global route)
SLVT share                      3.4 %
slice registers                 3,072, none moved (held LOCKED from the tree on)
wire length (global route)      636 mm
==============================  =========================================

Not run or not checked: a whole sign-off run on the rebuilt tile, and the project's own checks
on the routed tile. The flow's loop on the scan enable net passes the router's checker; the
sign-off's routing check has not yet judged it.
