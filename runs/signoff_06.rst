Sign-off runs on the layouts of commit fd6a0a4
==============================================

The layouts of the work toward release 1.1 (commit fd6a0a4, built with 6 threads in one build
folder) were judged by the sign-off command in the runs below, each in a folder of its own, on a
machine shared with the other runs of this record (load 8 to 14 on 15 cores). These are not the
release's runs: no ``make signoff`` on a clean checkout and no ``signoff run --release`` were made
on these layouts. A clean clone of fd6a0a4 built the same tile DEF byte for byte with 4 threads,
and ``make ci`` passed on it with an empty home folder in 1,242 s.

Tile: one whole run
-------------------

``signoff run signoff/pe_tile.toml -j 4 --record`` (41 minutes), which wrote the tile's figures
to ``runs/signoff.csv``::

   SIGNOFF PASS pe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: bench_macs_per_cycle=4 bench_cycles=1729 synth_cells=65208 die_area_um2=19028 core_area_um2=18731
            cell_area_um2=11417 wire_length_um=5.1164e+05 power_mw=14.717 period_ns=1.1765 setup_slack_ns=0.020766
            hold_slack_ns=0.009105

==========================================  ===================  ===================
figure                                      release 1.0          fd6a0a4
==========================================  ===================  ===================
setup slack at SS / TT / FF                 +32.8 / +172.2 /     +20.8 / +204.5 /
                                            +245.9 ps            +267.9 ps
hold slack at SS / TT / FF                  +22.2 / -- /         +27.8 / +17.5 /
                                            +9.25 ps             +9.1 ps
register clock skew (clock_skew_ns)         68.6 ps              39.4 ps
clock latency at SS                         310.6 ps             292.0 ps
clock slew at the register pins, TT         --                   31.6 ps
workload power at TT                        15.43 mW             14.717 mW
  internal / switching / leakage            9.665 / 5.639 /      9.158 / 5.508 /
                                            0.123 mW             0.051 mW
static IR drop, workload                    0.52%                0.49%
cell area                                   11,509.6 um2         11,417.1 um2
wire length                                 491,023 um           511,636 um
DRC, default windows                        40 of 196, 0 judged  40 of 196, 0 judged
==========================================  ===================  ===================

The mutants check drew its default set and caught it (survivor 102 in control logic, argued in
``runs/mutants_01.rst``); the RTL and the bench are those of release 1.0 and commit 6a9688b.

Top: runs of some checks
------------------------

The top's checks but DRC, in two runs. The first left out ``lock, design, bench, coverage,
mutants, drc, rebuilt, levels, faults, record``; its ``power`` and ``ir`` stopped because the
tile's sign-off report was not yet where the top's configuration looks for it
(``build/signoff/pe_tile/report.json``), and its ``goals`` because the bench, which gives the MAC
rate, was not run::

   signoff run signoff/pe_array.toml --only gatesim,size,equiv,rtl,structure,crossings,frozen,placement,
     macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,
     exceptions,goals -j 6
   SIGNOFF FAIL pe_array (not signed off): 19 passed; failed: power, ir, goals; not applicable: frozen, antenna

With ``build/signoff/pe_tile`` pointing at the tile's whole run above::

   signoff run signoff/pe_array.toml --only bench,power,ir,goals,levels -j 4
   SIGNOFF FAIL pe_array (not signed off): 4 passed; failed: goals

Its ``goals`` failed only because this run measured no die area, which comes from the placement
check. A third run judged both goals together::

   signoff run signoff/pe_array.toml --only placement,bench,goals -j 6
   PASS  goals        2 of 2 items passed
   figures: bench_macs_per_cycle=48 ... die_area_um2=3.4352e+05
   SIGNOFF PARTIAL pe_array (not signed off): 3 passed

==========================================  ===================  ===================
figure                                      release 1.0          fd6a0a4
==========================================  ===================  ===================
setup slack at SS / TT / FF                 +88.2 / +195.1 /     +120.8 / +230.9 /
                                            +255.9 ps            +297.3 ps
hold slack at SS / TT / FF                  +32.8 / +21.7 /      +31.2 / +22.8 /
                                            +13.5 ps             +13.9 ps
array workload power at TT                  186.3 mW             177.8 mW
static IR drop at the bumps, workload       0.61%                0.58%
MAC a cycle                                 48.00                48.00
placed cells                                7,527                7,440
RTL simulation time of the bench            44.2 s               26.7 s
==========================================  ===================  ===================

The top's DRC draws are in ``runs/drc_windows_02.rst``.

Own checks and proofs
---------------------

``make own-checks`` on these layouts: every check passes but ``own_ir_pe_tile`` (VDD 0.73%, VSS
1.06% at activity 0.2, against 1.0%; ``runs/pe_tile_clock_01.rst``). The first run of the flat
timing check found -0.9 ps of setup inside two tiles, on the layout before fd6a0a4, and the swap
now keeps two cells for it (commit fd6a0a4); run again, it passes::

   PASS  own_flat_func_SS  setup WNS 10.2 ps TNS 0.0 ps, across tiles 123.4 ps; hold WNS 28.3 ps, across tiles 63.0 ps
   PASS  own_flat_func_FF  hold WNS 9.3 ps TNS 0.0 ps, across tiles 16.4 ps
   PASS  own_clock_spread_pe_array  tile clock pins 419.7 to 431.8 ps, spread 12.1 ps, target 20 ps, at SS
   PASS  own_clock_spread_pe_array_FF  tile clock pins 256.5 to 264.1 ps, spread 7.7 ps, target 20 ps, at FF
   FAIL  own_ir_pe_tile  VDD 0.73% (5.1 mV), VSS 1.06% (7.4 mV) of 0.70 V, limit 1.0%; 44.2 mW at TT, activity 0.2

``make equiv-routed-pe_tile`` and ``make equiv-pe_array``: EQUIVALENT, both. ``make views`` and
``make views-check``: every part passes.
