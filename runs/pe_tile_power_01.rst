pe_tile: where the power goes, and a threshold swap after routing
===================================================================

Release 1.0's tile takes 15.43 mW at TT on the sign-off workload, and the array's 186.3 mW is
twelve of them and little else. This record breaks the figure down by group on the layout of
release 1.0, and gives the same table for the tile that this work built.

Method
------

``make power-table`` (``scripts/power_groups.tcl``, ``scripts/power_table.py``) reads the power
folder of a sign-off run of the tile: its per-instance power (``instances.tsv``), which is the
sign-off figure instance by instance, and the layout, parasitics, port loads and activity that it
read. It evaluates the same inputs a second time, in openroad as the sign-off run does, with every
register pin but the clock held still at its duty, and takes the registers' internal power in
that run as the energy of their clock pins (row 1c); the rest of the registers' internal power and
the switching of their outputs is row 2. Cells fall into groups by master and name: clock cells
drive a net that the layout marks ``USE CLOCK``; hold cells are HB masters; port and repair buffers
go by the names that the flow gives them; the rest of the logic goes by its unit's instance name.
Leakage of every cell is in rows 5 alone. The table's total is the sum of the sign-off run's
instances, so it equals the sign-off figure. The script fails when the total is more than 2% from
the run's figure or when the run and the layout do not list the same instances; both were seen to
fail, with ``--expected-mw 16.5`` and with the DEF of another layout.

Release 1.0
-----------

``signoff run signoff/pe_tile.toml --only power -j 4`` on the tile built from a clean checkout of
commit 0b85ce2 (its layout is that of the release, whose stages repeat exactly), 626 s; the run's
figure is 15.428 mW, as in the release::

   ==============================================  =======  =======  ======
   Group (rows 1 to 4 internal and switching)        cells       mW   share
   ==============================================  =======  =======  ======
   1a  clock tree buffers and delay cells            2,421    4.227   27.4%
   1b  clock gates (ICG)                               420    0.408    2.6%
   1c  register clock pins                          15,707    5.548   36.0%
   2   registers, data (flops and lockup latches)   15,707    1.515    9.8%
   3   logic: function units                        17,989    2.156   14.0%
   3   logic: routers                               13,434    0.367    2.4%
   3   logic: operand stores                         4,186    0.204    1.3%
   3   logic: stream buffers                           321    0.093    0.6%
   3   logic: instruction stores                     1,154    0.001    0.0%
   3   logic: rest of the engines                    5,666    0.156    1.0%
   3   logic: schedulers and mode engine             4,935    0.039    0.3%
   3   logic: chain node                               482    0.009    0.1%
   3   logic: tile top                                 236    0.039    0.3%
   3   logic rebuilt by timing repair, no unit         590    0.083    0.5%
   4   hold cells (HB)                               3,102    0.083    0.5%
   4   port buffers                                    325    0.037    0.2%
   4   repair buffers (timing, slew, hold)           2,490    0.340    2.2%
   5   leakage, LVT                                 70,830    0.097    0.6%
   5   leakage, SLVT                                 2,628    0.026    0.2%
   5   leakage, RVT                                      0    0.000    0.0%
   ==============================================  =======  =======  ======
   total                                            73,458   15.428  100.0%
   ==============================================  =======  =======  ======

The clock network takes two thirds of the tile: 4.23 mW in the tree (whose switching includes the
register clock pins' capacitance), 0.41 mW in the gates and 5.55 mW of internal energy in the
15,707 register clock pins. The registers' data and all the logic take 4.66 mW, the hold and repair
cells 0.46 mW and leakage at TT 0.12 mW. So leakage, where a threshold swap saves most, is under 1%,
and the hold cells, for all their count, half a percent. What the job may change is the size and
flavour of cells: the clock pins' energy and the registers' count are set by the RTL, and the
clock-gate enables, which set how often the clock pins toggle, stay as they are.

The regular flavour's twin of each cell switches its loads with about 3% less internal energy and
input capacitance (SDFHx1: clock pin 0.477 fF against 0.492 fF, internal energy 2.6% less at TT),
at about a third more delay at SS. On the tile with the balanced clock tree, before any swap
(15.34 mW at sign-off), every cell renamed to RVT, timing aside, gave 14.56 mW (openroad
report_power on the sign-off run's activity and parasitics): 0.78 mW, 5.1%, is the most that a
swap can give there.

The swap
--------

A new stage after the ECO (``flow/pe_tile/power.tcl``, ``flow/common/vt_swap.tcl``) swaps cells
from LVT to RVT on the routed database, by the setup slack through their pins on the ECO's
extracted wires, in rounds from 400 ps of slack down to 18 ps, and takes a round's cells back where
a path through them falls below 10 ps of setup at SS or 8 ps of hold. It leaves every clock cell
and clock gate, and the cells of the scan links between tiles (the lockup latches and what follows
them to ``scan_out``, and what leads from ``scan_in`` to each chain's first register), at their
flavour, and the cells that flat timing lists in ``flow/pe_tile/vt_keep.txt``.

Figures
-------

The tile's whole sign-off run on the layout of commit fd6a0a4,
``signoff run signoff/pe_tile.toml -j 4 --record`` (SIGNOFF PASS), gives 14.717 mW, and
``make power-table`` on its power folder::

   ==============================================  =======  =======  ======
   Group (rows 1 to 4 internal and switching)        cells       mW   share
   ==============================================  =======  =======  ======
   1a  clock tree buffers and delay cells            2,372    4.006   27.2%
   1b  clock gates (ICG)                               420    0.406    2.8%
   1c  register clock pins                          15,707    5.365   36.5%
   2   registers, data (flops and lockup latches)   15,707    1.467   10.0%
   3   logic: function units                        17,948    2.039   13.9%
   3   logic: routers                               13,387    0.357    2.4%
   3   logic: operand stores                         4,184    0.185    1.3%
   3   logic: stream buffers                           324    0.088    0.6%
   3   logic: instruction stores                     1,153    0.001    0.0%
   3   logic: rest of the engines                    5,665    0.147    1.0%
   3   logic: schedulers and mode engine             4,927    0.036    0.2%
   3   logic: chain node                               474    0.008    0.1%
   3   logic: tile top                                 235    0.038    0.3%
   3   logic rebuilt by timing repair, no unit         698    0.075    0.5%
   4   hold cells (HB)                               1,791    0.039    0.3%
   4   port buffers                                    473    0.072    0.5%
   4   repair buffers (timing, slew, hold)           2,456    0.336    2.3%
   5   leakage, LVT                                 10,151    0.015    0.1%
   5   leakage, SLVT                                 2,593    0.028    0.2%
   5   leakage, RVT                                 59,470    0.009    0.1%
   ==============================================  =======  =======  ======
   total                                            72,214   14.717  100.0%
   ==============================================  =======  =======  ======

=============================================  ==================  ==================
figure                                         release 1.0         fd6a0a4
=============================================  ==================  ==================
workload power at TT (sign-off)                15.428 mW           14.717 mW (-4.6%)
  clock network (rows 1a to 1c)                10.183 mW           9.777 mW
  registers' data and logic (rows 2, 3)        4.662 mW            4.441 mW
  hold, port and repair cells (rows 4)         0.460 mW            0.447 mW
  leakage at TT (rows 5)                       0.123 mW            0.052 mW
cells at RVT                                   0                   59,470 of 72,214
setup at SS, flow on extracted wires           --                  +22.59 ps before the swap, +10.15 after
setup at SS, sign-off                          +32.8 ps            +20.8 ps
hold at FF, flow / sign-off                    -- / +9.25 ps       +9.35 / +9.1 ps
register clock spread at SS / FF (flow)        67.1 / 62.0 ps      38.6 / 38.4 ps
=============================================  ==================  ==================

Of the 0.71 mW saved, the balanced clock tree gave 0.09 mW (15.335 mW on the tile before the swap,
whose sign-off run ``--only parasitics,slack,clocks,power`` was made on the tile with the -30 ps
budget) and the swap the rest. The swap spent 12.4 ps of setup at SS in the flow's timing and
12.3 ps at sign-off (+33.1 ps on that tile before it); at the top the worst setup path rose from
+88.2 to +120.8 ps, and flat setup inside the tiles fell from +30.4 to +10.2 ps at SS.

The aim of 14.66 mW, 5% below release 1.0, is missed by 0.06 mW. Every cell at RVT, timing
aside, would give 14.56 mW on the tile before the swap (15.34 mW); the cells that stay at LVT lie
on paths within about 10 ps of setup at SS, in the tile's own timing or in flat timing, or are the
clock cells. The clock network is two thirds of
the power and is set by the 15,707 registers and the clock-gate enables of the RTL, which this work
does not change (DR-26); the clock cells keep their flavour, since the tree's arrivals are what
the skew and hold figures were measured on.

A first swap without the scan links kept took the top's worst setup at SS to +35.8 ps, at a scan
input (``runs/pe_array_clock_03.rst``); a floor of 10 ps on hold took back a whole round of 31,933
cells once, where lighter register clock pins had moved a leaf's arrival by a fraction of a
picosecond, and the floor is now 8 ps.
