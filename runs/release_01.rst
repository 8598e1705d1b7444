Release bars of release 1.0
===========================

``make release`` runs ``signoff run --release`` on both levels side by side, each in a folder of
its own. We ran it in a clean clone of commit 0b85ce2, whose build folder held copies of the
routed layouts, views and the tile's whole run of the sign-off of record on commit c04f721
(``runs/signoff_04.rst``). A clean build of 0b85ce2 gave the same layouts (``runs/signoff_05.rst``),
so the bars were judged on the layouts of release 1.0 with its benches and configuration::

   make -o views RELEASE_JOBS=7 RELEASE_TILE_JOBS=3 release

``-o views`` keeps make from rebuilding the copied layouts. The run went from 04:47 to 07:26 UTC
on 21 December, next to the clean build of ``runs/signoff_05.rst`` and a bench job, under a load
of about 15 to 21 on 15 cores. It ended with exit 0.

=========  ================================  ===========  ========================================
level      verdict                           time         not applicable
=========  ================================  ===========  ========================================
pe_tile    SIGNOFF PASS, 27 checks passed    104 minutes  lock, frozen, macros, antenna, rebuilt,
                                                          levels, faults
pe_array   SIGNOFF PASS, 29 checks passed    159 minutes  lock, frozen, antenna, rebuilt, faults
=========  ================================  ===========  ========================================

The lock check is not applicable in the clone, which has no lock folder beside it. ``signoff
lock`` passes in the working copy and in CI. A release run also compares its figures with
``runs/signoff.csv``: the record check passed at both levels (16 and 19 figures), after commit
017d307 renewed the array bench's activity window there. The top's levels check read the tile's
whole run of record. The pending list holds only the project's own rows, and none of them
names a check of the sign-off command.

Tile::

   PASS  bench        12 of 12 items passed, 2371 s
   PASS  coverage     3 of 3 items passed, 2474 s
   PASS  slack        30 of 30 items passed, 2826 s
   PASS  routing      6 of 6 items passed, 3618 s
   PASS  drc          3 of 3 items passed, 5393 s
           note: the deck ran on 40 of the die's 196 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 5929 s
           note: survivor 102 (control): rtl/pe_router.sv:201: 'rst_n && coord_valid_q' stuck at 1, ...
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pe_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Top::

   PASS  slack        39 of 39 items passed, 63 s
   PASS  bench        13 of 13 items passed, 760 s
           note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 896 s
   PASS  mutants      2 of 2 items passed, 2864 s
           note: survivor 91 (control): rtl/pe_sched.sv:371: ...g_node[3].flow_start stuck at 0 ...
   PASS  drc          3 of 3 items passed, 9533 s
           note: the deck ran on 697 of the die's 3481 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pe_array: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Figures
-------

The layout figures equal those of the sign-off of record on c04f721. The bench figures are those
of the benches of 0b85ce2.

=========================================  ==============================  ==============================
figure                                     tile                            top
=========================================  ==============================  ==============================
setup slack at SS / TT / FF (func)         +32.8 / +172.2 / +245.9 ps      +88.2 / +195.1 / +255.9 ps
hold slack at SS / TT / FF (func)          +22.2 / +16.3 / +9.25 ps        +32.8 / +21.7 / +13.5 ps
clock latency (SS), skew, port skew        310.6 ps, 68.6 ps, 43.2 ps      694.2 ps, 33.2 ps, 16.0 ps
static IR drop                             0.52%                           0.61%
power, workload at TT                      15.43 mW                        186.3 mW
DRC windows, judged markers                40 of 196, 0                    697 of 3,481, 0
coverage, lines / branches                 99.18% / 99.33%                 97.21% / 96.96%
mutants caught, general / control          100% / 95.0%                    96.7% / 90.0%
bench simulation time                      1.9 s                           44.2 s
=========================================  ==============================  ==============================

The array's default draw left 12, 90 and 91 as survivors. The sign-off of record on c04f721 had
caught 91 with its older bench. Commit 6a9688b, after the release, adds a test for it
(``runs/mutants_03.rst``). The bench time is over the plan's 40 s, as the pending row says.

Not run
-------

- DRC beyond the windows that the default seed draws. The further draws on the same layouts are
  in ``runs/drc_windows_01.rst``.
- The release run of the top with its levels check reading the tile's release run in place of
  the tile's whole run of record. Both tile runs passed on the same GDS and RTL.
