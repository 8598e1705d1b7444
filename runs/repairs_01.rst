Repairs: reset handshake, reset assertion into fab_clk, routed-result rate, tile-edge hold floor
================================================================================================

Four faults in the RTL and one check weaker than the specification were mended on main after
the layouts of commit fd6a0a4, and both levels were laid out again on the mended RTL (layouts of
commit fa21ea7). This record gives each fault's cause, the mend, the test that shows it, and the
layout runs that followed.

Host crossing
-------------

Three faults shared one cause: a reset synchroniser whose output asserted asynchronously was
used as data, and the handshake's levels could be missed.

* A one-cycle core reset during the previous core reset's handshake left the port answering
  ERROR: the handshake kept its cleared flag through the reset and skipped the round, and the
  slave's core-lost flag waited for a link drop that never came.
* A core reset a few nanoseconds after a fab reset deadlocked the handshake: the core side's
  return to zero lasted one core cycle and fell between two ``fab_clk`` samples.
* ``request_push``, ``ready``, ``hreadyout`` and ``hresp`` took the reset pins' asynchronous
  assertion, so a fab reset just before an edge could move the request FIFO's pointer without
  writing its entry, and a core reset changed HREADYOUT between ``fab_clk`` edges.

The mend (commits 1afef77 and c031e0f):

* Each reset synchroniser has a catch flop that the pin clears and two plain stages, so every
  register behind it resets at a clock edge and a pulse of any length is seen. The GB channel
  gates alone keep an asynchronous clear (three stages, opening with the strip), because they
  reset nothing and the core reset clears the tiles and the GB behind them before either uses
  what it sampled.
* The fab side requests and the core side answers. Each holds every level of its line until the
  other side has answered it. A core reset forces the core side to answer and raises a lost line
  into ``fab_clk`` that stays high until the core side has seen the request for three cycles; the
  fab side raises and holds its request while it sees lost.
* The first version of the handshake (1afef77) had no lost line and still hung at a core clock
  slower than ``fab_clk``: the fab side saw the core reset end before the core side did, lowered
  its request after about 12 ns, and the core side stayed lost. The array bench's new runs found
  it at 200/500 MHz, and c031e0f added the line.

Array bench runs added (designs/pe_array.json), each trial aligning ``fab_clk`` to a set phase of
``core_clk``, then reading ID until OKAY against the bound of 40 ``fab_clk`` and 30 ``core_clk``
cycles after the later release:

=============  ==================================================================  ======
run            sweep                                                               trials
=============  ==================================================================  ======
reset_repeat   core reset of 5.5 cycles, then of 1 cycle, over the first one's     32
               handshake, at 850/500, 200/500 and 200/50 MHz
reset_order    fab then core reset (1 or 3.5 cycles), and core then fab reset,     76
               0 to 20 ns and more, three ratios
reset_edges    either pin falling within a ``fab_clk`` cycle, during posted        20
               writes or a pending read; AHB-Lite outputs must change only at
               ``fab_clk`` rises
=============  ==================================================================  ======

Results in the simulator:

======================  ===================================  =====================  ==============
RTL                     reset_repeat                         reset_order            reset_edges
======================  ===================================  =====================  ==============
6172a77 (before)        5 of 18 hang at 850/500              deadlock at 9.65 ns,   10 of 10 core
                                                             850/500                trials fail
1afef77 (first mend)    fails at 200/500                     fails at 200/500       fails at
                                                                                    200/500
c031e0f                 pass, worst 47 fab cycles            pass, worst 55         pass, worst 52
c031e0f, +density=4     pass (128 trials), worst 51          pass (304), worst 57   --
======================  ===================================  =====================  ==============

The sign-off command's bench may not look inside the design, so ``make bench-probes`` runs
reset_edges with probes on ``request_push`` and the FIFO's ``do_push`` as well. It passes on
c031e0f and fails on 6172a77: "request_push moved 0.167 ns after a fab_clk rise" in 3 of 6
fab-pin trials at 850/500 MHz. The four-state reset run passes with resets of 4 and 10 cycles of
the slower clock and fails with 2.

Two expectations of the existing bench changed with the edge-timed resets, and say so in their
comments: a read whose data phase ends at the first ``fab_clk`` edge after ``core_rst_n`` falls
is answered OKAY with its data, and a write whose data phase is open when ``fab_rst_n`` falls may
be executed, once.

Routed results
--------------

``pe_inject`` reserved one of four queue entries per routed result at issue, so at most four
routed results were in the FU's pipeline: routed ALU, MAC8 and MACBF streams left at cycles
0 1 2 3 7 8 9 and 0 1 2 3 14 15 16. A queue deep enough to reserve at issue (about 14 entries
for BF16) does not fit the tile's area goal. Instead a routed result at W that finds its entry
occupied holds the FU and the issue stage for that cycle (commit d794762). The tile bench's
``routed_rate`` run measures the three streams at 0 to 6 (it failed before with the figures
above) and adds 42 rounds on a held lane and an exactly filled queue. Synthesis: 65,208 to
65,011 cells, 9,651.6 to 9,630.3 um2. The tile's mutants (100% and 95.0%) and coverage (99.17%
lines, 99.34% branches) were run with the bench at that commit.

Layout
------

Both levels were built again from synthesis. What the checks found, in order, and the change
each led to (commit fa21ea7):

========================================================  =========================================
finding                                                   change
========================================================  =========================================
tile clock pins 35.0 / 33.4 ps apart at SS / FF at the     chains picked again; every later build of
top, with the old chain table                             the tile moved the top's tree, and they
                                                          were picked again each time (five rounds)
flat hold at ``gb_in_credit`` -21.5 ps at FF: strip        two HB4xp67 after each gate's synchroniser
gate flops launch against a reference about 100 ps
later in flat timing than in the top's own
flat hold across a tile edge 2.4 ps at FF                  top hold margin 15 to 25 ps: 34.0 ps
flat setup -4.9 ps at SS in row-3 tiles, on the tile's     ``make flat-vt-keep`` at 10 and 20 ps
worst own path (+10.4 ps)                                 (-4.0, then -1.3 ps); swap margin 10 to
                                                          15 ps: tile +16.6, flat +11.1 ps
========================================================  =========================================

The first whole run of the top on fa21ea7 then failed two checks, which commit 2e84d9f mended
without moving the tree: ``electrical`` (45 pins of one routed scan_en branch at 0.390 ns of slew
against 0.316 ns; both modes hold scan_en by case analysis, so neither the flow's timer nor its
repair saw it, and the ECO stage now reads and repairs it with the case analysis lifted), and
``crossings`` (the copy of the lost line's synchroniser clears the FIFO pointer synchronisers and
goes under ``gated_by``).

Sign-off
--------

Whole runs on the final layouts (tile of fa21ea7, top of 2e84d9f), in the build folder of this
work, each recorded in ``runs/signoff.csv``::

   signoff run signoff/pe_tile.toml -j 4 --record     SIGNOFF PASS pe_tile: 27 passed (1,556 s)
   signoff run signoff/pe_array.toml -j 10 --record   SIGNOFF PASS pe_array: 29 passed

=========================================  ===========================  ===========================
figure                                     pe_tile                      pe_array
=========================================  ===========================  ===========================
setup slack SS / TT / FF                   +21.5 / +173.8 / +252.3 ps   +155.9 / +253.7 / +311.4 ps
hold slack SS / TT / FF                    +26.7 / +17.0 / +9.0 ps      +45.7 / +29.5 / +19.1 ps
clock skew (clock_skew_ns)                 59.5 ps                      68.9 ps
power, workload at TT                      14.72 mW                     177.80 mW
IR drop                                    0.49%                        0.59%
die area (goal)                            18,991.0 um2 (19,220)        343,012 um2 (347,000)
mutants, all / control                     100% / 95.0%                 96.7% / 90.0%
coverage, lines / branches                 99.17% / 99.34%              98.36% / 97.35%
DRC windows in the run, judged markers     40 of 196, 0                 697 of 3,481, 0
=========================================  ===========================  ===========================

``make equiv-routed-pe_tile`` and ``make equiv-pe_array`` gave EQUIVALENT on both routed
netlists. The top's mutant survivors are 12 and 90 of the default draw, as in release 1.0; the
bench now catches 91.

Figures of the final layouts, from the flow reports and ``make own-checks`` (every own check
passes):

===========================================  ======================  ======================
figure                                       layouts of fd6a0a4      layouts of fa21ea7
===========================================  ======================  ======================
tile setup SS / hold FF (flow, extracted)    +10.2 / +9.1 ps         +16.6 / +9.0 ps
tile register spread SS / FF (flow)          38.6 / 38.4 ps          48.3 / 59.0 ps
tile hold cells (make tile-hold-cells)       1,791                   2,342
top setup SS / hold FF (flow)                --                      +124.4 / +18.8 ps
tile clock pins at the top (own check)       12.1 / 7.7 ps           10.1 / 10.1 ps
flat setup SS; hold FF inside / across       +10.2; +9.3 / +16.4     +11.1; +9.0 / +33.0
own drop check at activity 0.2, tile         0.73% VDD, 1.06% VSS    0.71% VDD, 0.98% VSS
SLVT, tile / top                             3.59% / 1.83%           7.77% / 3.07%
neighbour input offset SS / FF               +19.9 / +9.2 ps         +36.4 / +10.0 ps
===========================================  ======================  ======================

The tile's register spread and hold cells went back up with the new netlist: the clock-tree
steps of ``runs/pe_tile_clock_01.rst`` ran unchanged, moved 40 gates up the tree (19 before) and
padded 338 leaves (262), and the latest leaves are now the branches behind engine 0's FU gates,
about 35 ps after the mean at FF. They were not worked on again here, and both stay open.
