Repair: the first transfer after a short fab reset during a read
=================================================================

One fault in the AHB-Lite slave was mended on main after the layouts of ``runs/repairs_01.rst``
(tile of commit fa21ea7, top of commit 2e84d9f), and the top was laid out again on the mended
RTL. This record gives the fault's cause, the mend, the test that shows it, and the runs that
followed. All runs were made on one machine with an empty build folder at the start.

Fault
-----

After a fab reset of one to two ``fab_clk`` cycles during a read, the master's first transfer
got an ERROR without its first cycle: HREADYOUT 1 and HRESP 1 in the one cycle of its data
phase, where AHB-Lite gives an ERROR two cycles, the first with HREADY low.

The synchronised fab reset takes effect two or three edges after the pin falls and is released
three edges after it rises. The master and the bus interconnect are reset by the pin itself,
so when the pin is high again at the second edge after its fall, the master leaves reset at
that edge and its first address phase is sampled at the next one, while the slave's reset
lasts. HREADY then comes from the interconnect's default, high, and not from this slave. The
reset branch of the slave's state register sent a state with an open data phase (a read
waiting for its data, a write held by a full request FIFO) or its first error cycle to
ERROR_SECOND before it looked at a transfer sampled at the same edge, so the new transfer met
the second error cycle at once. It had no effect, and no data were lost.

Mend (commit 9b3fe9b): in the reset branch a sampled transfer goes to ERROR_FIRST ahead of the
rest. While the bus still follows this slave, HREADY is low in an open data phase or a first
error cycle, because ``link_up`` falls with the synchronised reset, so a transfer sampled there
means that the bus was reset and the phase abandoned. Outside the reset branch no transfer can
be sampled in those states: the master is in reset while the pin is low, and the slave's
reset branch covers every edge from the second after the fall to the second after the rise.
The specification (Resets of one domain) and the integration notes (AHB-Lite port) say what
the slave does with an abandoned phase.

Test
----

The array bench drove HREADY from HREADYOUT at all times, so after a fab reset it held the
master's first transfer back while the slave still showed the abandoned phase, and the fault
could not show. The bench now models the interconnect's data-phase select: it is reset with
the master at each edge with the pin low, and while it does not select this slave HREADY is
high and HRESP low. The protocol monitor judges ERROR responses as the master sees them,
through that select, and an edge with the pin low ends any ERROR in flight.

``reset_edges`` gains ``short_reset_sweep``: 16 trials at 850/500 MHz and 8 at 200/500 MHz,
each a fab reset of 1 to 2 ``fab_clk`` cycles falling at a random point of a cycle while a read
of ID waits for its data, the master's first read of ID sampled at the edge after the first
edge with the pin high, which must be answered ERROR, and the port's first OKAY within the
bound of 40 ``fab_clk`` and 30 ``core_clk`` cycles. Results in the simulator, bench of commit
9b3fe9b:

=====================  ====================================================  ======================
RTL                    ``reset_edges``                                       other eleven runs
=====================  ====================================================  ======================
f6fd71f (before)       fails: 8 of 16 trials at 850/500 and 2 of 8 at        pass
                       200/500, exactly those with the pin high at the
                       second edge after the fall ("ERROR response
                       without its first cycle")
9b3fe9b                pass (44 trials, worst OKAY 52 ``fab_clk`` cycles)    pass
9b3fe9b, +density=4    pass (176 trials, 96 of them short resets)            --
=====================  ====================================================  ======================

The first version of the monitor change kept its first-cycle flag across an edge with the pin
low and failed ``reset_order`` on the mended RTL three times ("ERROR response lasted one
cycle"): a one-cycle fab reset during a core-reset ERROR reset the master and the select, so
the master never saw the second cycle. The flag is now cleared at such an edge. ``make
bench-probes`` passes with the new bench.

Layout
------

The tile's inputs did not change. It was built again on this machine (``make THREADS=6
gds-pe_tile abstract-pe_tile``) and its flow report gives the figures of fa21ea7's build: setup
SS +16.64 ps, hold FF +9.03 ps, register spread 48.3 / 59.0 ps, 72,663 cells.

The top was built from synthesis (3,811 cells, 3,806 before). With the old table of tile clock
chains, the tile clock pins were 36.2 ps (SS) and 27.1 ps (FF) apart, against the limit of 20
ps: the new netlist moved the top's tree. ``make tile-clock-chains`` on that layout (25 minutes
at 4 threads a corner) gave a new table, and the top built again with it (commit 8846019) has
the pins 13.3 ps and 13.2 ps apart in one round. Flow on extracted wires: setup SS +103.1 ps,
hold SS +48.2 ps, hold FF +24.1 ps, and no slew miss with the scan enables free.

Both levels were then built once more, with 4 threads, by a picture target run with ``make
-B``, which forces every prerequisite. The flow reports give the same figures to the hundredth
of a picosecond and the same cell counts as the builds with 6 threads, and every run below reads
that build. A whole sign-off run of the top that had started before it was stopped, and one
started after it met ``power`` and ``ir`` without the tile's sign-off report, which only the
tile's own whole run writes on a new machine; it was stopped too, and the runs below were made
in order.

Sign-off
--------

Whole runs, each recorded in ``runs/signoff.csv`` (the tile's figures are unchanged there)::

   signoff run signoff/pe_tile.toml -j 4 --record     SIGNOFF PASS pe_tile: 27 passed (59 min)
   signoff run signoff/pe_array.toml -j 8 --record    SIGNOFF PASS pe_array: 29 passed (about 110 min,
                                                      shared with a DRC draw and a CI run)

=========================================  ===========================  ===========================
figure                                     pe_tile                      pe_array
=========================================  ===========================  ===========================
setup slack SS / TT / FF                   +21.5 / +173.8 / +252.3 ps   +123.8 / +237.3 / +298.3 ps
hold slack SS / TT / FF                    +26.7 / +17.0 / +9.0 ps      +48.1 / +34.6 / +22.5 ps
power, workload at TT                      14.72 mW                     177.7 mW
IR drop, VDD / VSS                         0.36% / 0.49%                0.59% / 0.58%
die area (goal)                            18,991 um2 (19,220)          343,012 um2 (347,000)
mutants, all / control                     100% / 95.0%                 96.7% / 90.0%
coverage, lines / branches                 99.17% / 99.34%              98.36% / 97.35%
DRC windows in the run, judged markers     40 of 196, 0                 697 of 3,481, 0
=========================================  ===========================  ===========================

The top's worst setup path is a scan link between tiles (``u_tile_x1_y2/scan_out[0]`` to
``u_tile_x1_y3/scan_in[0]``) and its worst hold path ``ahb_hwdata[13]`` into the request FIFO.
``make equiv-pe_array`` and ``make equiv-routed-pe_tile`` gave EQUIVALENT.

The top's mutant survivors are 12 and 90, argued in ``runs/mutants_01.rst``, and 109 (control):
bit 1 of the channel-word counter's quiet count in ``u_tile_x3_y1.u_chain_node`` forced to 1
whenever no word arrives, so the count steps 0, 3, 6, 7, 10, 11, 14, 15 and a partial chunk is
sent after 7 quiet cycles in place of the interface note's 15 (Status path). The totals, the
completion rule and ``irq`` are unchanged; at the top only CHANNEL_WORDS rising some core cycles
early shows it, within about one AHB-Lite read's latency of the correct time, and no run checks
that. No test was written for it here. The run of ``runs/repairs_01.rst`` had the same control
figure, 90.0%, and named only 12 and 90; whether 109 was its second survivor is not known.

Own checks and further figures
------------------------------

``make own-checks`` (every own check passes), ``make tile-input-budget`` and the flow reports on
these layouts:

===========================================  ======================  ======================
figure                                       top of 2e84d9f          top of 8846019
===========================================  ======================  ======================
top setup SS / hold FF (flow, extracted)     +124.4 / +18.8 ps       +103.1 / +24.1 ps
tile clock pins at the top (own check)       10.1 / 10.1 ps          13.3 / 13.2 ps
tile clock pin slew SS                       42.4 to 45.2 ps         19.5 to 49.3 ps
flat setup SS; hold FF inside / across       +11.1; +9.0 / +33.0     +11.1; +9.0 / +13.4
flat hold SS across tile edges               +58.0                   +62.1
own drop check at activity 0.2, top          0.79% VDD, 1.54% VSS    0.94% VDD, 1.56% VSS
SLVT, top                                    3.07%                   0.55%
neighbour input offset SS / FF               +36.4 / +10.0 ps        +32.2 / +12.1 ps
chain-head input offset SS / FF              +6.0 / +1.4 ps          -41.3 / -38.1 ps
top cells: synthesis / placed                3,806 / 8,013           3,811 / 7,669
===========================================  ======================  ======================

Flat hold across the tile edges is now worst on a tile's output to ``gb_out_tag[9]``, at both
corners. The chain heads' inputs now come before the tile's budget of -15 ps, as the GB ports
did before; the top pads those paths in the strip, and flat hold inside and across the tiles
passes. The specification states these figures once (Tile ports and budgets).

DRC windows
-----------

The tile's layout is that of fa21ea7, whose windows ``runs/drc_windows_03.rst`` gives. At the
top, the whole run drew seed 0 and one further draw seed 1, in a folder of its own::

   signoff run signoff/pe_array.toml --only drc --seed 1 -j 7 --out <folder of its own>

=====  ===================================  ==========================
seed   result                               windows placed by the script
=====  ===================================  ==========================
0      PASS, 0 judged markers (whole run)   573
1      PASS, 0 judged markers, 92 min       555
=====  ===================================  ==========================

``scripts/drc_windows.py 59 59 581.958 589.410`` on both folders places 952 distinct windows
of 3,481, with the undercount that ``runs/drc_windows_03.rst`` describes; it prints the windows
never drawn, which are unchecked. Each draw's note counts 332,000 to 348,000 markers in the rules that
stock blocks break too, which the command does not judge.

CI
--

``.ci/run`` on a clean clone of commit 9ea84c1 with an empty home folder and 4 threads passed in
2,478 s, sharing the machine with the top's whole run and the DRC draw.
