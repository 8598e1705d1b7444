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
left to the GB. `doc/images/pe_tile_placed.png` shows the tile's placement regions.

**The design is not signed off.** Both levels are routed to GDS and have had whole sign-off
runs; the misses are listed in `signoff/pending` and below.

## Targets and results

Tile figures come from the whole sign-off run `signoff_tile_03` on the tile built from commit
ad67de3, whose tile sources equal this commit's (`runs/signoff_01.rst`). Top figures come from
the whole run `signoff_array_03` on the top of commit ad67de3 (the grid before d7a106a), and
from the runs named in the last column. Own checks are `make own-checks` on those layouts,
except where a row names `pe_array_ir_01`, the rebuilt top with the present grid. Bench
figures are from the sign-off command's bench check on this commit's RTL and benches.

| target | specification | measured | from |
|---|---|---|---|
| array throughput | 48 MAC a cycle | 48.00 | `pe_array_tb +test=workload` (`b2_array_1`) |
| tile throughput | 4 MAC a cycle | 4.00 | `pe_tile_tb +test=workload` (`signoff_tile_03`) |
| tile crossing without contention | at most 5 cycles | 3 straight, 4 turning | `pe_tile_tb +test=mesh` |
| tile setup at SS, 5% OCV, extracted | no negative slack | +46.5 ps (TT +179.0, FF +250.7) | `signoff_tile_03` |
| tile hold at SS and FF | no negative slack | +7.1 ps SS, +0.4 ps FF | `signoff_tile_03` |
| top setup and hold | no negative slack | setup +88.1 ps (SS), hold +24.6 ps (SS) and +5.7 ps (FF); present grid: +102.6, +25.0, +6.7 ps by the flow's own timing (`pe_array_ir_01`) | `signoff_array_03` |
| flat timing across the hierarchy | no negative slack | SS: setup +35.9, hold +7.5 ps; FF: hold -5.3 ps (miss) | `own_flat_*` on the ad67de3 top |
| tile static IR drop | at most 1.0% | 0.52% (sign-off, workload power, fed at the M6 pins) | `signoff_tile_03` |
| top static IR drop, fed at the bumps | at most 2.0% | 0.61% (sign-off, workload power); own check at activity 0.2: VDD 0.89%, VSS 1.43% (2.10% and 4.97% with the old grid) | `p4_ir3`, `pe_array_ir_01` |
| tile clock pins at the top | within 20 ps | 37.3 ps SS, 32.7 ps FF (miss); 17.3 and 24.1 ps with the old grid | `pe_array_ir_01`, `own_clock_spread_*` |
| clock insertion | reported | tile 335.6 ps mean at SS; top registers 1,018.9 ps, tile pins about 714 ps | `own_clock_insertion_*` |
| tile size | 30,000 cells planned, 90,000 at most | 65,208 (synthesis), 79,745 placed | `signoff_tile_03` |
| top's own size | 12,000 cells planned | 3,828 (synthesis), 6,918 placed | `signoff_array_03` |
| tile utilization | 58% at the floorplan | 57.99%; 64.05% routed, without fill | `own_utilization_*` |
| slice registers within 2 um of their sites | through routing | 3,072 registers, 0.000 um | `own_slices_pe_tile` |
| SLVT share | at most 28% of cells | tile 3.42%, top 0.87%, array 3.40% | `own_slvt_*` |
| channels between tiles | at most 10 um | 6.006 to 6.012 um | `own_channels_pe_array` |
| scan shift through every chain | all chains | 4 tile chains, 18 array chains, routed netlists | `own_scan_*` |
| control outputs after reset, four states | none unknown | none unknown at either level | `own_reset_x` |
| mutants caught, tile | 85% and 70% | 93.3% and 80.0% | `signoff_tile_03` |
| mutants caught, array | 85% and 70% | 93.3% (28 of 30) and 95.0% (19 of 20) | `b2_array_1` |
| coverage of lines and branches | 90% | tile 99.18% and 99.33%; array passed | `signoff_tile_03`, `b_array_2` |
| sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS; top: not reached; the whole run `signoff_array_03` (grid before d7a106a) passed 24 checks, failed ir and had not finished mutants and DRC at this landing | `signoff_01` |

## Status

RTL freeze: the RTL is frozen at commit ad67de3. Later RTL changes need a reason from a
report, a review finding or a failing test. Coverage joined the CI checks with the freeze.

Closed in this state:

- Specification, interface, review table (DR-1 to DR-21) and the link-protocol models. The
  second review's five cases (DR-17 to DR-21) each failed a directed run on the earlier RTL
  and pass now: broadcast only through channel 7 over one tree, a tag for every sender on
  its GB channel, a stream enable per engine, an acknowledgement lane in every router input,
  and one tree for one code.
- The router takes one cycle a hop (3 cycles straight across a tile, 4 turning) and drops
  words and credits in the first cycles out of reset, which closed the short core reset case
  (DR-4).
- Both levels are routed to GDS with no router marker and no overflow, with hand-off views
  (`make views`) and `make signoff`. The tile passes its whole sign-off run (SIGNOFF PASS).
- The project's own checks (`make own-checks`, `runs/own_checks_01.rst`): scan shift through
  all 22 chains, four-state reset, utilization, slice displacement, SLVT share, channel
  widths, clock insertion, IR drop and flat timing. Each was seen to fail on a spoiled input.

Open (each miss of a check stands in `signoff/pending`, the one list of open items that the sign-off command reads):

- The top's whole sign-off run: `signoff_array_03`, on the top of commit ad67de3, passed 24
  checks (among them slack, clocks, crossings, electrical, equivalence, RTL, routing, LVS,
  gate-level simulation, bench and coverage) and failed ir: its configuration had no feed
  points, so each rail was fed at the top's M8 pins on the die edge and dropped 25.8% and
  27.9%. Its mutants and DRC had not finished when this state landed (`runs/signoff_01.rst`).
  The configuration now feeds the grid at the plan's bumps, and on the present grid
  (rebuilt as in `pe_array_ir_01`) the command's ir check passed with 0.61% (4.29 mV), each
  tile counted at the 15.46 mW of its own run (`--only power,ir`, run `p4_ir3`).
- The top's grid was rebuilt for the bump-fed IR drop after that run (commit d7a106a). The
  new grid has been through routing, the grid check and the own IR check only, and it gives
  a different clock tree, on which the delay chains ahead of the tile clock leaves
  (`flow/pe_array/cts.tcl`), chosen for the old tree, leave the tile clock pins 37.3 ps
  apart at SS and 32.7 ps at FF against 20 ps. They are to be chosen again for this tree.
- The plan's clock trunk to the inner corner of the L is not built: its run up the channel
  west of column 2 has no rows for buffers (`runs/pe_array_route_01.rst`).
- Flat timing across the hierarchy misses hold at FF by 5.3 ps, from a register of
  `u_tile_x3_y1` to `gb_out_data[121]` (DR-9 open), on the top before the grid change. The
  tile's own hold at FF is +0.35 ps, with no margin.
- The clock nets of `u_tile_x1_y1` and `u_tile_x2_y1` cross a tile on M7 with no buffer and
  reach 84 and 74 ps of slew at TT; the sign-off's clock check counts the top's own
  registers only and passed.
- A partial DRC run on the new grid (32 of 504 windows) showed V6.S.1-2-3 at the M2 to M7
  via stacks of the strip and rings and V7.M8.AUX.2 at the M7 to M8 vias
  (`runs/pe_array_ir_01.rst`).
- The top's GDS and abstract of the whole run cut the notch from y = 344.256 um instead of
  302.112 um, because the final stage sized the strip again from the grown netlist, so the
  outline kept a 42 um band of the notch. The final stage now reads the corner from the
  tiles (commit c547623); the GDS has not been written again since.
- The tile needs about 7,700 hold cells, mostly on scan links between clock-gate branches;
  stitching the chains in the order of the tree's leaves is not done.
- Two array mutants survive that change no output the specification fixes (the east input of
  (6,3) cannot take the mutated branch; the fab handshake's peer age only shortens the
  handshake), and two tile mutants (a BF16 tie bit, an inject order bit).
- The array bench's nine runs take 37.2 s of the 40 s allowed.
- The tile is 65,208 cells after synthesis against the plan's 30,000 (bound 90,000); the
  routers grew to about 5,000 cells each with the acknowledgement lane. `OPERAND_DEPTH`
  stays at 16.
- The routed top netlist was proved equal to the RTL by the equivalence tool by hand
  (3,423 points); that proof is not a make target yet.

## Building

| command | what it does |
|---|---|
| `make ci` | the test command: the checks that run on every landing |
| `make synth`, `make place` | synthesis and placement of both levels into `build/` |
| `make gds-pe_tile`, `make gds-pe_array` | clock tree, routing, fill and GDS of a level |
| `make views` | hand-off views of both levels in `build/views` (GDS, LEF, Liberty by corner, netlists, SPEF by corner, constraints by mode) |
| `make signoff` | both levels from the sources to GDS, a whole sign-off run of each, then `make own-checks` |
| `make own-checks` | the project's own checks: scan shift, four-state reset, utilization, slices, SLVT, channels, clock, IR drop, flat timing |
| `make check`, `make early` | floorplan and scan checks; early sign-off of both levels |
| `make model` | the Murphi models of the link protocol (needs the `rumur` package) |
| `make model-check` | the reference model against the host's IEEE arithmetic |

The test command is `make ci`, which `.ci/run` calls (a run on a clean clone of commit 9cbfe38
passed in 1,549 s; later commits change documents, the open-items list and the top's final
stage, which CI does not reach). It runs `signoff lock`, the model's
self-check, the sign-off command's `lock`, `design`, `bench`, `mutants` and `coverage` checks on both
levels, the flow of both levels through global placement with the floorplan and scan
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
