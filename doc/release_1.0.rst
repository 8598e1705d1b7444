Release 1.0
===========

Release 1.0 of the Pienza-PE array is commit 0b85ce2. It holds the RTL, the constraints, the
layout flow of both levels and the benches from which the signed-off layouts of the tile
(``pe_tile``) and the top (``pe_array``) are built. Later commits on main change documents,
benches or checks and are not part of the release unless they say so.

What is signed off
------------------

=============================  ==================================================================
run                            result
=============================  ==================================================================
``make signoff`` on a clean    SIGNOFF PASS at both levels, every own check and both equivalence
checkout of 0b85ce2            proofs passing (``runs/signoff_05.rst``)
``make release`` on the same   SIGNOFF PASS at both levels, tile 27 checks and top 29
layouts                        (``runs/release_01.rst``)
CI on a clean clone of         ``make ci`` passed in 2,748 s with three layout threads, on a
0b85ce2, empty home folder     loaded machine
=============================  ==================================================================

The layouts are the ones of the earlier sign-off of record on commit c04f721. The clean build of
0b85ce2 gave the same DEF, netlists, SPEF, LEF, Liberty and constraints byte for byte, and GDS
files that differ only in their time stamps. The commits between the two change benches, checks,
documents and the flow's own bookkeeping, not the layouts.

Hand-off views
--------------

``make views`` builds both levels from the sources and gathers the hand-off set in
``build/views``: the tile's GDS and the top's GDS merged with it, the LEF of both levels, Liberty
of both levels at SS, TT and FF (each written with one corner loaded, from an SDC without a
driving cell on the clock port), the final netlists, SPEF at SS and FF, and the SDC of both
levels in the functional and the shift mode. The views are not committed. ``make views-check``
and ``make views-timing`` read them back (``runs/views_01.rst``). ``doc/integration.rst`` gives
the outline, pins, port timing, clocks, resets, the GB link, the AHB-Lite port, scan and power.

To rebuild the release::

   git checkout 0b85ce2
   make THREADS=6 SIGNOFF_JOBS=12 signoff    # layouts, views, whole runs, own checks, proofs
   make RELEASE_JOBS=7 RELEASE_TILE_JOBS=3 release

The layout flow repeats exactly at a fixed thread count. The sign-off run of the top takes about
two hours on 12 jobs, most of it in DRC.

Open items
----------

The release is not signed off on what no check judged. These items stand in the README, and the
first three in ``signoff/pending`` with their figures:

- DRC judged only the windows that the runs drew: 186 of the tile's 196 windows in eighteen
  draws, and 697 of the top's 3,481. None has a judged marker (``runs/drc_windows_01.rst``).
- The tile has 3,102 hold cells against an aim of fewer than 2,000, and 68.6 ps of register
  clock skew (``runs/pe_tile_hold_01.rst``).
- The array bench takes about 44 s against the plan's 40 s.
- The array bench of the release lets control mutant 91 of the default draw survive (96.7% and
  90.0%, above the bars). Its test came after the release (commit 6a9688b).
- Surviving mutants argued rather than tested, the unbuilt trunk to the inner corner of the L,
  and what the integration notes list under what was not checked.
