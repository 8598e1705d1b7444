pe_array: static IR drop of the top's grid
==========================================

The top is fed at the power bumps of the plan: a 50 um lattice for each rail, the VSS lattice
25 um from the VDD lattice in both axes, and a 16 um pad over the M9 straps. The project's own
check (``make own-ir-pe_array``, typical corner, activity 0.2, each tile at its own run's 46.0 mW)
feeds the routed top at those pads and holds it to the top's share of 2.0%. On the routed top of
the sign-off build it failed, with VSS 2.4 times VDD::

   FAIL  own_ir_pe_array  VDD 2.10% (14.7 mV), VSS 4.97% (34.8 mV) of 0.70 V, limit 2.0%; 556.1 mW
         at TT, activity 0.2, extracted (build/pe_array/6_final.odb)

The worst VSS pins were strip cells in the south-west corner (34.8 mV at x = 24, y = 5), and
the tile in that corner read 33.2 mV on VSS against 13.6 mV on VDD.

Cause
-----

- M8 and M9 straps lay only under the rows and columns of pads. Straps of one net on M8 and M9
  therefore crossed only under its own pads, so M9 carried no current between pads, and the
  spread from a pad to the M7 pairs rested on the M8 straps of that pad's row alone.
- The first VSS pad sits at (50, 50) and the first VDD pad at (25, 25), so the south and west
  edges are 43 um from the nearest VSS straps and 18 um from the nearest VDD straps. The strip
  (y = 0 to 8.6 um) and the west ring reached VSS only through the 0.544 um M7 straps, 35 to 43 um
  up to the first VSS M8 strap at y = 43 um. The north and east edges are also further from VSS
  pads (39 and 33 um) than from VDD pads (14 and 8 um).
- Half of each pad's strap group was missing. Of four 1.6 um straps at a 3.6 um pitch, the grid
  generator kept the first and the third on both layers, without a message (under the VDD pad at
  x = 25 um, M9 at 18.0 to 19.6 and 25.2 to 26.8 um only).

Fix
---

Only M8 and M9 changed (``flow/pe_array/pdn.tcl`` and the power settings). M7 and the layers
below, which the top routes on, are as before.

- M8 rows of both nets run across the whole die, 1.6 um wide at 8 um per net, VDD rows at
  y = 7 um and VSS rows at y = 3 um modulo 8. Every M9 strap meets its own net's rows every 8 um,
  and the strip and the rings have rows of both nets beside them.
- Under each column of pads, four M9 straps at a 4.0 um pitch (2.4 um apart), all of which the
  generator keeps. A 16 um pad covers all four and two M8 rows of its net.
- One M9 strap of each net in every gap between pad groups, 10.5 um from its own pads' centre and
  clear of the other net's pads. This puts a VSS strap at x = 10.5 um and a VDD strap at 14.5 um
  over the west ring.

The grid generator drops 1.6 um straps that stand 2.0 um or less from another one. With M8 rows
2.0 um wide (2.0 um apart) it kept one VSS row of 74, which the check read as 815% on VSS; the
settings note this.

Results
-------

The sign-off build (``build/pe_array``) was rebuilt with the old grid at 8 threads as a reference
and gave the same final report to the last digit. The new grid was built from synthesis to GDS in
``build/p4`` (``make BUILD_DIR=build/p4 THREADS=8 gds-pe_array``), and the checks were run with
``make BUILD_DIR=build/p4 THREADS=4 own-ir-pe_tile own-ir-pe_array own-clock-pe_array``::

   PASS  own_ir_pe_array  VDD 0.89% (6.2 mV), VSS 1.43% (10.0 mV) of 0.70 V, limit 2.0%; 556.1 mW
         at TT, activity 0.2, extracted (build/p4/pe_array/6_final.odb)

=====================================  ==================  ==================
Figure                                 old grid            new grid
=====================================  ==================  ==================
own IR drop, VDD                       2.10% (14.7 mV)     0.89% (6.2 mV)
own IR drop, VSS                       4.97% (34.8 mV)     1.43% (10.0 mV)
worst tile, VSS (south-west corner)    33.2 mV             8.4 mV
tile's own IR drop, VDD / VSS          0.56% / 0.97%       0.56% / 0.97%
M8 / M9 shapes, VDD                    24 / 24             73 / 71
V8 arrays, VDD / VSS                   432 / 353           3,923 / 3,698
setup WNS, SS / FF (extracted)         +91.3 / +296.4 ps   +102.6 / +285.1 ps
hold WNS, SS / FF (extracted)          +23.5 / +5.8 ps     +25.0 / +6.7 ps
global route overflow (final)          2 edges             0
router markers, wiring faults          0, 0                0, 0
tile clock pin spread, SS / FF         17.3 / 24.1 ps      37.3 / 32.7 ps
=====================================  ==================  ==================

The worst VSS pins are now clock leaf buffers in the strip at x = 9.5 um, and the worst VDD pin is
the root clock buffer in the strip. A step with the M8 rows and the four-strap groups but no gap
straps read 0.75% and 1.67% on the routed top, with the corner tile at 9.9 mV.

Sign-off's routing and grid checks passed on ``build/p4`` with the feed points below (a copy of
the configuration outside the repository, pointed at ``build/p4``)::

   PASS  grid         7 of 7 items passed, 106 s
   PASS  routing      6 of 6 items passed, 109 s

Feed points for sign-off
------------------------

``scripts/bump_sources.py`` writes the ``sources.VDD`` and ``sources.VSS`` keys of the ``[power]``
table from the bump list, the strap settings and the routed DEF: four by four points on the M9
straps under each pad, 3,136 in all. It leaves out the 48 points of the six VSS pads that overhang
the notch's south edge, where the straps end.

Clock tree
----------

The clock tree changed with the grid although placement did not. The old grid with only the gap
straps added on M9 also gave another tree at the clock-tree stage (157 buffers against 150, core
skew 44.6 ps against 24.2 ps), so any change of the grid gives another tree. The tile clock pins
then miss the 20 ps spread at both corners, because the delay chains ahead of the tile clock pins
were chosen for the old tree. They must be chosen again for this grid.

Not run
-------

- Sign-off's DRC was started on the new GDS (``--only drc``) and stopped after 32 of its 504
  windows, which take about two minutes each. Those windows hold no marker of an M8, M9 or V8
  rule. They hold ``V7.M8.AUX.2`` at every V7 cut in the M8 rows, a rule that wants each V7 as
  wide as its M8. The same V7 arrays stood under the old 1.6 um M8 straps, but the old GDS was not
  checked. They also hold ``V6.S.1-2-3`` (34 nm between V6 cuts, 45 nm wanted) at the M2 to M7 via
  stacks of the strip and the rings, whose 66 nm cut pitch the change leaves as it was. LVS was
  not run.
- Sign-off's own IR drop check, which needs the workload's activity on the final netlist.
- The flat timing across the hierarchy and the other own checks on ``build/p4``.

Sign-off's ir check on the new grid
-----------------------------------

``signoff run --only power,ir`` on the rebuilt top, with the bump feed points of
``signoff/pe_array.toml`` and each tile counted at the 15.46 mW of its whole run (run
``p4_ir3``)::

   PASS  power        4 of 4 items passed, 492 s
   PASS  ir           2 of 2 items passed, 725 s
           note: static, with ideal supplies: VDD at the 1728 points of power.sources; VSS at the 1408 points of power.sources

The drop is 0.61% (4.29 mV) at 186.9 mW, of which the tiles draw 185.5 mW.
