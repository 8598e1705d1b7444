The sign-off of release 1.0
===========================

One ``make signoff`` on a clean clone of commit 0b85ce2, with an empty build folder and six
layout threads (``make THREADS=6 SIGNOFF_JOBS=6 signoff``), from 04:47 to 08:52 UTC on 21
December. It ran next to the release runs of ``runs/release_01.rst`` and a bench job, under a
load of 10 to 21 on 15 cores, which is why it took longer than ``signoff_04``. It built both
levels from the RTL to GDS with their ECO stages (nine minutes), ran a whole sign-off run of each
with ``--record``, then ``make own-checks`` and the equivalence proofs of both routed netlists.
It ended with exit 0, and ``runs/signoff.csv`` came out unchanged.

Same layouts as c04f721
-----------------------

Every file of the build was compared with the build of the sign-off of record on c04f721
(``runs/signoff_04.rst``) by ``cmp``:

- equal byte for byte: ``6_final.def``, ``6_final.v``, ``6_final_SS.spef`` and
  ``6_final_FF.spef`` of both levels, and every view in ``build/views`` but the GDS (LEF,
  Liberty at SS, TT and FF, netlists, SPEF, SDC of both modes);
- the two GDS files have the same size and differ in 179 records (tile) and 207 records (top),
  all of them BGNLIB and BGNSTR records, which hold the time of writing. Every shape record is
  equal.

So the layouts of release 1.0 are those of c04f721, and its layout figures are the same.

Runs
----

Tile, ``signoff run signoff/pe_tile.toml -j 6 --record`` (59 minutes)::

   PASS  bench        12 of 12 items passed, 1470 s
   PASS  slack        30 of 30 items passed, 1621 s
   PASS  coverage     3 of 3 items passed, 1969 s
   PASS  drc          3 of 3 items passed, 2991 s
   PASS  mutants      2 of 2 items passed, 3297 s
   PASS  rtl          6 of 6 items passed, 3518 s
   SIGNOFF PASS pe_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

Top, ``signoff run signoff/pe_array.toml -j 6 --record`` (2 hours 52 minutes), whose levels
check read the tile's run above::

   PASS  slack        39 of 39 items passed, 148 s
   PASS  bench        13 of 13 items passed, 1285 s
   PASS  coverage     3 of 3 items passed, 1459 s
   PASS  mutants      2 of 2 items passed, 3814 s
   PASS  drc          3 of 3 items passed, 10325 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS pe_array: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check is not applicable in the clone's folder, which has no lock folder beside it.

Every own check passed with the figures of ``signoff_04``: scan shift through the 4 tile chains
and 18 top chains; the four-state reset run; utilization 57.99% at the floorplan and 61.80%
routed; slices 0.000 um; SLVT 3.55% of the array; channels 6.006 to 6.012 um; tile clock pins
19.7 ps apart at SS and 15.1 ps at FF, with 25.4 to 47.9 ps of slew at SS; IR drop at activity 0.2
of 0.60% and 0.95% in the tile and 1.14% and 1.59% at the top; flat timing with setup +30.4 ps at
SS and hold +21.7 ps at SS and +9.9 ps at FF inside the tiles, +29.8 ps at FF across tile edges.
Both routed netlists are equivalent to the RTL (the top with its twelve tiles as boxes).

Figures
-------

The timing, power, IR, area and DRC figures equal those of ``signoff_04``. The bench figures come
from the benches of 0b85ce2:

=========================================  ==============================  ==============================
figure                                     tile                            top
=========================================  ==============================  ==============================
setup slack at SS (func)                   +32.8 ps                        +88.2 ps
hold slack at FF (func)                    +9.25 ps                        +13.5 ps
coverage, lines / branches                 99.18% / 99.33%                 97.21% / 96.96%
mutants caught, general / control          100% / 95.0%                    96.7% / 90.0%
bench simulation time                      2.1 s                           45.6 s
=========================================  ==============================  ==============================

The top's default draw left 12, 90 and 91. 91 has had a test since commit 6a9688b
(``runs/mutants_03.rst``). The bench time is over the plan's 40 s on this loaded machine, as the
pending row says.
