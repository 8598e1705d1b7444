Whole sign-off runs of both levels
==================================

The first whole runs of the sign-off command on the routed levels, each with ``--record``, so
that ``runs/signoff.csv`` holds their main figures. The tile's inputs (RTL, constraints, flow
and bench) equal those of commit ad67de3.

pe_tile: SIGNOFF PASS
---------------------

``signoff run signoff/pe_tile.toml -j 4 --record`` (``signoff_tile_03``, 58 minutes, on the
routed tile of ``runs/pe_tile_route_01.rst``)::

   PASS  slack        30 of 30 items passed, 1645 s
   PASS  clocks       10 of 10 items passed, 3050 s
   PASS  ir           2 of 2 items passed, 2844 s
           note: static, with ideal supplies: VDD over its 26 pin shapes on M6; VSS over its 26 pin shapes on M6
   PASS  drc          3 of 3 items passed, 3117 s
           note: the deck ran on 40 of the die's 196 windows; --seed draws others
           note: 17850 markers lie in 10 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed, 641 s
   PASS  mutants      2 of 2 items passed, 3403 s
   PASS  coverage     3 of 3 items passed, 1668 s
   PASS  gatesim      18 of 18 items passed, 2970 s
   SIGNOFF PASS pe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

===============================  =============================
Figure                           Value
===============================  =============================
setup slack, SS / TT / FF        +46.5 / +179.0 / +250.7 ps
hold slack, SS / TT / FF         +7.1 / +8.6 / +0.4 ps
clock latency (SS), skew         310.8 ps, 59.7 ps
port skew                        28.1 ps
clock slew, worst                33.0 ps
static IR drop                   0.52% (3.65 mV), limit 1.0%
power (workload, TT)             15.46 mW
utilization                      64.05%
cells placed, logic, registers   79,745 / 65,143 / 15,703
mutants caught, general/control  93.3% / 80.0%
lines / branches covered         99.18% / 99.33%
===============================  =============================

Compared with the first whole run (``signoff_tile_01``, on the tile before the clock-leaf
limits and the latch entries), the clock slew miss (75.6 ps at TT at 206 pins) is gone with the
leaf clusters of at most 16 registers and 15 um, the lockup latches are listed as allowed, and
the RTL and bench checks read the adder file that the design list had missed.

Hold at FF is 0.35 ps, which leaves no margin: the project's flat timing across the hierarchy,
which reads the tile's parasitics under each instance, finds a -5.3 ps hold miss from a tile
register to a GB output (``own_flat_func_FF``).

The DRC deck ran on 40 of the 196 windows, as the command draws them; the other windows were
not checked in this run.

pe_array: whole run on the grid before d7a106a
----------------------------------------------

``signoff run signoff/pe_array.toml -j 4 --record`` with the tile's report of
``signoff_tile_03`` (``signoff_array_03``), on the top of commit ad67de3, whose grid was
replaced afterwards (``runs/pe_array_ir_01.rst``). Lines at the time of writing::

   PASS  crossings    7 of 7 items passed, 95 s
   PASS  electrical   13 of 13 items passed, 138 s
   PASS  slack        39 of 39 items passed, 138 s
   PASS  equiv        6 of 6 items passed, 161 s
   PASS  routing      6 of 6 items passed, 730 s
   PASS  lvs          7 of 7 items passed, 1141 s
   PASS  clocks       16 of 16 items passed, 1247 s
   PASS  rtl          6 of 6 items passed, 2481 s
   PASS  power        4 of 4 items passed, 2618 s
   PASS  coverage     3 of 3 items passed, 2684 s
   FAIL  ir           0 of 2 items passed, 2776 s
           fail drop/VDD: 25.786 % (at most 2), 181 mV at clkbuf_28_1_0_core_clk (363.555, 298.89)
           fail drop/VSS: 27.9 % (at most 2), 195 mV at u_tile_x1_y3_clock_delay2005 (290.304, 442.26)
           note: static, with ideal supplies: VDD over its 36 pin shapes on M8; VSS over its 33 pin shapes on M8
   PASS  bench        13 of 13 items passed, 2793 s

=====================================  ====================================
Figure                                 Value
=====================================  ====================================
setup slack, SS / TT / FF (func)       +88.1 / +248.2 / +312.9 ps
hold slack, SS / TT / FF               +24.6 / +12.5 / +5.7 ps
setup slack at SS, shift               +309.6 ps
=====================================  ====================================

The configuration of this run had no feed points, so the command fed each rail at the top's
supply pins on M8 at the die edge, and the drop is that of a 580 um die fed from its edges.
The configuration now feeds the grid at the plan's bumps (commit d7a106a). The bench,
mutants and coverage lines of this run read the array bench while it was being shortened;
the bench's figures in the README come from the sign-off run ``b2_array_1`` on the bench as
committed.
