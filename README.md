# Pienza-PE

Pienza-PE is one dataflow array of a reconfigurable CNN and vision accelerator, hardened on
ASAP7 at 850 MHz (SS, 0.63 V, 100 C). Twelve copies of a four-engine processing-element
tile (`pe_tile`) sit on an L-shaped grid around the chip's global buffer (GB), under a
control top (`pe_array`) with an AHB-Lite configuration port and eight GB channels. Each
engine has a function unit (INT8 and BF16 multiply-accumulate, ALU), an operand store, an
instruction store and a micro-router, and a mode engine gangs the engines of a tile into
clusters of one, two or four.

![pe_array floorplan](doc/images/pe_array_floorplan.png)

The top's floorplan, drawn from its GDS on main (layout of commit 74f0383): the L (581.96 x 589.41 um), the twelve tiles with
6 um channels between them, the top's own cells (orange) in the strip along the south edge, the
ring and the channel rows, and the notch left to the GB in the north-east.

**Release 1.0 is commit 0b85ce2** (`doc/release_1.0.rst`). One `make signoff` on a clean
checkout of it, with an empty build folder, gave SIGNOFF PASS at both levels, and every own check
and both equivalence proofs passed (`runs/signoff_05.rst`). `make release` on the same layouts,
`signoff run --release` at both levels, gave SIGNOFF PASS at both (`runs/release_01.rst`). Its
layouts are those of the earlier sign-off of record on commit c04f721 (`runs/signoff_04.rst`),
byte for byte apart from the GDS time stamps. Later commits change benches, checks and documents.

**Main after release 1.0 is not released.** It holds the work toward release 1.1 (the tile's
clock skew, hold cells and power) and the repairs that came after it: resets that reach the
logic only at clock edges, a reset handshake across the host crossing that completes for any
sequence of resets at any clock ratio, routed results at one a cycle, a hold floor across the
tile edges that flat timing now judges, a two-cycle ERROR for the first transfer after a short
fab reset, and registers that read 0 after a short core reset. Both levels were laid out again
on the repaired RTL: the tile's layout is that of commit fa21ea7 and the top's that of commit
74f0383 (later commits change documents, run records and the list of open items only). Its
figures are in "Main after release 1.0" below, from a whole sign-off run of each level on these
layouts (`runs/repairs_03.rst`).
No release was made from main: release 1.1 was deferred for the repairs.

## Targets and results of release 1.0

Every figure comes from release 1.0: the sign-off of record on a clean checkout of commit
0b85ce2 (the whole runs of both levels, `make own-checks` and the equivalence proofs) and the
release runs on the same layouts. Its layout figures equal those of the earlier record on
c04f721. Mutant draws other than the default one, later benches and the further DRC windows are
`--only` or CI runs named in the row.

| target | specification | measured | from |
|---|---|---|---|
| array throughput | 48 MAC a cycle | 48.00 | top bench, `+test=workload` |
| tile throughput | 4 MAC a cycle | 4.00 | tile bench, `+test=workload` |
| tile crossing without contention | at most 5 cycles | 3 straight, 4 turning | `pe_tile_tb +test=mesh` |
| tile setup at SS, 5% OCV, extracted | no negative slack | +32.8 ps (TT +172.2, FF +245.9) | tile run |
| tile hold at SS and FF | no negative slack | +22.2 ps SS, +9.25 ps FF | tile run |
| top setup and hold | no negative slack | setup +88.2 ps SS, +195.1 TT, +255.9 FF; hold +32.8 ps SS, +21.7 TT, +13.5 FF | top run |
| flat timing across the hierarchy | no negative slack | setup +30.4 ps SS; hold +21.7 ps SS and +9.9 ps FF inside a tile, +29.8 ps FF across tile edges | `own_flat_*` |
| tile static IR drop | at most 1.0% | 0.52% (workload power, fed at the M6 pins); own check at activity 0.2: 0.60% VDD, 0.95% VSS | tile run, `own_ir_pe_tile` |
| top static IR drop, fed at the bumps | at most 2.0% | 0.61% (workload power); own check at activity 0.2: 1.14% VDD, 1.59% VSS | top run, `own_ir_pe_array` |
| tile clock pins at the top | within 20 ps | 19.7 ps SS, 15.1 ps FF | `own_clock_spread_*` |
| clock slew at the tile clock pins | at most 60 ps | 25.4 to 47.9 ps SS, 13.3 to 24.2 ps FF | `own_clock_slew_*` |
| clock insertion | reported | tile 310.6 ps at SS (sign-off), 335.0 ps mean (own); top registers 694.2 ps SS, 535.2 TT, 443.6 FF | runs, `own_clock_insertion_*` |
| tile size | 65,000 cells planned (first estimate 30,000), 90,000 at most | 65,208 (synthesis), 73,458 placed standard cells | tile run |
| top's own size | 12,000 cells planned | 3,816 (synthesis), 7,527 placed | top run |
| die area goals | tile at most 19,220 um2, top at most 347,000 um2 | 19,028.2 and 343,521 um2 | `goals` of both runs |
| tile utilization | 58% at the floorplan | 57.99%; 61.80% routed, without fill | `own_utilization_*` |
| slice registers within 2 um of their sites | through routing | 3,072 registers, 0.000 um | `own_slices_pe_tile` |
| SLVT share | at most 28% of cells | tile 3.58%, top 0.70%, array 3.55% | `own_slvt_*` |
| channels between tiles | at most 10 um | 6.006 to 6.012 um | `own_channels_pe_array` |
| scan shift through every chain | all chains | 4 tile chains and 18 array chains of the routed netlists; tile chains in the tree's leaf order | `own_scan_*` |
| control outputs after reset, four states | none unknown | none unknown at either level | `own_reset_x` |
| routed netlists against the RTL | equivalent | tile and top (tiles as boxes) equivalent | `make equiv-routed-pe_tile`, `make equiv-pe_array` |
| mutants caught, tile | 85% and 70% | 100% and 95.0% (default draw); seed 17: 96.7% and 100%; seed 29: 100% and 100% | tile run; `runs/mutants_02.rst`, `runs/mutants_04.rst` |
| mutants caught, array | 85% and 70% | 96.7% and 90.0% (default draw, release 1.0; survivors 12, 90 and 91); 96.7% and 95.0% with the bench of commit 6a9688b, which tests 91; seed 29: 93.3% and 90.0% with that bench, survivors argued; seed 17: eight of its survivors fail a run and six are argued (the draw was not run again) | top run; `runs/mutants_03.rst` |
| coverage of lines and branches | 90% | tile 99.18% and 99.33%; array 97.21% and 96.96% (98.19% and 97.32% with the bench of 6a9688b, CI run) | both runs |
| DRC | no judged marker | 0 on every window drawn: tile 186 of 196, top 697 of 3,481 | both runs, `runs/drc_windows_01.rst` |
| hold cells in the tile | fewer than 2,000 (aim) | 3,102 | `runs/pe_tile_hold_01.rst` |
| power, workload at TT | reported | tile 15.43 mW; array 186.3 mW | both runs |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels, from one `make signoff` on 0b85ce2, and `signoff run --release` SIGNOFF PASS at both | `runs/signoff_05.rst`, `runs/release_01.rst` |

## Main after release 1.0

Figures of main's layouts (tile of commit fa21ea7, top of commit 74f0383), built on one machine
with 8 threads for the top; the tile's layout was built from an empty folder in an earlier run and
its synthesis again here, with the same netlist. The sign-off figures are from one whole run of
each level on these layouts, `signoff run signoff/pe_tile.toml -j 6 --record` and `signoff run
signoff/pe_array.toml -j 8 --record`, both SIGNOFF PASS; the rest from `make own-checks`, the
equivalence proofs and the flow's reports on the same layouts (`runs/repairs_03.rst`). These runs
were made in the build folder of the work, not by one `make signoff` on a clean checkout.

| target | specification | release 1.0 | main | from |
|---|---|---|---|---|
| array throughput | 48 MAC a cycle | 48.00 | 48.00; tile 4.00 | benches of both runs |
| tile setup at SS | no negative slack | +32.8 ps | +21.5 ps (TT +173.8, FF +252.3) | tile run |
| tile hold at SS and FF | no negative slack | +22.2 / +9.25 ps | +26.7 / +9.0 ps (TT +17.0) | tile run |
| top setup and hold | no negative slack | setup +88.2 ps SS; hold +32.8 SS, +13.5 FF | setup +116.0 ps SS, +235.6 TT, +302.2 FF; hold +51.1 SS, +32.7 TT, +22.1 FF | top run |
| flat timing | no negative slack; hold across tile edges at least +5 ps | setup +30.4 ps SS; hold +9.9 ps FF inside tiles, +29.8 ps FF across edges | setup +11.1 ps SS; hold +9.0 ps FF; across tile edges +76.4 ps SS, +34.5 ps FF | `own_flat_*` |
| tile clock pins at the top | within 20 ps | 19.7 / 15.1 ps | 11.7 / 6.9 ps | `own_clock_spread_*` |
| clock slew at the tile clock pins | at most 60 ps | 25.4 to 47.9 ps SS | 38.8 to 44.4 ps SS, 19.5 to 23.7 ps FF | `own_clock_slew_*` |
| tile register clock skew | reported (aim 40 ps, not met) | 68.6 ps | 59.5 ps (sign-off); 48.3 / 59.0 ps SS / FF in the flow | tile run, flow report |
| hold cells in the tile | aim fewer than 2,000 (not met) | 3,102 | 2,342 (919 port budget, 530 scan links, 21 latches and outputs, 872 other) | `make tile-hold-cells` |
| tile input hold budget | from measured figures | -60 ps | -15 ps; neighbour links +40.9 ps SS, +10.8 ps FF | `make tile-input-budget`, `doc/spec.rst` |
| tile static IR drop | at most 1.0% | 0.52%; own check at 0.2: 0.60% VDD, 0.95% VSS | 0.49%; own check at 0.2: 0.71% VDD, 0.98% VSS | tile run, `own_ir_pe_tile` |
| top static IR drop, at the bumps | at most 2.0% | 0.61%; own check 1.14% VDD, 1.59% VSS | 0.59%; own check 0.77% VDD, 1.67% VSS | top run, `own_ir_pe_array` |
| power, workload at TT | reported; tile aim 14.66 mW | tile 15.43 mW; array 186.3 mW | tile 14.72 mW; array 178.1 mW | both runs |
| die area goals | tile at most 19,220 um2, top at most 347,000 um2 | 19,028.2 and 343,521 um2 | 18,991.0 and 343,012 um2 | `goals` of both runs |
| tile utilization | 58% at the floorplan | 57.99% | 57.99%; 61.43% routed, without fill | `own_utilization_*` |
| tile size | 65,000 cells planned, 90,000 at most | 65,208 (synthesis), 73,458 placed | 65,011 (synthesis), 72,663 placed | tile run |
| top's own size | 12,000 cells planned | 3,816 (synthesis), 7,527 placed | 3,805 (synthesis), 7,859 placed | top run |
| slice registers within 2 um | through routing | 0.000 um | 0.000 um | `own_slices_pe_tile` |
| SLVT share | at most 28% of cells | tile 3.58%, top 0.70%, array 3.55% | tile 7.77%, top 1.34%, array 7.71% | `own_slvt_*` |
| channels between tiles | at most 10 um | 6.006 to 6.012 um | 6.012 to 6.084 um | `own_channels_pe_array` |
| scan shift through every chain | all chains | pass | pass (4 tile chains, 18 array chains) | `own_scan_*` |
| control outputs after reset, four states | none unknown | none unknown | none unknown | `own_reset_x` |
| routed netlists against the RTL | equivalent | both | both EQUIVALENT | `make equiv-routed-pe_tile`, `make equiv-pe_array` |
| mutants caught | 85% and 70% | tile 100% and 95.0%; array 96.7% and 90.0% | tile 100% and 95.0%; array 96.7% and 90.0% (survivors 12 and 90, argued in `runs/mutants_01.rst`, and 109, untested, `runs/repairs_02.rst`) | both runs |
| coverage of lines and branches | 90% | tile 99.18% and 99.33%; array 97.21% and 96.96% | tile 99.17% and 99.34%; array 98.36% and 97.36% | both runs |
| DRC | no judged marker | tile 186 of 196, top 697 of 3,481 windows | 0 on every window drawn: tile 174 of 196 in eleven draws, top two draws of 697 (at least 944 distinct) | both runs and further draws, `runs/drc_windows_03.rst`, `runs/repairs_03.rst` |
| reset sequences | handshake completes, OKAY within 40 `fab_clk` and 30 `core_clk` cycles | not tested | 152 trials at 850/500, 200/500 and 200/50 MHz pass, 24 of them fab resets of 1 to 2 cycles during a read with every ERROR judged as the master sees it; worst 55 `fab_clk` cycles (57 at four times the density) | array bench `reset_*` runs |
| registers after a core reset | every register 0 (interface note, Registers) | not tested | 0 after 18 one-cycle core resets 8 to 25 cycles after a word left through a GB channel, and after resets of 1, 2 and 20 cycles | array bench `core_reset` |
| routed results | one a cycle | four per 7 or 14 cycles | one a cycle (ALU, MAC8, MACBF) | tile bench `routed_rate` |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels | both runs |

## Status

Closed on main after release 1.0:

- Registers after a short core reset: a one-cycle core reset no longer lets a status event that a
  tile sent before its own reset count after it (CHANNEL_WORDS read 1 after a word from one GB
  channel to another). The task tracker takes the columns' events from one edge after the rest of
  the strip leaves reset. The array bench's `core_reset` run adds 18 such resets 8 to 25 cycles
  after a channel word and reads every register; it fails on the RTL before the mend
  (`runs/repairs_03.rst`). The top was laid out again on this RTL with the strongest cells for
  its clock tree's root and inner levels, its tile clock chains picked again with chains of up
  to four cells, and signed off.
- First transfer after a short fab reset: a fab reset of one to two cycles during a read no
  longer gives the master's first transfer an ERROR without its first cycle. A transfer that the
  slave samples while its synchronised reset lasts takes the first error cycle ahead of the data
  phase that the reset abandoned. The array bench models the bus interconnect's data-phase select,
  reset with the master, and its `reset_edges` run adds 24 such resets at random phases; it
  fails on the RTL before the mend (`runs/repairs_02.rst`). The top was laid out again on this
  RTL, its tile clock chains picked again, and signed off.
- Reset handshake: a short core reset during the previous reset's handshake, and a core reset a
  few nanoseconds after a fab reset, no longer leave the port answering ERROR. The fab side
  requests, the core side answers, and a lost line from the core side keeps every level held until
  it is answered, at any clock ratio (`doc/spec.rst`, Resets of one domain). The array bench's
  `reset_repeat` and `reset_order` runs sweep both cases and their mirror over three clock phases
  and three ratios; they fail on the RTL before the mend (`runs/repairs_01.rst`).
- Reset assertion: every register behind a reset synchroniser resets at a clock edge, and no
  AHB-Lite output or fab_clk register sees a reset pin; the GB channel gates alone fall with the
  pin, which the specification argues safe. The `reset_edges` run checks that the AHB-Lite outputs
  change only at `fab_clk` edges, and `make bench-probes` (outside CI) checks the request FIFO's
  push too, which the sign-off bench may not watch.
- Routed results leave at one a cycle: the FU holds while a routed result finds its queue entry
  full, in place of reserving entries at issue (tile bench `routed_rate`).
- Flat timing judges hold across the tile edges against its 5 ps floor in func mode.
- The interface note, the specification and the integration notes state the rules that a reader
  had to guess (a wait of 2,900 `core_clk` cycles between done and the next START is derived by
  argument, not simulated).
- Both levels laid out again on this RTL and signed off, with the changes that flat timing and
  the top's checks asked for (`runs/repairs_01.rst`): delay cells after the GB channel gates, the
  top's hold margin at 25 ps, the tile's threshold swap keeping 15 ps, the tile clock chains
  picked again, and the top ECO repairing the scan enable's slew.
- Earlier on main: the tile's power by group and a threshold swap after routing
  (`runs/pe_tile_power_01.rst`), the tile's clock tree balanced at its causes and the tile input
  budget derived again (`runs/pe_tile_clock_01.rst`, `runs/pe_array_clock_03.rst`).

Closed in release 1.0 (commit 0b85ce2, `doc/release_1.0.rst`): one `make signoff` on a clean
checkout gave SIGNOFF PASS at both levels with every own check and both equivalence proofs
(`runs/signoff_05.rst`), `make release` gave SIGNOFF PASS at both levels (`runs/release_01.rst`),
and CI passed on a clean clone.

Open (those marked * stand in `tb/pending` with their figures; no check of the sign-off command fails):

- No release was made from main; release 1.1 (one `make signoff` on a clean checkout of one
  commit, `make release`, CI on that commit and its release note) was deferred for the repairs.
- \* The tile's workload power is 14.72 mW against the aim of 14.66 mW.
- \* DRC on main's layouts covers only the windows drawn: at the tile of fa21ea7 174 of 196 in
  eleven draws (`runs/drc_windows_03.rst`), at the top of 74f0383 two draws of 697 windows (at
  least 944 distinct of 3,481, `runs/repairs_03.rst`), all without a judged marker. The rest of each die is
  unchecked. The row in `tb/pending` still names the top of 8846019, whose two draws covered at
  least 952 windows; that top is no longer main's.
- The tile's register clock skew went back up from 39.4 ps (layouts of fd6a0a4) to 59.5 ps, and
  its hold cells from 1,791 to 2,342, with the FU's new hold enables; the clock-tree steps ran
  unchanged and were not worked on again. Both were aims of release 1.1's work, not targets of
  release 1.0, which had 68.6 ps and 3,102.
- The integration notes' outline and pin figures are release 1.0's; main's tile is 0.27 um
  narrower, so main's views would need those figures again before a hand-off.
- The array bench's twelve runs took 95 s in the top's run (Verilator wall time, summed), over
  the plan's 40 s, on a machine shared with a DRC draw and a CI run (75 s in a bench-only run
  beside layout runs); the run before took 53 s under load, and release 1.0's 44.2 s. The
  `core_reset` run now holds 18 more resets.
- Mutant 109 of the array's default draw (control) survives and has no test. It sends a partial
  channel-word chunk after 7 quiet cycles in place of the interface note's 15; totals and
  completion are unchanged, and at the top only CHANNEL_WORDS rising some core cycles early shows
  it (`runs/repairs_02.rst`). The run of `runs/repairs_01.rst` had the same control figure, 90.0%,
  and named only 12 and 90.
- The array's seed-17 draw was not run again after its tests; surviving mutants argued rather
  than tested: array 12 and 90 of the default draw (`runs/mutants_01.rst`), six of the array's
  seed-17 draw and 6, 23, 92 and 108 of its seed-29 draw (`runs/mutants_03.rst`), tile 102
  (`runs/mutants_01.rst`) and tile 7 of seed 17 (`runs/mutants_02.rst`).
- The plan's clock trunk to the inner corner of the L is not built; with the clock port on the
  west edge it would lengthen every branch of the tree.

## Building

| command | what it does |
|---|---|
| `make ci` | the test command: the checks that run on every landing |
| `make signoff` | both levels from the sources to GDS with their ECO stages, a recorded whole sign-off run of each, the own checks and the equivalence proofs |
| `make release` | after `make signoff`: `signoff run --release` of both levels side by side, each in its own folder under `build/release` |
| `make views` | hand-off views of both levels in `build/views` (GDS, LEF, Liberty by corner, netlists, SPEF by corner, constraints by mode) |
| `make views-check`, `make views-timing` | the views read back: LEF pins against GDS, routed netlists against the RTL, SPEF annotation; the tile's Liberty against flat timing |
| `make gds-pe_tile`, `make gds-pe_array` | one level through clock tree, routing, ECO, fill and GDS |
| `make own-checks` | scan shift, four-state reset, utilization, slices, SLVT, channels, clock, IR drop, flat timing |
| `make tile-clock-chains` | picks the delay chains ahead of the tile clock leaves on the routed top (needs NumPy) |
| `make power-table POWER_RUN=<folder>` | the tile's workload power at TT by group, from a sign-off run of the tile |
| `make tile-hold-cells`, `make tile-input-budget` | the routed tile's hold cells by cause; the tile inputs' hold offsets on the routed top |
| `make flat-vt-keep` | adds to `flow/pe_tile/vt_keep.txt` the cells that the tile's threshold swap keeps for flat timing |
| `make seeded-faults` | the review cases' seeded faults, each caught by its bench run |
| `make bench-probes` | the array bench's `reset_edges` run with probes on the request FIFO's push (outside CI) |
| `make model`, `make model-check` | the link-protocol models (needs `rumur`); the reference model's arithmetic |

The test command is `make ci`, which `.ci/run` calls. On a clean clone of commit 74f0383, with an
empty home folder and 4 threads, it passed in 2,998 s, sharing the machine with a whole sign-off
run of the top and a DRC draw. It runs `signoff lock`, the
model's self-check, the sign-off command's `lock`, `design`, `bench`, `mutants` and `coverage`
checks on both levels, and the flow of both levels through global placement with the floorplan
and scan checks (the tile through routing, its threshold swap and its views first, since the top is placed against the tile's
routed views), the placed tile's equivalence proof and early sign-off of both levels.

Tools needed: the sign-off command `signoff`, which is the project's sign-off (only SIGNOFF
PASS is signed off); synthesis, layout, simulation and equivalence tools, whose names,
versions and steps are in `tools/README.rst`; OpenROAD and KLayout (with its Python module)
for the GDS merge and pictures; Verilator; Python 3, with NumPy for `make tile-clock-chains`.

## Documents

- `doc/spec.rst`: the specification (structure, sizes by unit, clocking, resets, floorplan, power, margins)
- `doc/interface.rst`: ports, registers, tags, links, instruction set, chain and status formats
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: the review's findings and the run or test that covers each
- `doc/link_model.rst`: the link-protocol models
- `runs/runs.rst`: the run table, and the records of the runs that decided something
