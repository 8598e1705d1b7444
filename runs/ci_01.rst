CI runs of the trial netlist, before and after the router's one-cycle hop
==========================================================================

Both runs are ``.ci/run`` on a fresh clone with an empty HOME and four threads, so they
rebuild every stage from committed files.

Run 1, commit 0e9bef0
---------------------

Everything but the tile's mesh run passed. The router then took two cycles a hop, so a
word that turns inside the tile crossed it in 7 cycles, and the tile bench's mesh run
failed against the architecture's 5::

   fail run/test=mesh: BENCH FAIL: words crossed the tile in more than 5 cycles:
        W0 to N1 (tag 7a) in 7 cycles, W1 to E0 (tag 93) in 7 cycles

With that run failing, the tile's mutant check could not run. The array's mutant check
caught 19 of 30 general mutants in 987 s. The whole run took 1,621 s.

Run 2, commit 33de74e
---------------------

The router let a word through an empty buffer in the same cycle, and dropped words and
credits in its first 8 cycles out of reset, with initial credits after 16. Both benches
passed on their own before the run, and the tile's mutant check passed in it (26 of 30,
20 of 20), but the run failed in three places:

- the array bench's ``withhold`` run (``GB took 34 words on 48 credits``), because its GB
  model still returned initial credits after 8 cycles, which the routers now dropped;
- the tile's placed scan check, ``chain 0 does not end on a lockup latch`` (932 of 3,413
  cells traced);
- tile timing at placement, 22 endpoints failing, worst -99.1 ps, against -59 ps.

Decision
--------

There was no time in the session to find the bypass path's timing fix and the scan-chain
break, so the router went back to the state of run 1. The tile's mesh run stays in as a
listed miss (``tb/pending``) until the one-cycle hop is back and meets timing.

==========================  ==========================  ==========================
Figure                      Run 1 (0e9bef0)             Run 2 (33de74e)
==========================  ==========================  ==========================
tile synthesis              56,084 cells                57,131 cells
tile die                    128.25 x 128.52 um          128.90 x 129.06 um
tile WNS at placement       +31.9 ps, TNS 0             -99.1 ps, TNS -661.5 ps
tile cells after repair     60,307 (59.23%)             61,403 (59.26%)
tile SLVT share             3.4%                        5.1%
top synthesis (own)         3,861 cells                 3,861 cells
top die                     543.19 x 552.96 um          545.89 x 554.85 um
top core_clk / fab_clk WNS  +195.7 / +465.6 ps          +167.2 / +476.5 ps
top SLVT share              3.2%                        0.6%
tile scan check             30 of 30                    27 of 30
array bench                 11 of 11                    10 of 11
==========================  ==========================  ==========================
