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

## Targets and results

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

## Status

Closed:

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

Open (the first four stand in `tb/pending` with their figures; no check of the sign-off command fails):

- DRC covers only the windows that the runs drew on the layout of c04f721: at the tile 186 of
  196 windows (eighteen seeds), at the top 697 of 3,481 (seed 0), all without a judged marker.
  The rest of each die is unchecked (`runs/drc_windows_01.rst`).
- The tile has 3,102 hold cells against an aim of fewer than 2,000: 1,185 pay the 60 ps input
  hold budget of the tile ports, 858 sit on scan links between leaves and 875 on other paths
  between gated branches (`runs/pe_tile_hold_01.rst`).
- The tile's clock skew is 68.6 ps (59.7 before): the branches behind the larger clock gates of
  the function units come 8 to 17 ps late and the schedulers' small gates 11 to 20 ps early. It
  was analysed, not reduced.
- The array bench took 44.2 s in the release run of the top, over the plan's 40 s, on a loaded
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
- The top's worst setup path is now the half-cycle scan link between tiles (+88.2 ps, 154.1 before),
  since a tile chain ends further from its `scan_out` pin.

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
| `make tile-clock-chains` | picks the delay chains ahead of the tile clock leaves on the routed top |
| `make seeded-faults` | the review cases' seeded faults, each caught by its bench run |
| `make model`, `make model-check` | the link-protocol models (needs `rumur`); the reference model's arithmetic |

The test command is `make ci`, which `.ci/run` calls (a run on a clean clone of commit d4ba29a, with an empty home folder, passed in 1,267 s; later commits change documents only). It runs `signoff lock`, the
model's self-check, the sign-off command's `lock`, `design`, `bench`, `mutants` and `coverage`
checks on both levels, and the flow of both levels through global placement with the floorplan
and scan checks (the tile through routing first, since the top is placed against the tile's
routed views), the placed tile's equivalence proof and early sign-off of both levels.

Tools needed: the sign-off command `signoff`, which is the project's sign-off (only SIGNOFF
PASS is signed off); synthesis, layout, simulation and equivalence tools, whose names,
versions and steps are in `tools/README.rst`; OpenROAD and KLayout (with its Python module)
for the GDS merge and pictures; Verilator; Python 3.

## Documents

- `doc/spec.rst`: the specification (structure, sizes by unit, clocking, resets, floorplan, power, margins)
- `doc/interface.rst`: ports, registers, tags, links, instruction set, chain and status formats
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: the review's findings and the run or test that covers each
- `doc/link_model.rst`: the link-protocol models
- `runs/runs.rst`: the run table, and the records of the runs that decided something
