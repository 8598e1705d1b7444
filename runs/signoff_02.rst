Whole sign-off run of the top on the bump-fed grid
==================================================

``signoff run signoff/pe_array.toml -j 14 -D tile_signoff=<signoff_tile_03> --record``
(``signoff_array_04``, 78 minutes), on the top built from commit 07ffaeb, whose layout equals
that of commit 6b1887e (``runs/pe_array_clock_01.rst``). The tile is the one of
``signoff_tile_03`` (``runs/signoff_01.rst``), whose report the macros and levels checks read.
The run wrote its figures to ``runs/signoff.csv``. Verdict: SIGNOFF PASS, so both levels are
now signed off.

::

   PASS  slack        39 of 39 items passed, 56 s
           note: timed by the project's Liberty views as given, not flat: pe_tile
   PASS  clocks       16 of 16 items passed, 190 s
   PASS  routing      6 of 6 items passed, 580 s
   PASS  bench        13 of 13 items passed, 612 s
   PASS  gatesim      18 of 18 items passed, 624 s
   PASS  coverage     3 of 3 items passed, 766 s
   PASS  power        4 of 4 items passed, 954 s
           note: each pe_tile counts with the 15.46 mW of its own run
   PASS  lvs          7 of 7 items passed, 1182 s
   PASS  ir           2 of 2 items passed, 1243 s
           note: static, with ideal supplies: VDD at the 1728 points of power.sources; VSS at the 1408 points of power.sources
   PASS  mutants      2 of 2 items passed, 1983 s
   PASS  drc          3 of 3 items passed, 4669 s
           note: the deck ran on 697 of the die's 3481 windows; --seed draws others
           note: 349140 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS pe_array: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

========================================  ==========================================
Figure                                    Value
========================================  ==========================================
setup slack, SS / TT / FF (func)          +66.3 / +218.6 / +279.4 ps
hold slack, SS / TT / FF                  +35.7 / +23.6 / +14.3 ps
setup slack at SS, shift                  +269.5 ps
clock latency (SS), skew, port skew       1,034.8 ps, 25.9 ps, 17.8 ps
clock slew, worst (TT)                    34.7 ps, at the top's registers
static IR drop, fed at the bumps          0.61% (4.29 mV), limit 2.0%
power (workload, TT)                      187.0 mW, 185.6 mW of it in the tiles
cells, synthesis / placed                 3,816 / 8,198 (tiles not counted)
mutants caught, general / control         93.3% (28 of 30) / 95.0% (19 of 20)
lines / branches covered                  97.21% / 96.78%
DRC markers judged                        0, on 697 of 3,481 windows
========================================  ==========================================

The worst setup path runs from the GB input ``gb_in_data[85]`` into ``u_tile_x2_y1``, and the
worst hold at FF (+14.3 ps) is a scan link inside the register file of chain head 2. The
sign-off times the top with the tile's Liberty views; the project's flat timing, which reads
every tile's parasitics, is in ``runs/pe_array_clock_01.rst`` (setup +35.9 ps at SS and hold
+1.5 ps at FF, both inside a tile).

Compared with ``signoff_array_03`` (``runs/signoff_01.rst``), the ir check now passes with the
grid fed at the bumps (25.8% and 27.9% before, with the rails fed at the die edge), and the
DRC, which had not finished there, has no marker outside the rules that stock blocks break. The
V6.S.1-2-3 markers of a partial run on this grid are gone with the cut pitch of commit
88041fe.

Not covered: the DRC ran on the 697 windows that the command drew with seed 0, a fifth of the
die; the others were not checked in this run. Two further draws of the tile's windows
(``signoff run signoff/pe_tile.toml --only drc --seed 1`` and ``--seed 2``, 40 windows each)
passed as well, with no marker outside the stock rules, and so did a second draw of the top's
windows (``signoff run signoff/pe_array.toml --only drc --seed 1``, another 697 windows,
79 minutes). The draws may overlap, and the rest of each die was not checked. The clocks check reads the top's own registers, so the clock
slew at the tile clock pins is not part of it (see the README's open items). Three mutants
survived, as in ``signoff_array_03``: the east input of (6,3) taking a tree branch, the fab
handshake's peer age and a router's round-robin pointer update.
