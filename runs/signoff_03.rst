Whole sign-off runs on the top with buffered tile clock leaves
==============================================================

Top
---

``signoff run signoff/pe_array.toml -j 10 -D tile_signoff=<signoff_tile_03> --record``
(``signoff_array_05``, 88 minutes), on the top built from commit 454e3df with 6 threads
(``runs/pe_array_clock_02.rst``). The tile is the one of ``signoff_tile_03``
(``runs/signoff_01.rst``), whose report the macros and levels checks read. The benches are those
of commit cc96fc5 and later, with the tests for the surviving mutants. Verdict: SIGNOFF PASS.

::

   PASS  slack        39 of 39 items passed, 45 s
   PASS  clocks       16 of 16 items passed, 203 s
   PASS  routing      6 of 6 items passed, 240 s
   PASS  bench        13 of 13 items passed, 635 s
   PASS  coverage     3 of 3 items passed, 821 s
   PASS  gatesim      18 of 18 items passed, 975 s
   PASS  power        4 of 4 items passed, 1015 s
   PASS  lvs          7 of 7 items passed, 1100 s
   PASS  ir           2 of 2 items passed, 1202 s
   PASS  mutants      2 of 2 items passed, 2252 s
   PASS  drc          3 of 3 items passed, 5283 s
           note: the deck ran on 697 of the die's 3481 windows; --seed draws others
           note: 348813 markers lie in 17 rules that stock blocks break too, and are not judged
   SIGNOFF PASS pe_array: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

========================================  ===========================  ===========================
Figure                                    ``signoff_array_04``         ``signoff_array_05``
========================================  ===========================  ===========================
setup slack, SS / TT / FF (func)          +66.3 / +218.6 / +279.4 ps   +154.1 / +270.1 / +326.2 ps
hold slack, SS / TT / FF                  +35.7 / +23.6 / +14.3 ps     +34.3 / +22.8 / +13.8 ps
setup slack at SS, shift                  +269.5 ps                    +297.6 ps
clock latency (SS), skew, port skew       1,034.8 ps, 25.9, 17.8 ps    679.1 ps, 39.4, 27.0 ps
clock slew, worst (TT)                    34.7 ps                      34.7 ps
static IR drop, fed at the bumps          0.61%                        0.70% (4.89 mV)
power (workload, TT)                      187.0 mW                     186.7 mW
cells, synthesis / placed                 3,816 / 8,198                3,816 / 7,522
mutants caught, general / control         93.3% / 95.0%                96.7% / 95.0%
lines / branches covered                  97.21% / 96.78%              97.21% / 96.78%
DRC markers judged                        0, on 697 of 3,481 windows   0, on 697 of 3,481 windows
========================================  ===========================  ===========================

The worst setup path at SS is now the GB input ``gb_in_valid[4]`` into ``u_tile_x2_y1``, and the
worst hold at FF (+13.8 ps) a scan link in the task tracker's error counter. The clock skew
among the top's registers rose from 25.9 to 39.4 ps with the new tree; the port skew stays under
its bar of 58.8 ps. The mutant survivors are 12 and 90 of ``runs/mutants_01.rst``, the same as
in the CI run of commit cc96fc5. The grid and the drop check passed on the new rows in the
channels, and the LVS trace found every new cell's supplies and wells joined.

Not covered: the DRC ran on the 697 windows that the command drew with seed 0 on this layout.
The earlier draws (seeds 0 and 1 of ``signoff_02``) were made on the layout before the channel
rows and do not count for it. Before the whole run, six 12 um windows at the new rows (under the
clock pins of ``u_tile_x1_y1`` and ``u_tile_x0_y2``, where the channels meet the rings, the
notch's west ring and a channel between columns) were cut from the GDS and run through the
flow's KLayout deck by hand. Inside them only rules that stock blocks break showed markers, and
``GCUT.AUX.1`` and ``ACTIVE.LUP.1`` appeared only on the cut edges.

Tile
----

``signoff run signoff/pe_tile.toml -j 10 --seed 17 --record`` (``signoff_tile_04``, 42 minutes),
on the tile of ``signoff_tile_03`` with the benches of commit 591d73d. The seed draws other DRC
windows, and other mutants too. Verdict: SIGNOFF FAIL, on the mutant check alone::

   FAIL  mutants      1 of 2 items passed, 1936 s
           fail all: 70 % (at least 85), 21 of 30 caught (3 others proved equivalent)
   SIGNOFF FAIL pe_tile (not signed off): 26 passed; failed: mutants

Every other check passed with the figures of ``signoff_tile_03``: setup +46.5 ps at SS, hold
+7.1 ps at SS and +0.35 ps at FF, IR drop 0.52%, 15.46 mW, 99.18% of lines and 99.33% of
branches. The draw of seed 0, which ``make ci`` and ``signoff_tile_03`` use, catches 100% and
95.0% of its mutants with these benches (``runs/mutants_01.rst``); this draw left nine general
survivors (1, 7, 18, 24, 25, 26, 30, 31, 32) and six control survivors (90, 95, 99, 105, 107,
108, 70%). The tile bench's runs are therefore weaker than the seed-0 figure says, in the
scheduler's arrival and acknowledgement counts, the context table, the routers' same-cycle pass
and acknowledgement arbitration, and the send unit (``runs/mutants_02.rst``).

DRC windows of the tile
-----------------------

Further draws of the tile's DRC windows ran with ``signoff run signoff/pe_tile.toml --only drc
--seed N`` for seeds 3 to 13, 40 windows each, and all passed with no marker outside the rules
that stock blocks break. With seeds 0, 1, 2 and 17 they make fifteen draws. Placed by the
position of each window's clip in the 14 x 14 grid of the die, the draws cover 181 of the 196
windows; the other 15 were not checked.

