Tile hold: chains stitched in the order of the clock tree, and an ECO stage
===========================================================================

The tile's hold repair at FF placed 9,385 hold cells on 15,703 registers, about a tenth of its
placed cells, and still left thin margins: +0.35 ps at FF in the tile's own sign-off run
(``signoff_tile_03``) and +1.5 ps in flat timing. ``runs/pe_tile_route_01.rst`` found the cause in
the scan chains, which were stitched by location after global placement and so ran across
branches behind different clock gates.

Where the hold cells were
-------------------------

On the clock-tree database of commit 1501ae8 (the layout of ``signoff_tile_03``) we traced each
scan flop's SI and D pins back through the hold cells in front of them:

=================================================  ==========
hold cells after the clock-tree stage              8,004
on SI pins (6,455 of 15,703 pins padded)           6,735
on D pins                                          1,179
scan links inside one leaf net (4,340), padded     0
=================================================  ==========

No link between two registers of one leaf net needed padding, while about four in ten links
between two leaf nets did, whichever leaf was later. Of the D-pin cells, 1,177 sit in front of
the tile's own input port registers, which pay the 60 ps hold budget of the tile inputs by
design (``doc/spec.rst``, Tile ports and budgets).

The fix
-------

After the tree is built and balanced, the clock-tree stage now stitches every chain again
(``restitch_by_tree`` in ``flow/common/scan_stitch.tcl``). The chains keep their scan ports, their
four bands by x and their lockup latches. Inside its band a chain visits units, each the
registers behind one clock gate or on one leaf net of the free tree, along strips of 12 um from
south to north, then the leaves of a unit and the registers of a leaf, each nearest first. A
first version visited the units nearest first as well; it needed 2,868 hold cells, but its chains
ended anywhere in their band, and the path from a tile's lockup latch to its ``scan_out`` pin
then missed setup at the top by 71 ps in the flow's timing, where ``scan_en`` is free. Each chain
now ends near the north edge, as before. Every chain holds 3,925 or 3,926 flops and ends on its
lockup latch, which takes the leaf clock of the chain's last flop. Synthesis, placement and the
other stages are unchanged.

The routed scan check (``make own-checks``, key ``own_scan_pe_tile``) traces every chain in the
routed layout through its hold and repair buffers and holds the leaf order: on this layout 2,031
links change leaf net, for 2,032 leaf nets, and on the layout stitched by location the same check
fails with 11,359. The scan shift simulation passes all four chains on the routed netlist.

A new stage after detailed routing, ``5_eco`` (``flow/pe_tile/eco.tcl``, ``flow/pe_array/eco.tcl``),
times the routed database on extracted wires at SS and FF. Where setup falls below 2 ps or hold
below its margin (10 ps in the tile, 5 ps at the top), it removes the fill, repairs setup and
hold with the cells in place held, places the new cells, takes the wires off every net whose pins
changed, and routes those nets again, globally and in detail, before the fill goes back. When
nothing falls short it passes the routed database on unchanged and says so in ``eco.txt``. On its
first run the stage read unannotated wires, because the router's extraction reaches the timer only
through a SPEF file, and repaired hold misses of up to 66 ps that were not there; it now writes
and reads the SPEF of each extraction. On the tile it then found the FF hold at +7.31 ps on
extracted wires and raised it to +9.86 ps with 453 hold cells (894 nets routed again, no router
marker, no wiring fault). At the top it found nothing to repair.

Skew
----

The tile's register arrivals spread over 62 ps at FF (67 ps at SS) on this layout. Registers
behind the larger gates come late: the accumulators' gate (128 registers in 24 leaves) 17 ps
after the mean, the drain, operand-store group and stage gates of the function units 8 to 11 ps
after it, while the small gates of the schedulers' fetch and staging registers come 11 to 20 ps
early. The tree builder balances these branches only coarsely, and a longer balancing (10 ps
bound, 12 rounds) left the spread unchanged. Of the 875 hold cells on D pins outside the
port registers, 216 sit in front of registers more than 20 ps late. We have not
changed the tree: the skew stays as it was and is listed as open.

Results
-------

Before is the tile of commit ad67de3 (the same layout as 1501ae8), after is that of commit c04f721.
Sign-off figures come from the whole runs ``signoff_tile_03`` and ``signoff_tile_04`` (before) and
the sign-off of record's tile run (after, ``runs/signoff_04.rst``); hold cells and stage figures
from the flow; flat timing from ``make own-checks`` on each layout.

===========================================  ==================  ==================
figure                                       before              after
===========================================  ==================  ==================
placed cells (standard cells, sign-off)      79,745              73,458
hold cells in the final layout               9,385               3,102
  of them on SI links                        7,712               858
  of them on D pins                          1,558               2,060
clock skew (sign-off)                        59.7 ps             68.6 ps
register arrival spread, SS / FF (flow)      59.4 / 56.3 ps      67.1 / 62.0 ps
setup at SS (sign-off)                       +46.5 ps            +32.8 ps
hold at SS / FF (sign-off)                   +7.1 / +0.35 ps     +22.2 / +9.25 ps
hold at FF in flat timing, inside tiles      +1.5 ps             +9.9 ps
hold at FF in flat timing, across tiles      +24.2 ps            +29.8 ps
setup at SS in flat timing                   +35.9 ps            +30.4 ps
power at TT, workload (sign-off)             15.46 mW            15.43 mW
utilization without fill, routed             64.05%              61.80%
slice registers beyond 2 um of their site    0                   0
===========================================  ==================  ==================

Hold cells are counted in each final database by tracing SI and D pins back through the hold cells
in front of them; ``runs/pe_tile_route_01.rst`` gave 9,244 for the layout before from the stage
logs.

The hold cells are 3,102 against an aim of fewer than 2,000: 858 on SI links between leaves,
1,185 for the input hold budget of the tile's ports (port and chain-word registers), 875 on other
functional paths, and the rest in front of the lockup latches and outputs. That aim is missed and stays open in the README.
