# Pienza-PE

Pienza-PE is one dataflow array of a reconfigurable CNN and vision accelerator, hardened on
ASAP7 at 850 MHz (SS, 0.63 V, 100 C). Twelve copies of a four-engine processing-element
tile (`pe_tile`) sit on an L-shaped grid around the chip's global buffer (GB), under a
control top (`pe_array`) with an AHB-Lite configuration port and eight GB channels. Each
engine has a function unit (INT8 and BF16 multiply-accumulate, ALU), an operand store, an
instruction store and a micro-router, and a mode engine gangs the engines of a tile into
clusters of one, two or four.

![pe_array floorplan](doc/images/pe_array_floorplan.png)

The top's floorplan, drawn from its GDS: the L (582.82 x 589.41 um), the twelve tiles with
6 um channels between them, the top's own cells (orange) in the strip along the south edge, the
ring and the channel rows, and the notch left to the GB in the north-east.

**Release 1.0 is commit 0b85ce2** (`doc/release_1.0.rst`). One `make signoff` on a clean
checkout of it, with an empty build folder, gave SIGNOFF PASS at both levels, and every own check
and both equivalence proofs passed (`runs/signoff_05.rst`). `make release` on the same layouts,
`signoff run --release` at both levels, gave SIGNOFF PASS at both (`runs/release_01.rst`). Its
layouts are those of the earlier sign-off of record on commit c04f721 (`runs/signoff_04.rst`),
byte for byte apart from the GDS time stamps. Later commits change benches, checks and documents.

**Main after release 1.0 holds the work toward release 1.1, which is not released.** It brings
the tile's clock skew and hold cells down at their causes and recovers power by a threshold swap
after routing; its layouts are those of commit fd6a0a4 (later commits change documents and the
list of open items only), and its figures are in "Work toward release 1.1" below. Release 1.1 itself, one `make signoff` on a
clean checkout with `make release` and CI on that commit, is open.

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

## Work toward release 1.1

Figures of the layouts of commit fd6a0a4, built in one build folder with 6 threads (a clean clone
of the same commit built the same tile DEF byte for byte with 4). The tile's are from one whole
sign-off run of the tile, `signoff run signoff/pe_tile.toml -j 4 --record` (SIGNOFF PASS), the
top's from `--only` runs of the top that leave out DRC, each named, and from `make own-checks`.
No `make signoff` on a clean checkout and no release run were made on these layouts.

| target | specification | release 1.0 | main (fd6a0a4) | from |
|---|---|---|---|---|
| tile register clock skew | at most 40 ps at SS and FF | 68.6 ps | 39.4 ps (sign-off, worst corner); 38.6 ps SS, 38.4 ps FF on extracted wires | tile run; flow report; `runs/pe_tile_clock_01.rst` |
| hold cells in the tile | fewer than 2,000, aim 1,500 | 3,102 | 1,791 (488 port budget, 509 scan links, 38 latches and outputs, 756 other) | `make tile-hold-cells` |
| tile input hold budget | from measured figures | -60 ps | -15 ps; neighbour links +19.9 ps SS, +9.2 ps FF | `make tile-input-budget`, `doc/spec.rst` |
| tile clock pins at the top | within 20 ps at SS and FF | 19.7 / 15.1 ps | 12.1 / 7.7 ps | `own_clock_spread_*` |
| tile setup at SS | no negative slack | +32.8 ps | +20.8 ps (TT +204.5, FF +267.9); the swap spent 12.4 ps of the flow's +22.6 ps | tile run; `runs/pe_tile_power_01.rst` |
| tile hold at SS and FF | no negative slack | +22.2 / +9.25 ps | +27.8 / +9.1 ps (TT +17.5) | tile run |
| top setup and hold | no negative slack | setup +88.2 ps SS; hold +32.8 SS, +13.5 FF | setup +120.8 ps SS, +230.9 TT, +297.3 FF; hold +31.2 SS, +22.8 TT, +13.9 FF | top `--only` run (slack) |
| flat timing | no negative slack; hold across tile edges at least +5 ps | setup +30.4 ps SS; hold +9.9 ps FF inside tiles, +29.8 ps FF across edges | setup +10.2 ps SS; hold +9.3 ps FF inside tiles, +16.4 ps FF and +63.0 ps SS across edges | `own_flat_*` |
| tile power, workload at TT | aim at most 14.66 mW | 15.43 mW | 14.72 mW (-4.6%) | tile run; `runs/pe_tile_power_01.rst` |
| array power, workload at TT | reported | 186.3 mW | 177.8 mW (twelve tiles of 14.72 mW and the top) | top `--only` run (power) |
| tile static IR drop | at most 1.0% | 0.52%; own check at 0.2: 0.60% VDD, 0.95% VSS | 0.49%; own check at 0.2: 0.73% VDD, 1.06% VSS (fails) | tile run, `own_ir_pe_tile` |
| top static IR drop | at most 2.0% | 0.61%; own check 1.14% VDD, 1.59% VSS | 0.58%; own check 0.83% VDD, 1.48% VSS | top `--only` run (ir), `own_ir_pe_array` |
| SLVT share | at most 28% | tile 3.58%, top 0.70%, array 3.55% | tile 3.59%, top 1.83%, array 3.58% | `own_slvt_*` |
| die area goals | tile at most 19,220 um2, top at most 347,000 um2 | 19,028.2 and 343,521 um2 | the same | tile run; top `--only` run (placement, bench, goals) |
| tile utilization | 58% at the floorplan | 57.99% | 57.99%; 61.31% routed | `own_utilization_*` |
| slice registers within 2 um | through routing | 0.000 um | 0.000 um | `own_slices_pe_tile` |
| channels | at most 10 um | 6.006 to 6.012 um | the same | `own_channels_pe_array` |
| scan shift, four-state reset | every chain; none unknown | pass | pass (4 tile chains, 18 array chains) | `own_scan_*`, `own_reset_x` |
| routed netlists against the RTL | equivalent | both | both | `make equiv-routed-pe_tile`, `make equiv-pe_array` |
| throughput | 48 MAC a cycle | 48.00 | 48.00; tile 4.00 | benches of the runs |
| DRC on the new layouts | no judged marker, every window drawn | tile 186 of 196, top 697 of 3,481 (layout of c04f721) | 0 judged markers; tile 184 of 196 in sixteen draws, top two draws of 697 windows (at least 946 distinct) | `runs/drc_windows_02.rst` |
| placed standard cells | -- | tile 73,458, top 7,527 | tile 72,214, top 7,440 | own checks, top run |

## Status

Closed on main after release 1.0 (the layouts of fd6a0a4; not released):

- The bench of commit 6a9688b is locked for this work, and the open items moved from
  `signoff/pending` to `tb/pending` unchanged, beside it.
- Where the tile's power goes: a table by group on the layout of release 1.0 (15.428 mW, the
  sign-off figure; the clock network takes two thirds), and again on the new tile
  (`make power-table`, `runs/pe_tile_power_01.rst`).
- Tile clock skew from 68.6 to 39.4 ps (worst corner; 38.6 / 38.4 ps at SS / FF on extracted
  wires): gates at their registers' centroids and counted as leaves of the tree, late gates moved
  up a stage, early leaves padded, chains stitched latest leaf first (`runs/pe_tile_clock_01.rst`).
- Hold cells from 3,102 to 1,791, with the tile input hold budget derived again from the routed
  top (-15 ps; the arithmetic is in `doc/spec.rst`, Tile ports and budgets); flat hold across tile
  edges +63.0 ps at SS and +16.4 ps at FF.
- The top's tree is bounded to 100 um between cells and its tile clock chains, now of three
  threshold flavours, were picked again on the final tile: the tile clock pins lie within 12.1 ps
  at SS and 7.7 ps at FF (`runs/pe_array_clock_03.rst`).
- A threshold swap on the routed tile (59,470 cells to RVT) took the tile's workload power from
  15.43 to 14.72 mW and spent 12.4 ps of setup in the flow's timing (sign-off +20.8 ps); it keeps
  the clock cells, the scan links between tiles (DR-25) and two cells that flat timing lists.
- DRC on the new layouts: the tile in sixteen draws (184 of 196 windows; the 12 never drawn are
  listed) and the top in two draws of 697 windows, none with a judged marker
  (`runs/drc_windows_02.rst`).
- The review's rows DR-22 to DR-26 stand in `doc/design_review.rst`. No RTL changed.
- CI passed on clean clones of fd6a0a4 (1,242 s) and f8dcbfb (1,822 s) with an empty home folder.

Closed in release 1.0:

- Release 1.0 (commit 0b85ce2, `doc/release_1.0.rst`): one `make signoff` on a clean checkout
  built both levels to GDS with their ECO stages and gave SIGNOFF PASS at both levels, with every
  own check and both equivalence proofs passing (`runs/signoff_05.rst`); `make release` gave
  SIGNOFF PASS at both levels on the same layouts (`runs/release_01.rst`); CI passed on a clean
  clone. The layouts equal those of the sign-off of record on c04f721 (`runs/signoff_04.rst`).
  The outline goals on die area are met.
- Tile hold and scan: the chains are stitched again after the clock tree in the order of its
  leaves; hold cells fell from 9,385 to 3,102, and hold at FF rose from +0.35 to +9.25 ps in the
  tile's own run and from +1.5 to +9.9 ps in flat timing; setup holds at SS and no slice register
  moved (`runs/pe_tile_hold_01.rst`). The routed scan check traces every chain through its hold
  buffers and holds it to the leaf order.
- An ECO stage on the routed database of each level repairs setup and hold on extracted wires and
  routes the changed nets again; it did real work on the tile (+7.31 to +9.86 ps at FF) and found
  nothing to repair at the top.
- The router's own commands and options stand in `tools/pnr_steps.tcl`, and the layout scripts
  use OpenROAD's commands; every stage's output was unchanged (`runs/flow_steps_01.rst`).
- Hand-off views are read back (`make views-check`, `make views-timing`): LEF pins against the GDS,
  both routed netlists against the RTL, every SPEF net annotated, the tile's Liberty against flat
  timing (`runs/views_01.rst`). `doc/integration.rst` gives the chip team the outline, pins, port
  timing, clocks, resets, GB link, AHB-Lite, scan, power and the views.
- Bench strength: tests for the survivors of the tile's seed-17 and seed-29 draws
  (`runs/mutants_02.rst`, `runs/mutants_04.rst`) and of the array's seed-17 and seed-29 draws
  (`runs/mutants_03.rst`), and for control mutant 91 of the array's default draw, which the
  release's bench let survive; the array's seed-29 draw now catches 93.3% and 90.0%; `turns`
  reports the DR-17 copy as a hang, a DR-21 copy puts one code on two crossing trees, and
  `make seeded-faults` keeps both copies (`runs/review_cases_02.rst`).
- The two reports of the tile clock pin arrivals at the top differ by the timing derates: the
  flow's report gives the midpoint of the early and late arrivals (422.6 to 441.6 ps at SS), the
  own check the late arrival (449.6 to 469.3 ps), as `doc/integration.rst` now says.
- The specification gives both levels' cells by unit at synthesis and those that layout adds, and
  plans the tile at 65,000 cells in place of the first estimate of 30,000.

Open (those marked * stand in `tb/pending` with their figures; no check of the sign-off command fails):

- Release 1.1: one `make signoff` on a clean checkout of one commit, `make release` and CI on it,
  and the release note, are not done.
- \* The tile's workload power is 14.72 mW against the aim of 14.66 mW (5% below release 1.0's
  15.43). The swap is bounded by setup at SS and by flat timing; all cells at RVT would give
  14.56 mW, and two thirds of the power is the clock network, set by the registers and the
  clock-gate enables of the RTL (`runs/pe_tile_power_01.rst`).
- \* The project's own static drop check at activity 0.2 fails on the tile: 1.06% on VSS against
  1.0%, at a cluster of clock cells below gates placed at their registers' centroids. Stepping the
  gates apart passed it (0.90%) but took the hold cells to 2,303 or setup below zero; the sign-off
  command's drop at the workload is 0.49% (`runs/pe_tile_clock_01.rst`).
- The tile has 1,791 hold cells against the aim of 1,500: 509 on scan links between units and 756
  on paths between gated branches.
- \* DRC on the new layouts covers only the windows drawn: at the tile 184 of 196 in sixteen draws,
  at the top two draws of 697 windows each (at least 946 distinct of 3,481), all without a judged
  marker. The rest of each die is unchecked (`runs/drc_windows_02.rst`). Release 1.0's coverage of its own layouts is in
  `runs/drc_windows_01.rst`.
- \* The array bench took 44.2 s in the release run of the top, over the plan's 40 s, on a loaded
  machine. The bench of commit 6a9688b is 245 core clock cycles shorter (27,042) and took 43.9 s
  and 39.2 s in two runs under loads of about 16 and 10 to 20 on 15 cores, and 40.5 s in the CI
  run of d4ba29a, which shared the machine with the layout flow only; no run on an idle machine
  was recorded.
- The array's seed-17 draw was not run again after its tests; counting its survivors alone it
  now catches 86.7% and 90.0%.
- The plan's clock trunk to the inner corner of the L is not built. With the clock port on the
  west edge it would lengthen every branch of the tree; this was worked out from the floorplan.
- Surviving mutants argued rather than tested: array 12 and 90 of the default draw
  (`runs/mutants_01.rst`), six of the array's seed-17 draw and 6, 23, 92 and 108 of its seed-29
  draw (`runs/mutants_03.rst`), tile 102
  (`runs/mutants_01.rst`) and tile 7 of seed 17 (`runs/mutants_02.rst`).
- The top's worst setup path is the half-cycle scan link between tiles (+120.8 ps at SS on main,
  +88.2 ps in release 1.0).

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
| `make model`, `make model-check` | the link-protocol models (needs `rumur`); the reference model's arithmetic |

The test command is `make ci`, which `.ci/run` calls (runs on clean clones with an empty home folder passed: on commit fd6a0a4 in 1,242 s and on
commit f8dcbfb, the last that changes more than documents, in 1,822 s, both sharing the machine
with sign-off runs). It runs `signoff lock`, the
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
