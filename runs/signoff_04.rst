The sign-off of record
======================

One ``make signoff`` on a clean clone of commit c04f721, with an empty build folder and six
layout threads (``make THREADS=6 SIGNOFF_JOBS=12 signoff``), from 23:37 to 02:08 UTC. It built
both levels from the RTL to GDS with their ECO stages, ran a whole sign-off run of each with
``--record``, then ``make own-checks`` and the equivalence proofs of both routed netlists. It ended
with exit 0. The layouts are byte for byte those of the working build that the run records of
this commit describe (every DEF and both final netlists compared).

Tile
----

``signoff run signoff/pe_tile.toml -j 12 --record`` (``build/signoff/pe_tile``, 32 minutes)::

   PASS  slack        30 of 30 items passed, 474 s
   PASS  lvs          7 of 7 items passed, 485 s
   PASS  equiv        5 of 5 items passed, 520 s
   PASS  coverage     3 of 3 items passed, 548 s
   PASS  bench        12 of 12 items passed, 623 s
   PASS  routing      6 of 6 items passed, 946 s
   PASS  gatesim      18 of 18 items passed, 1108 s
   PASS  drc          3 of 3 items passed, 1157 s
           note: the deck ran on 40 of the die's 196 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1274 s
           note: survivor 102 (control): rtl/pe_router.sv:201: 'rst_n && coord_valid_q' stuck at 1, ...
   PASS  ir           2 of 2 items passed, 1494 s
   PASS  clocks       10 of 10 items passed, 1505 s
   SIGNOFF PASS pe_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

Top
---

``signoff run signoff/pe_array.toml -j 12 --record`` (``build/signoff/pe_array``, 1 hour 50
minutes). Its levels check reads the tile's run above::

   PASS  slack        39 of 39 items passed, 73 s
   PASS  clocks       16 of 16 items passed, 192 s
   PASS  routing      6 of 6 items passed, 639 s
   PASS  macros       7 of 7 items passed, 658 s
   PASS  bench        13 of 13 items passed, 700 s
           note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 881 s
   PASS  gatesim      18 of 18 items passed, 1088 s
   PASS  lvs          7 of 7 items passed, 1271 s
   PASS  ir           2 of 2 items passed, 1564 s
   PASS  mutants      2 of 2 items passed, 2663 s
   PASS  drc          3 of 3 items passed, 6361 s
           note: the deck ran on 697 of the die's 3481 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS pe_array: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check is not applicable in the clone's folder, which has no lock folder beside it, so the
top counts 28 passed against 29 in ``signoff_array_05``. ``signoff lock`` in the working copy gives
LOCK PASS, and CI runs it on every landing.

Figures
-------

=========================================  ==============================  ==============================
figure                                     tile                            top
=========================================  ==============================  ==============================
setup slack at SS / TT / FF (func)         +32.8 / +172.2 / +245.9 ps      +88.2 / +195.1 / +255.9 ps
hold slack at SS / TT / FF (func)          +22.2 / +16.3 / +9.25 ps        +32.8 / +21.7 / +13.5 ps
clock latency (SS), skew, port skew        310.6 ps, 68.6 ps, 43.2 ps      694.2 ps, 33.2 ps, 16.0 ps
clock slew, worst                          32.6 ps                         38.4 ps
static IR drop                             0.52% (fed at the M6 pins)      0.61% (fed at the bumps)
power, workload at TT                      15.43 mW                        186.3 mW
cells at synthesis / placed                65,208 / 73,458                 3,816 / 7,527
die area                                   19,028.2 um2 (goal 19,220)      343,521 um2 (goal 347,000)
DRC windows, judged markers                40 of 196, 0                    697 of 3,481, 0
bench throughput                           4 MAC a cycle                   48 MAC a cycle
coverage, lines / branches                 99.18% / 99.33%                 97.21% / 96.78%
mutants caught, general / control          100% / 95.0%                    96.7% / 95.0%
=========================================  ==============================  ==============================

The top's worst setup path at SS is the half-cycle scan link from one tile's lockup latch to the
next tile's ``scan_in``, which the tile's timing model carries as an arc of 438 ps from its clock
pin. The chains now end wherever the last leaf of their band lies near the north edge, further
from the ``scan_out`` pin than before, so this path has 88 ps against 154 ps in
``signoff_array_05``. It is timed in functional mode because the arc lies inside the tile's model,
where the scan enable's case analysis does not reach.

Own checks and proofs
---------------------

Every own check passed (the same lines as ``make own-checks`` on the working build): scan shift
through all 4 tile chains and 18 top chains of the routed netlists, with the tile's chains traced
in the routed layout and held to the tree's leaf order; the four-state reset run; utilization
57.99% at the floorplan and 61.80% routed; slices 0.000 um; SLVT 3.55% of the array; channels
6.006 to 6.012 um; tile clock pins within 19.7 ps at SS and 15.1 ps at FF with 25.4 to 47.9 ps of
slew at SS; IR drop at activity 0.2 of 0.60% and 0.95% in the tile and 1.14% and 1.59% at the top;
flat timing with setup +30.4 ps at SS and hold +21.7 ps at SS and +9.9 ps at FF inside the tiles,
+29.8 ps at FF across tile edges.

Both routed netlists are equivalent to the RTL: the tile in two proofs (RTL to synthesis, then
synthesis to the routed netlist), the top with the tiles as boxes.

Before the top's proof, make ran the top's ECO stage a second time: when the stage finds nothing
to repair it passes the routed database on as a copy, which kept the routed database's time, so
make took it for stale. The second pass found nothing again, and since the stages are started by
the content of their inputs, the final stage did not run again. Commit 6648751 gives the copy the
present time.

Not run in this record: ``signoff run --release`` at either level, and DRC beyond the windows that
each run drew (further draws are in ``runs/drc_windows_01.rst``).
