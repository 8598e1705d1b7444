Repair: status events from before a short core reset counted after it
=====================================================================

One fault in the task tracker was mended on main after the layouts of ``runs/repairs_02.rst``
(tile of commit fa21ea7, top of commit 8846019), and the top was laid out again on the mended
RTL. This record gives the fault's cause, the mend, the test that shows it, and the runs that
followed. All runs were made on one machine, in a build folder kept from the runs of
``runs/repairs_02.rst``.

Fault
-----

After a core reset of one to a few cycles, a register could read other than 0: with no task
started, one word from a GB channel to a GB channel on the south edge of the notch, and a
one-cycle core reset about 14 ``core_clk`` cycles after the word left, CHANNEL_WORDS read 1 once
the reset handshake was over.

The strip's synchronised core reset is applied at two edges after a one-cycle pulse on
``core_rst_n``. The chain head registers it once and row 0's chain node once more, so row 0 of a
column takes the reset two edges after the strip and leaves it two edges after the strip. At
the strip's first edge out of reset the task tracker's capture loaded ``sts_valid`` from row 0's
status register, which could still hold an event from before row 0's own reset: here the
partial channel-word chunk of tile x2_y1, due 18 cycles after its word left and forwarded by
x2_y0. All four kinds of event share the capture, so NODES_DONE, STORED_WORDS, CFG_ERRORS and
the refusal-seen bit of STATUS could be set in the same way. START clears the counters and busy
is 0 after the reset, so no task completed early and no data were lost.

A longer strip reset covers the edge at which row 0 takes its reset, and later rows drop what
the row above presented before its reset, because each row's reset lasts at least two edges and
follows the row below by one; so the one edge after the strip's release is the only one.

Mend (commit 5557bc8): in ``pe_task_tracker`` a register ``capture_open_q``, cleared by the
tracker's reset and set at the next edge, holds the capture's valid bits at 0 for one edge after
the rest of the tracker leaves reset. From the next edge on the capture takes only what row 0's
status register held from its reset on. The specification (Resets) says when the tracker takes
events.

Test
----

The array bench's ``core_reset`` run adds ``core_reset_after_channel_word``: outside a task, one
word from a random GB channel to a random channel of the notch's south edge (4 to 7), then a
one-cycle core reset at a random phase of the cycle that begins 8 to 25 ``core_clk`` edges after
the edge at which the word left (one trial each), the reset handshake, and reads of ID (its
value) and of every other register (0). Results in the simulator, bench of commit 5557bc8:

=====================  ==================================================  ===================
RTL                    ``core_reset``                                      other eleven runs
=====================  ==================================================  ===================
860715c (before)       fails 1 of 18 trials, delay 14, CHANNEL_WORDS 1,    --
                       with the default seed and with seeds 1 to 5
5557bc8                passes all 18 trials with the default seed and      pass
                       with seeds 1 to 5
=====================  ==================================================  ===================

The sign-off command's ``bench`` check on the same commit (``--only bench``, a folder of its
own) passed its 16 items in Verilator.

Layout
------

The tile's inputs did not change; its synthesis ran again with the same netlist, so its layout
is that of fa21ea7. Its GDS was merged again, because the checkout was laid anew and the merge
follows file dates; the new file differs from the old one only in its time stamps, so the tile's
whole run was made again on it (below), with the figures of fa21ea7.

The top synthesised from the mended RTL (3,805 cells by ``scripts/cell_counts.py``, 3,811
before) came out of the flow of
commit 5557bc8 with the tile clock pins 47.9 ps (SS) and 77.6 ps (FF) apart, against the limit
of 20 ps, and ``make tile-clock-chains`` found no table under 40.1 / 40.4 ps. Its tree differed
from the one before: the root stood 216 um east of the port, 231 um of wire away, and cells of
sizes 1 to 5 (INVx1, BUFx2 to BUFx5) drove wires of 150 to 300 um. Wire delay scales apart from
cell delay between the corners, so the pins of the tile branches that carried more wire came
later at FF, relative to SS, than the rest, and a chain of cells ahead of a leaf moves both
corners in about the ratio of a cell. Built again from the RTL of 860715c with 8 threads, the
flow gave the figures of 8846019 to the hundredth of a picosecond, so the change came from the
netlist and not from the thread count.

A probe outside the repository read each tile pin's arrival without its chain after the tree
stage, at SS and at FF in separate sessions, and ran the chain pick on those arrivals with the
chain delays of the routed pick; it gave 8.2 ps for the tree of 8846019 (13.3 / 13.2 ps when
routed) and 36.1 ps for the new one (40.1 / 40.4 when routed). Trees built with the root and
the cells above the leaves given (``-root_buf``, ``-tree_buf``) read, after the tree stage:

============================================  =========================  ==================
root and inner cells                          spread of t_SS - 1.8 t_FF  pick, chains of 3
============================================  =========================  ==================
left to the tree builder                      107.1 ps                   36.1 ps
BUFx16f root, BUFx12f cells                   64.4 ps                    25.2 ps
the same, cells at most 60 um apart           58.5 ps                    26.9 ps
BUFx16f SLVT root and cells                   50.4 ps                    24.8 ps
BUFx16f root and cells                        40.9 ps                    18.2 ps
BUFx24 root and cells                         43.4 ps                    16.5 ps
============================================  =========================  ==================

One cell shifts t_SS - 1.8 t_FF by -6 ps (BUFx12f SLVT) to +5 ps (BUFx2 RVT), so chains of three
span about 23 ps of it. Commit 74f0383 takes BUFx16f for the root and the inner cells, and the
pick also tries chains of four from the two cells at each end of that range (256 more a tile).
``make tile-clock-chains`` on the routed top (THREADS=7) picked a table for 7.3 / 7.0 ps, and
the top built with it has the tile clock pins 11.7 ps (SS) and 6.9 ps (FF) apart
(``own_clock_spread_*``). Flow on extracted wires: setup SS +92.1 ps, hold SS +51.5 ps, hold FF
+22.5 ps, 7,859 standard cells. The same build in a second folder gave the same DEF, byte for
byte.

Sign-off
--------

Whole runs, each recorded in ``runs/signoff.csv`` (the tile's figures are unchanged there)::

   signoff run signoff/pe_tile.toml -j 6 --record     SIGNOFF PASS pe_tile: 27 passed
   signoff run signoff/pe_array.toml -j 8 --record    SIGNOFF PASS pe_array: 29 passed (about 125 min,
                                                      shared with a DRC draw and a CI run)

=========================================  ===========================  ===========================
figure                                     pe_tile                      pe_array
=========================================  ===========================  ===========================
setup slack SS / TT / FF                   +21.5 / +173.8 / +252.3 ps   +116.0 / +235.6 / +302.2 ps
hold slack SS / TT / FF                    +26.7 / +17.0 / +9.0 ps      +51.1 / +32.7 / +22.1 ps
power, workload at TT                      14.72 mW                     178.1 mW
IR drop, VDD / VSS                         0.36% / 0.49%                0.59% / 0.58%
die area (goal)                            18,991 um2 (19,220)          343,012 um2 (347,000)
mutants, all / control                     100% / 95.0%                 96.7% / 90.0%
coverage, lines / branches                 99.17% / 99.34%              98.36% / 97.36%
DRC windows in the run, judged markers     40 of 196, 0                 697 of 3,481, 0
=========================================  ===========================  ===========================

The top's worst setup path is a scan link between tiles (``u_tile_x1_y1/scan_out[0]`` to
``u_tile_x1_y2/scan_in[0]``) and its worst hold path, at every corner, a chain head's FIFO entry
into its output register (``gen_head[3].u_chain_head``). The array bench's twelve runs took 95 s
in the top's run, with the machine shared. ``make equiv-pe_array`` gave EQUIVALENT; the tile's
routed netlist is that of ``runs/repairs_02.rst``, which was proved EQUIVALENT there.

The top's mutant survivors are again 12 and 90, argued in ``runs/mutants_01.rst``, and 109
(control), which ``runs/repairs_02.rst`` describes and which still has no test.

Own checks and further figures
------------------------------

``make own-checks`` (every own check passes), ``make tile-input-budget`` and the flow reports on
these layouts:

========================================  ===========================  ===========================
figure                                    top of 8846019               top of 74f0383
========================================  ===========================  ===========================
top setup SS / hold FF (flow, extracted)  +103.1 / +24.1 ps            +92.1 / +22.5 ps
tile clock pins at the top (own check)    13.3 / 13.2 ps               11.7 / 6.9 ps
tile clock pin slew SS / FF (ps)          19.5 to 49.3 / 11.9 to 24.3  38.8 to 44.4 / 19.5 to 23.7
top register insertion SS / FF (own)      --                           727.8 / 478.0 ps mean
flat setup SS; hold FF inside / across    +11.1; +9.0 / +13.4          +11.1; +9.0 / +34.5
flat hold SS across tile edges            +62.1                        +76.4
own drop check at activity 0.2, top       0.94% VDD, 1.56% VSS         0.77% VDD, 1.67% VSS
SLVT, top / array                         0.55% / 7.70%                1.34% / 7.71%
neighbour input offset SS / FF            +32.2 / +12.1 ps             +40.9 / +10.8 ps
chain-head input offset SS / FF           -41.3 / -38.1 ps             -8.5 / -10.9 ps
GB port input offset SS / FF              -148.2 / -91.9 ps            -96.7 / -52.3 ps
top cells: synthesis / placed             3,811 / 7,669                3,805 / 7,859
========================================  ===========================  ===========================

Flat hold across the tile edges is now worst at SS from ``scan_in[1]`` into tile x0_y0 and at
FF from ``gb_in_tag[54]`` into tile x3_y1. The neighbour links' worst offset at FF, +10.8 ps,
leaves 25.8 ps above the tile's budget of -15 ps. The specification states these figures once
(Tile ports and budgets) and the top's cells by unit, from ``scripts/cell_counts.py``.

DRC windows
-----------

The tile's layout is that of fa21ea7, whose windows ``runs/drc_windows_03.rst`` gives. At the
top, the whole run drew seed 0: PASS, 697 windows, 0 judged markers; it counts 348,218 markers in
the 17 rules that stock blocks break too, which the command does not judge. A further draw in a
folder of its own::

   signoff run signoff/pe_array.toml --only drc --seed 1 -j 4 --out <folder of its own>

=====  ===================================  ==========================
seed   result                               windows placed by the script
=====  ===================================  ==========================
0      PASS, 0 judged markers (whole run)   566
1      PASS, 0 judged markers, 175 min      550
=====  ===================================  ==========================

``scripts/drc_windows.py 59 59 581.958 589.410`` on both folders places 944 distinct windows of
3,481, with the undercount that ``runs/drc_windows_03.rst`` describes; it prints the windows
never drawn, which are unchecked. The seed-1 draw counts 333,008 markers in the rules that the
command does not judge.

CI
--

``.ci/run`` on a clean clone of commit 74f0383 with an empty home folder and 4 threads passed in
2,998 s, sharing the machine with the top's whole run and the DRC draw.
