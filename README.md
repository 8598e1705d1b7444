# Pienza-PE

Pienza-PE is one dataflow array of a reconfigurable CNN and vision accelerator, hardened on
ASAP7 at 850 MHz (SS, 0.63 V, 100 C). Twelve copies of a four-engine processing-element
tile (`pe_tile`) sit on an L-shaped grid around the chip's global buffer (GB), under a
control top (`pe_array`) with an AHB-Lite configuration port and eight GB channels. Each
engine has a function unit (INT8 and BF16 multiply-accumulate, ALU), an operand store, an
instruction store and a micro-router, and a mode engine gangs the engines of a tile into
clusters of one, two or four.

![pe_array routed, M6 to M9](doc/images/pe_array_routed.png)

The routed top (582.82 x 589.41 um), drawn from its GDS with M6 to M9 only: the twelve tiles'
M6 supply pins under the top's M7 to M9 grid, the strip along the south edge and the notch
left to the GB. `doc/images/pe_tile_routed.png` shows the routed tile on M4 to M6, and
`doc/images/pe_tile_placed.png` its placement regions.

![pe_array clock tree](doc/images/pe_array_clock.png)

The top's clock tree, drawn from the routed DEF with only the clock nets: `core_clk` enters at
the west edge, runs along the strip and rises over the tiles on M7 to the channels between
tile rows, where the buffers ahead of each tile clock pin stand.

Both levels are signed off: the tile and the top each passed a whole run of the sign-off
command (SIGNOFF PASS), and the project's own checks pass on the same layouts. A second whole
run of the tile with another draw of mutants and DRC windows (seed 17) failed its mutant check,
and that is open, with the rest of what stays open, under Status.

## Targets and results

Tile figures come from the whole sign-off run `signoff_tile_03` on the tile built from commit
ad67de3, whose tile sources equal this commit's (`runs/signoff_01.rst`); `signoff_tile_04`
repeated them with seed 17, and the tile's bench, coverage and mutant figures come from
`--only` runs on the benches of commit eaf350b (`runs/mutants_02.rst`). Top figures come
from the whole run `signoff_array_05` on the top built from commit 454e3df, whose layout
equals this commit's (`runs/signoff_03.rst`). Own checks are `make own-checks` on those two
layouts (`runs/pe_array_clock_02.rst`).

| target | specification | measured | from |
|---|---|---|---|
| array throughput | 48 MAC a cycle | 48.00 | `signoff_array_05` bench (`+test=workload`) |
| tile throughput | 4 MAC a cycle | 4.00 | `signoff_tile_03` bench (`+test=workload`) |
| tile crossing without contention | at most 5 cycles | 3 straight, 4 turning | `pe_tile_tb +test=mesh` |
| tile setup at SS, 5% OCV, extracted | no negative slack | +46.5 ps (TT +179.0, FF +250.7) | `signoff_tile_03` |
| tile hold at SS and FF | no negative slack | +7.1 ps SS, +0.4 ps FF | `signoff_tile_03` |
| top setup and hold | no negative slack | setup +154.1 ps (SS), +270.1 (TT), +326.2 (FF); hold +34.3 ps (SS), +22.8 (TT), +13.8 (FF) | `signoff_array_05` |
| flat timing across the hierarchy | no negative slack | setup +35.9 ps at SS; hold +7.7 ps at SS, +1.5 ps at FF (inside a tile), +24.2 ps at FF between tiles and top | `own_flat_*` |
| tile static IR drop | at most 1.0% | 0.52% (sign-off, workload power, fed at the M6 pins); own check 0.97% at activity 0.2 | `signoff_tile_03`, `own_ir_pe_tile` |
| top static IR drop, fed at the bumps | at most 2.0% | 0.70% (sign-off, workload power); own check at activity 0.2: VDD 0.95%, VSS 1.53% | `signoff_array_05`, `own_ir_pe_array` |
| tile clock pins at the top | within 20 ps | 18.2 ps SS, 14.8 ps FF | `own_clock_spread_*` |
| clock slew at the tile clock pins | at most 60 ps, as at the tile's registers | 16.8 to 46.3 ps at SS, 9.8 to 23.4 ps at FF | `own_clock_slew_*` |
| clock insertion | reported | tile 335.6 ps mean at SS; top registers 679.1 ps, tile pins about 422 ps | `signoff_array_05`, `own_clock_insertion_*` |
| tile size | 30,000 cells planned, 90,000 at most | 65,208 (synthesis), 79,745 placed | `signoff_tile_03` |
| top's own size | 12,000 cells planned | 3,816 (synthesis), 7,522 placed | `signoff_array_05` |
| tile utilization | 58% at the floorplan | 57.99%; 64.05% routed, without fill | `own_utilization_*` |
| slice registers within 2 um of their sites | through routing | 3,072 registers, 0.000 um | `own_slices_pe_tile` |
| SLVT share | at most 28% of cells | tile 3.42%, top 0.76%, array 3.40% | `own_slvt_*` |
| channels between tiles | at most 10 um | 6.006 to 6.012 um | `own_channels_pe_array` |
| scan shift through every chain | all chains | 4 tile chains, 18 array chains, routed netlists | `own_scan_*` |
| control outputs after reset, four states | none unknown | none unknown at either level | `own_reset_x` |
| routed netlists against the RTL | equivalent | tile (placed) and top (routed, tiles as boxes, 3,423 points) equivalent | `make equiv-pe_tile`, `make equiv-pe_array` |
| mutants caught, tile | 85% and 70% | 100% (30 of 30) and 95.0% (19 of 20) on the default draw; 96.7% and 100% on a second draw (seed 17), which caught 70.0% and 70.0% before its tests | `--only` runs of eaf350b (`runs/mutants_02.rst`) |
| mutants caught, array | 85% and 70% | 96.7% (29 of 30) and 95.0% (19 of 20) on the default draw; 73.3% (22 of 30) and 70.0% on a second draw (seed 17), below the bar | `signoff_array_05`; `runs/mutants_02.rst` |
| coverage of lines and branches | 90% | tile 99.18% and 99.33%; array 97.21% and 96.78% | tile `--only` run of eaf350b, `signoff_array_05` |
| power, workload at TT | reported | tile 15.46 mW; array 186.7 mW | `signoff_tile_03`, `signoff_array_05` |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels | `signoff_01`, `signoff_03` |

## Status

RTL freeze: the RTL is frozen at commit ad67de3. Later RTL changes need a reason from a
report, a review finding or a failing test. Coverage joined the CI checks with the freeze.

Closed in this state:

- Specification, interface, review table (DR-1 to DR-21) and the link-protocol models. The
  second review's five cases (DR-17 to DR-21) are fixed: broadcast only through channel 7
  over one tree, a tag for every sender on its GB channel, a stream enable per engine, an
  acknowledgement lane in every router input, and one tree for one code. Their directed
  runs pass, and each fails on a copy of the RTL with its fix taken out
  (`runs/review_cases_01.rst`).
- The router takes one cycle a hop (3 cycles straight across a tile, 4 turning) and drops
  words and credits in the first cycles out of reset, which closed the short core reset case
  (DR-4).
- Both levels are routed to GDS with no router marker and no overflow, with hand-off views
  (`make views`) and `make signoff`, and both pass their whole sign-off runs.
- The top's grid is fed at the plan's power bumps; the delay chains ahead of the tile clock
  leaves are chosen by `make tile-clock-chains` on the routed top; flat timing meets setup
  and hold at both corners in both modes (DR-9).
- The channels between tile rows have rows, so each tile's clock leaf stands beside its pin:
  the tile clock pins see 16.8 to 46.3 ps of slew at SS (target 60 ps), where two of them
  saw 91 ps before, and the top's register insertion fell from 1,035 to 679 ps at SS
  (`runs/pe_array_clock_02.rst`, `runs/signoff_03.rst`).
- The project's own checks (`make own-checks`): scan shift through all 22 chains, four-state
  reset, utilization, slice displacement, SLVT share, channel widths, clock insertion, tile
  pin spread and slew, IR drop and flat timing. Each was seen to fail on a spoiled input
  (`runs/own_checks_01.rst`; the tile pin slew in `runs/pe_array_clock_02.rst`). The routed
  top's equivalence proof is a make target and was seen to fail on a netlist with one gate
  changed (`tools/logs.rst`).

Open (`signoff/pending` is empty: no check of the sign-off command fails on its default draws):

- DRC covers the windows that the command draws. At the tile, fifteen draws (seeds 0 to 13
  and 17) passed and cover 181 of the 196 windows (`runs/signoff_03.rst`). At the top, the
  whole run on the present layout checked 697 of 3,481 windows; the two earlier draws were
  made on the layout before the channel rows. The rest of each die was not checked.
- The plan's clock trunk to the inner corner of the L is not built. With the clock port on
  the west edge it would lengthen every path of the tree (the east end of the strip lies
  about 870 um of wire from the port through the corner, and about 600 um directly); this
  was worked out from the floorplan, not built. The tree runs from the west port.
- Hold margins are thin inside the tile: +0.35 ps at FF in the tile's own run and +1.5 ps in
  flat timing.
- The tile needs about 7,700 hold cells, mostly on scan links between clock-gate branches;
  stitching the chains in the order of the tree's leaves is not done.
- The array bench is weaker than its default draw shows: a second draw of mutants (seed 17)
  caught 73.3% of the general ones, below the 85% bar, and 70.0% of the control ones. Its
  fourteen survivors have no tests yet (`runs/mutants_02.rst`). The tile's second draw had
  the same weakness (70.0% and 70.0%); its tests are in, and the whole tile run with that seed
  (`signoff_tile_04`, SIGNOFF FAIL on the mutant check alone) was made before them.
- Mutants that survive with no test, argued rather than tested: at the top, the broadcast
  tree's branch for other rows at the east input of (6,3), which `make route-arm-proof` proves
  unreachable, and a router's round-robin pointer after an idle cycle, which changes only an
  order that the specification leaves open (`runs/mutants_01.rst`); at the tile, an inject
  ready term in the first cycle of a reset (`runs/mutants_01.rst`), and a west turn at EE1's
  north input, which negative-first routing never asks for (`runs/mutants_02.rst`).
- Weak spots of the second review's runs, found with seeded faults
  (`runs/review_cases_01.rst`): `turns` stops on a wrong result before the deadlock that
  DR-17 describes would show, and no seeded copy gave one code two crossing trees (DR-21).
- The array bench's runs take 36.3 s in `signoff_array_05` and 41.0 s in an earlier CI run
  beside the layout flow; over 40 s the sign-off command notes that its gate-level simulation
  and mutant checks run slowly.
- The tile is 65,208 cells after synthesis against the plan's 30,000 (bound 90,000); the
  routers grew to about 5,000 cells each with the acknowledgement lane. `OPERAND_DEPTH`
  stays at 16.

## Building

| command | what it does |
|---|---|
| `make ci` | the test command: the checks that run on every landing |
| `make synth`, `make place` | synthesis and placement of both levels into `build/` |
| `make gds-pe_tile`, `make gds-pe_array` | clock tree, routing, fill and GDS of a level |
| `make views` | hand-off views of both levels in `build/views` (GDS, LEF, Liberty by corner, netlists, SPEF by corner, constraints by mode) |
| `make signoff` | both levels from the sources to GDS, a whole sign-off run of each, then `make own-checks` and `make equiv-pe_array` |
| `make tile-clock-chains` | tries each delay chain ahead of the tile clock leaves on the routed top and prints the table for `flow/pe_array/cts.tcl` |
| `make equiv-pe_array` | the routed top's netlist against the RTL, tiles as boxes |
| `make own-checks` | the project's own checks: scan shift, four-state reset, utilization, slices, SLVT, channels, clock, IR drop, flat timing |
| `make check`, `make early` | floorplan and scan checks; early sign-off of both levels |
| `make model` | the Murphi models of the link protocol (needs the `rumur` package) |
| `make model-check` | the reference model against the host's IEEE arithmetic |

The test command is `make ci`, which `.ci/run` calls (a run on a clean clone of commit
cd30760 passed in 1,376 s; later commits change documents only). It runs
`signoff lock`, the model's self-check, the sign-off command's `lock`, `design`, `bench`,
`mutants` and `coverage` checks on both levels, the flow of both levels through global
placement with the floorplan and scan
checks (the tile through routing first, since the top is placed against the tile's routed
views), the equivalence proof of the placed tile netlist against the RTL, and early
sign-off of both levels.

Tools needed: the sign-off command `signoff`, which is the project's sign-off (only SIGNOFF
PASS is signed off); synthesis, layout, simulation and equivalence tools, whose names,
versions and steps are listed in `tools/README.rst`; OpenROAD and KLayout (with its Python
module) for the GDS merge and pictures; Verilator; Python 3.

## Documents

- `doc/spec.rst`: the specification (structure, clocking, resets, floorplan, power, derived
  sizes and margins)
- `doc/interface.rst`: ports, registers, tags, links, instruction set, chain and status
  formats
- `doc/design_review.rst`: the review's findings and the tests that cover them
- `doc/link_model.rst`: the link-protocol models
- `doc/integration.rst`: notes for chip integration
- `runs/runs.rst`: the run table and the records of runs that decided something
