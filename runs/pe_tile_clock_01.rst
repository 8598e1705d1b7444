pe_tile: clock skew and hold cells brought down at their causes
=================================================================

Release 1.0's tile had 68.6 ps of register clock skew in its sign-off run, and 3,102 hold cells.
``runs/pe_tile_hold_01.rst`` found the causes in the tree: the branches behind the function units'
larger clock gates came 8 to 17 ps late (the accumulators' gate drives 128 registers through 24
leaves) and the schedulers' small gates 11 to 20 ps early; and a skew bounded at SS alone, while
the hold cells are placed at FF (67.1 ps at SS and 62.0 ps at FF in the flow's report, DR-23).

Causes, as the tree's reports showed them
-----------------------------------------

* Global placement leaves a clock gate up to 28 um from the registers that it clocks. The tree
  builder then reaches them through a buffer of its own below the gate, a stage later than the
  free tree's leaves.
* The instantiated gates are the weakest size, and the tree builder treated them as fixed cells
  of the netlist, not as part of the tree: it neither sized them by their loads nor counted their
  delay when it balanced the branches.
* The tree builder balances gated against free branches only coarsely. Branches whose leaves carry
  more wire than cells are early at one corner and late at the other, since cell delay scales
  between SS and FF and wire delay does not.
* Inside a unit the scan chain visited the leaves nearest first, so that a link from one leaf to
  the next captured on a later clock about half the time and needed hold cells.

Fixes
-----

In the clock-tree stage (``flow/pe_tile/cts.tcl``, ``flow/common/clock_balance.tcl``):

1. Each clock gate moves to the centroid of its registers before the tree is built.
2. The gates count as leaves of the tree (``clock_gates_as_leaves`` in ``tools/pnr_steps.tcl``):
   the tree builder sizes them and buffers those whose edges would be slow.
3. After the tree, a gate whose registers come late by more than 10 ps at some corner and at every
   corner (gaps scaled to the slow corner's insertion) takes its clock from the input of the buffer
   that drives it, one stage higher up.
4. Each leaf net whose registers come early by more than 8 ps at SS, and by more than -6 ps at every
   corner, gets a BUFx2 ahead of its driver, in up to four rounds on placement estimates against
   the means before the first round.
5. The chains are stitched again after the tree as before, and inside a unit the leaves are now
   visited latest first, so that every link between two leaves of a unit launches on the later
   clock.

The tile's minimum input delay then went from -60 ps to -30 ps, and later to -15 ps, from the
routed top (the specification, Tile ports and budgets; ``runs/pe_array_clock_03.rst``).

Trials
------

Earlier trial builds, in build folders of their own that were not kept, each a full tile flow to
extracted timing; figures from their flow reports (register spread at SS / FF on extracted wires,
hold cells as counted here):

=================================================================  =====================  ==========
trial                                                              spread SS / FF (ps)    hold cells
=================================================================  =====================  ==========
release 1.0                                                        67.1 / 62.0            3,102
gates at their centroids, clones of large gates                    50.2 / 49.5            --
gates as leaves, early leaves padded                               43.4 / 37.5            2,362
padding judged at SS alone                                         38.2 / 40.5            --
late gates retapped (10 ps), early leaves padded                   39.3 / 36.4            2,328
the same with the -30 ps budget and padding in the ECO             38.2 / 38.9            2,165
chains visiting leaves latest first, padding in the ECO            37.0 / 41.1            2,002
the same without the ECO's padding (fixes 1 to 5)                  35.8 / 39.5            1,920
retapping at 15 ps and 6 ps                                        42.1 / 37.9            --
leaves of 24 registers and 20 um in place of 16 and 15 um          54.8 / 57.1 (tree)     --
=================================================================  =====================  ==========

Padding in the ECO on extracted wires moved the spread by a few picoseconds either way at each
round and was taken out. Sizing the gates by hand instead of by the tree builder gave 92 ps, and
retapping in the ECO 62.6 ps.

Results
-------

The final tile (commit fd6a0a4, with the -15 ps budget and the threshold swap of
``runs/pe_tile_power_01.rst``), built with 6 threads; the sign-off figures are from its whole run,
``signoff run signoff/pe_tile.toml -j 4 --record``, SIGNOFF PASS. The sign-off command gives one
clock skew figure. On the tile of the -30 ps budget the flow's own reading of a sign-off run's
SPEF files gave 35.8 ps at SS and 39.6 ps at FF against the command's 39.59 ps, so the figure is
the worse corner's, here FF.

===========================================  ==================  ==================
figure                                       release 1.0         final tile
===========================================  ==================  ==================
register spread, SS / FF (flow, extracted)   67.1 / 62.0 ps      38.6 / 38.4 ps
clock skew (sign-off, clock_skew_ns)         68.6 ps             39.4 ps
hold cells (make tile-hold-cells)            3,102               1,791
  for the input budget (port paths)          1,193               488
  on scan links between leaves               855                 509
  before lockup latches and outputs          9                   38
  on other paths between registers           1,045               756
delay buffers ahead of early leaves          --                  262
gates moved one buffer up the tree           --                  19
setup at SS / hold at FF (sign-off)          +32.8 / +9.25 ps    +20.8 / +9.1 ps
===========================================  ==================  ==================

Hold cells are counted by ``make tile-hold-cells`` (``scripts/hold_cells.tcl``), which follows
each HB cell forward to the pins that its run of hold cells feeds and traces the hold path to each
back to its start, at FF. On release 1.0 it counts 1,193 for the port budget and 855 on scan
links, where ``runs/pe_tile_hold_01.rst`` counted 1,185 and 858 by hand.

The aim of 1,500 hold cells is not reached: 509 remain on scan links between leaves of different
units, which visit each other in the band's order, and 756 on functional paths between gated
branches.

The static drop at activity 0.2
-------------------------------

The project's own drop check, which lets every net toggle at 0.2 a cycle (44.2 mW at TT, three
times the workload), fails on the final tile: 0.73% on VDD and 1.06% on VSS against 1.0% (0.60%
and 0.95% on release 1.0, at 45.7 mW). The worst VSS point is a cluster of a dozen clock cells on
one row at (41, 72.9 um), the buffers below four of engine 2's function-unit gates and three of
scheduler 2's gates: gates placed at their registers' centroids meet where their registers share
a region. Two trials stepped each gate aside from the gates placed before it, larger first:

===========================  ===================  ==========  ================  ==================
gate spacing                 spread SS / FF (ps)  hold cells  setup SS (flow)   drop at 0.2, VSS
===========================  ===================  ==========  ================  ==================
none (final tile)            38.6 / 38.4          1,791       +10.15 ps         1.06%
4 um (349 of 420 stepped)    36.7 / 34.5          2,303       +8.06 ps          0.90%
2 um (292 of 420 stepped)    38.3 / 33.0          1,956       -1.81 ps          1.04%
===========================  ===================  ==========  ================  ==================

Padding every clock cell after the tree, or those with six others within 3 um, spread the tree to
81 to 98 ps. Neither spacing holds every target, so the final tile keeps the gates at their
centroids, and the check's failure stands open with this cause. The sign-off command's drop at the
workload power is in the tile's sign-off run.
