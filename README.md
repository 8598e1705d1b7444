# Pienza-PE

Pienza-PE is one dataflow array of a reconfigurable CNN and vision accelerator, hardened on
ASAP7 at 850 MHz (SS, 0.63 V, 100 C). Twelve copies of a four-engine processing-element
tile (`pe_tile`) sit on an L-shaped grid around the chip's global buffer (GB), under a
control top (`pe_array`) with an AHB-Lite configuration port and eight GB channels. Each
engine has a function unit (INT8 and BF16 multiply-accumulate, ALU), an operand store, an
instruction store and a micro-router, and a mode engine gangs the engines of a tile into
clusters of one, two or four.

![pe_tile placement regions](doc/images/pe_tile_placed.png)

The tile's floorplan after global placement (128.25 x 128.52 um): engines in the quadrants,
routers in the outer columns, the mode engine as a central cross and the chain node at the
south centre.

**The design is not signed off.** It has reached global placement at both levels. Clock
trees, routing, GDS and a whole sign-off run are the next work.

## Targets and results

Layout figures come from the CI run of commit 0e9bef0 (`runs/ci_01.rst`, run 1), whose RTL,
constraints and flow equal this commit's; bench figures from the sign-off command's bench
check on the same RTL. The records named in the last column are in `runs/`.

| target | specification | measured | from |
|---|---|---|---|
| array throughput | 48 MAC a cycle | 48.00 | `pe_array_tb +test=workload` |
| tile throughput | 4 MAC a cycle | 4.00 | `pe_tile_tb +test=workload` |
| tile core_clk at placement, SS, 5% OCV | WNS >= -59 ps | +31.9 ps | `ci_01` |
| top core_clk at placement | WNS >= -59 ps | +195.7 ps | `ci_01` |
| top fab_clk at placement | WNS >= -100 ps | +465.6 ps | `ci_01` |
| tile size | 30,000 cells planned, 90,000 at most | 56,084 (synthesis) | `ci_01` |
| top's own size | 12,000 cells planned | 3,861 (synthesis) | `ci_01` |
| tile utilization at floorplan | 58% | 57.99% | `pe_tile_place_01` |
| tile crossing without contention | at most 5 cycles | 7 cycles on a turn | `pe_tile_tb +test=mesh` (miss) |
| SLVT share | at most 28% of cells | tile 3.4%, top 3.2% (placement) | `ci_01` |
| channels between tiles | at most 10 um | 6.01 and 6.07 um | `pe_array_place_01` |
| mutants caught, tile | 85% and 70% | not judged while the mesh run fails | `tb/pending` |
| mutants caught, array | 85% and 70% | 19 of 30 (63%), control passed | `ci_01` |
| setup and hold at SS and FF with parasitics | no negative slack | not yet run | |
| static IR drop | 1.0% tile, 2.0% top | not yet run | |
| slice registers within 2 um of their sites | through routing | held at placement; routing not yet run | |
| sign-off | SIGNOFF PASS at both levels | not yet run whole | |

## Status

Closed in this state:

- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), review table
  (`doc/design_review.rst`) and the link-protocol models (`formal/`, `doc/link_model.rst`).
- The whole RTL at full size, the reference model and both self-checking benches. The
  sign-off command's `lock` and `design` checks pass at both levels; its `bench` check
  passes every run of the array bench and seven of the tile bench's eight (the mesh run is
  a listed miss).
- Constraints by mode, synthesis, both floorplans and global placement, with a floorplan
  and scan check, the equivalence proof of the placed tile against the RTL, and early
  sign-off of both levels.

Open (each stands in `signoff/pending` or `tb/pending` where the sign-off command judges it):

- Clock trees, routing, fill, GDS, the hand-off views and a whole sign-off run at either
  level. Nothing after global placement has run, so setup and hold with parasitics, IR
  drop, DRC, LVS and the slice displacement after routing are not measured.
- The array bench catches 19 of the 30 general mutants, below the 85% bar
  (`tb/pending`); better tests for the survivors are being written.
- Coverage is not yet measured; it joins CI at RTL freeze.
- The project's own scripts for scan shift, the four-state reset run, flat timing across
  the hierarchy, clock-pin skew, SLVT share after routing and IR drop are not yet written
  (review rows DR-8, DR-9 and DR-16 stay open on them).
- A word that turns inside the tile crosses it in 7 cycles, against the architecture's 5,
  because each router hop takes two cycles (`tb/pending`). A router with one-cycle hops
  through an empty buffer was written and passed both benches and the link models, but it
  missed tile timing at placement by 99 ps and broke the placed scan check, so it is not in
  this state (`runs/ci_01.rst`, run 2). The same router also carried the fix for the link
  models' short-core-reset case (a sender left with one credit too many after a core reset
  shorter than the release skew); this state does not have that fix.
- The tile is 56,084 cells after synthesis against the plan's 30,000, inside the size
  bound of 90,000. The function units (21,800 cells) and routers (12,400) set that, so
  `OPERAND_DEPTH` stays at 16: the depth nearest the plan would be 8, below the workload's
  floor of 12.
- The function unit's INT8 accumulate loop meets the clock at placement with only 18 to
  32 ps to spare, which the clock tree may take.

## Building

| command | what it does |
|---|---|
| `make ci` | the test command: the checks that run on every landing |
| `make synth`, `make place` | synthesis and placement of both levels into `build/` |
| `make check`, `make early` | floorplan and scan checks; early sign-off of both levels |
| `make model` | the Murphi models of the link protocol (needs the `rumur` package) |
| `make model-check` | the reference model against the host's IEEE arithmetic |

The test command is `make ci`, which `.ci/run` calls. It runs `signoff lock`, the model's
self-check, the sign-off command's `lock`, `design`, `bench` and `mutants` checks on both
levels, the flow of both levels through global placement with the floorplan and scan
checks, the equivalence proof of the placed tile netlist against the RTL, and early
sign-off of both levels.

Tools needed: the sign-off command `signoff`, which is the project's sign-off (only SIGNOFF
PASS is signed off); synthesis, layout, simulation and equivalence tools, whose names,
versions and steps are listed in `tools/README.rst`; OpenROAD for pictures; Verilator;
Python 3.

## Documents

- `doc/spec.rst`: the specification (structure, clocking, resets, floorplan, power, derived
  sizes and margins)
- `doc/interface.rst`: ports, registers, tags, instruction set, chain and status formats
- `doc/design_review.rst`: the review's findings and the tests that cover them
- `doc/link_model.rst`: the link-protocol models
- `doc/integration.rst`: notes for chip integration
- `runs/runs.rst`: the run table and the records of runs that decided something
