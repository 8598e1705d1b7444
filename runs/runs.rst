Runs
====

Each row is one run that decided something, and its record gives the paths, the diagnosis and
the figures before and after. Timing is at SS (0.63 V, 100 C) with 5 % OCV and the
specification's uncertainty, on wires estimated from placement and with ideal clocks. Overflow
is the placer's density overflow until the flow reaches global routing. Hold and DRC are given
from the clock tree and routing on.

====================  ========  ================  ===============  ========  =====  ========  ===  ================
Record                Level     Stage reached     WNS (ps)         TNS (ps)  Hold   Overflow  DRC  Area (um2)
====================  ========  ================  ===============  ========  =====  ========  ===  ================
synthesis_01          pe_tile   synthesis         +4 (estimate)    --        --     --        --   8,400 of cells
synthesis_01          pe_array  synthesis         -109 (estimate)  --        --     --        --   556 of cells
pe_tile_place_01      pe_tile   global placement  +18.5            0         --     0.099     --   16,587 die
pe_tile_equiv_01      pe_tile   global placement  --               --        --     --        --   --
check_floorplan_01    both      global placement  --               --        --     --        --   --
pe_array_place_01     pe_array  legal placement   -121.3 core_clk  -499.5    --     0.099     --   302,092 die
                                                  +545.1 fab_clk
pe_array_place_02     pe_array  legal placement   +161.0 core_clk  0         --     0.098     --   300,360 die
                                                  +451.4 fab_clk
ci_01 run 1           pe_tile   global placement  +31.9            0         --     --        --   16,483 die
ci_01 run 1           pe_array  legal placement   +195.7 core_clk  0         --     --        --   300,369 die
                                                  +465.6 fab_clk
ci_01 run 2           pe_tile   global placement  -99.1            -661.5    --     --        --   16,636 die
own_checks_01         both      global placement  --               --        --     --        --   --
pe_tile_route_01      pe_tile   GDS, sign-off     +52.7            0         +1.6   0         0    19,028 die
pe_array_route_01     pe_array  GDS, sign-off     +60.4 core_clk   0         +7.3   0         0    343,520 die
pe_array_signoff_01   pe_array  GDS               +91.3 core_clk   0         +5.8   0         0    343,520 die
pe_array_ir_01        pe_array  GDS               +102.6 core_clk  0         +6.7   0         0    343,520 die
signoff_01            pe_tile   whole sign-off    +46.5            0         +0.4   0         0    19,028 die
signoff_01            pe_array  whole sign-off    +88.1 core_clk   0         +5.7   0         --   343,520 die
pe_array_clock_01     pe_array  GDS               +51.1 core_clk   0         +14.5  0         --   343,521 die
signoff_02            pe_array  whole sign-off    +66.3 core_clk   0         +14.3  0         0    343,521 die
pe_array_clock_02     pe_array  GDS               +135.7 core_clk  0         +14.7  0         --   343,521 die
signoff_03            pe_array  whole sign-off    +154.1 core_clk  0         +13.8  0         0    343,521 die
signoff_03 (seed 17)  pe_tile   whole sign-off    +46.5            0         +0.4   0         0    19,028 die
flow_steps_01         both      GDS               unchanged        --        --     --        --   --
pe_tile_hold_01       pe_tile   GDS               +45.1            0         +9.9   0         0    19,028 die
views_01              both      hand-off views    --               --        --     --        --   --
pe_tile_power_01      pe_tile   GDS               +10.2            0         +9.4   0         --   19,028 die
pe_tile_clock_01      pe_tile   GDS               +10.2            0         +9.4   0         --   19,028 die
pe_array_clock_03     pe_array  GDS               +109.9 core_clk  0         +14.5  0         --   343,521 die
signoff_06            pe_tile   whole sign-off    +20.8            0         +9.1   0         0    19,028 die
signoff_06            pe_array  --only runs       +120.8 core_clk  0         +13.9  0         --   343,521 die
drc_windows_02        both      DRC draws         --               --        --     --        0    --
repairs_01            pe_tile   whole sign-off    +21.5            0         +9.0   0         0    18,991 die
repairs_01            pe_array  whole sign-off    +155.9 core_clk  0         +19.1  0         0    343,012 die
drc_windows_03        both      DRC draws         --               --        --     --        0    --
repairs_02            pe_tile   whole sign-off    +21.5            0         +9.0   0         0    18,991 die
repairs_02            pe_array  whole sign-off    +123.8 core_clk  0         +22.5  0         0    343,012 die
repairs_03            pe_tile   whole sign-off    +21.5            0         +9.0   0         0    18,991 die
repairs_03            pe_array  whole sign-off    +116.0 core_clk  0         +22.1  0         0    343,012 die
signoff_04            pe_tile   whole sign-off    +32.8            0         +9.3   0         0    19,028 die
signoff_04            pe_array  whole sign-off    +88.2 core_clk   0         +13.5  0         0    343,521 die
signoff_05            pe_tile   whole sign-off    +32.8            0         +9.3   0         0    19,028 die
signoff_05            pe_array  whole sign-off    +88.2 core_clk   0         +13.5  0         0    343,521 die
release_01            pe_tile   release bars      +32.8            0         +9.3   0         0    19,028 die
release_01            pe_array  release bars      +88.2 core_clk   0         +13.5  0         0    343,521 die
====================  ========  ================  ===============  ========  =====  ========  ===  ================

The top's synthesis estimate misses on the AHB-Lite outputs, which placement meets. The top's
first core_clk miss came from the register file's write into the far chain heads
(``pe_array_place_01``). A push register at each head and notch synchronisers without the scan
bypass cleared it and the bounded reset paths (``pe_array_place_02``).

A router with one-cycle hops missed tile timing at placement by 99 ps and broke the placed
scan check, so the router went back to its earlier state (``ci_01``).

The routed levels (``pe_tile_route_01``, ``pe_array_route_01``) took the tile through a clock
tree with sized gates and bounded leaves and the top through the tree builder's tree from the
west port, since the planned trunk to the inner corner crossed 280 um of channel without rows.
The top's reset bypass, column chains, port buffers and tile clock pins followed
(``pe_array_signoff_01``), then its M8 and M9 mesh for the bump-fed IR drop
(``pe_array_ir_01``). The tile passed its whole sign-off run (``signoff_01``).

The delay chains ahead of the tile clock leaves were then chosen by a script on the routed top,
the strip's via stacks got the V6 cut pitch, and the top's hold margin rose to 15 ps for the
paths between tiles and GB ports that flat timing read worse than the tile's view
(``pe_array_clock_01``). On that layout the top passed its whole sign-off run
(``signoff_02``).

Rows in the channels between tile rows let the tree builder buffer the clock beside every tile
clock pin: the slew there fell from 90.6 to 46.3 ps at SS and the top's register insertion from
1,038 to 673 ps (``pe_array_clock_02``).
On that layout the top passed its whole sign-off run (``signoff_03``). A whole run of the tile
with another draw (seed 17) failed only its mutant check, at 70%; the tile bench got checks for
those survivors, and the same draw of the array's mutants showed that bench to be weak as well
(``mutants_02``).

The router's own commands moved behind ``tools/`` with every stage's output unchanged
(``flow_steps_01``). The tile's chains are now stitched again after the clock tree in the order
of its leaves, which took its hold cells from 9,385 to 3,102, and a new ECO stage repairs the
routed database of each level on extracted wires; the top's tile clock delay chains were picked
again for the new tile (``pe_tile_hold_01``). The hand-off views were read back as chip
integration reads them (``views_01``). One ``make signoff`` on a clean clone of commit c04f721
then gave SIGNOFF PASS at both levels, with every own check and both equivalence proofs passing
(``signoff_04``, the sign-off of record). Further mutant draws and their tests are in
``mutants_03`` (array) and ``mutants_04`` (tile), further DRC windows in ``drc_windows_01``.

Release 1.0 is commit 0b85ce2. A clean checkout of it built the same layouts as c04f721, and its
``make signoff`` gave SIGNOFF PASS at both levels (``signoff_05``). ``make release`` on those
layouts gave SIGNOFF PASS at both levels (``release_01``).

After release 1.0 the tile's work turned to what its clock tree and hold repair cost. The tile's
power at TT broke down by group on the layout of release 1.0, and a threshold swap after routing
took it from 15.43 to 14.72 mW (``pe_tile_power_01``). The tile's tree was balanced at its causes
and its chains stitched latest leaf first: register clock skew from 68.6 to 39.4 ps, hold cells
from 3,102 to 1,791 (``pe_tile_clock_01``). The top's tree was bounded to 100 um between cells and
its tile clock chains, now of three flavours, picked again; the tile input hold budget of -15 ps
comes from that top (``pe_array_clock_03``). The tile's whole sign-off run on these layouts passes,
and the top's runs of every check but DRC pass (``signoff_06``); DRC drew 184 of the tile's windows and two draws at the top
(``drc_windows_02``). The new rows give hold at FF.

After that work, four faults in the RTL were mended: the reset handshake across the host crossing,
resets used as data while they asserted asynchronously, and routed results limited to four in
flight; flat timing's hold floor across tile edges became a judged check. Both levels were laid out
again on the mended RTL (tile of fa21ea7, top of 2e84d9f), with delay cells after the GB gates, a
larger top hold margin, a tile swap margin of 15 ps and the tile clock chains picked again, and
both whole sign-off runs pass (``repairs_01``); DRC drew further windows of each (``drc_windows_03``).

After that, the AHB-Lite slave gave the first transfer after a short fab reset an ERROR without
its first cycle; a transfer sampled during the synchronised reset now takes the first error
cycle, and the array bench models the bus interconnect's select, reset with the master. The top
was laid out again on the mended RTL (commit 8846019) with its tile clock chains picked again,
and both whole sign-off runs pass on the tile of fa21ea7 and that top; DRC drew a second seed at
the top (``repairs_02``).

After that, a one-cycle core reset let the task tracker count a status event that a tile had sent
before its own reset; the tracker's capture now opens one edge after the rest of the strip
leaves reset, and the array bench reads every register after 18 such resets. The top was laid
out again on the mended RTL (commit 74f0383) with the strongest cells for its tree's root and
inner levels and its tile clock chains, of up to four cells, picked again; both whole sign-off
runs pass on the tile of fa21ea7 and that top; DRC drew a second seed at the top (``repairs_03``).
