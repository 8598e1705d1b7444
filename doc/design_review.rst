Design review
=============

The plan was reviewed before design work started, from the requirements and the plan
alone, by reviewers who had no part in it. Each review worked concrete cases through the
design for one kind of failure (ordinary operation, limits and mode changes, budgets), and
only faults shown with a failing case were kept. The plan was fixed for every row below.
The last columns name the test or run that covers each row and where it stands.
Rows DR-17 to DR-21 came later, from a second reading of the plan. Their directed runs pass on
the present RTL and fail on copies of it with the row's fix taken out
(``runs/review_cases_01.rst``). Rows DR-22 to DR-26 are faults found in the plan of release 1.1,
which reduces the tile's clock skew, hold cells and power; they are covered by runs on the
layouts of that work.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR-1
     - Eight 16-bit GB channels bring 8 words a cycle, there was no multicast and results
       took two words, so a batched matrix multiply could not reach 48 MAC a cycle, and
       throughput moved with the operand-store depth.
     - serious
     - Broadcast over a fixed spanning tree of the L, contexts that may span the store,
       one-word results (BF16 by RNE, INT8 shifted and saturated), results only on links
       outside the tree, link loads derived at the chosen depth.
     - ``pe_array_tb`` workload (``FIGURE macs_per_cycle``, goal 48), ``pe_tile_tb``
       workload (goal 4), link-load table in the specification
     - passed: 48.00 and 4.00 MAC a cycle on the RTL; loads from ``scripts/link_loads.py``
   * - DR-2
     - In four-batch mode a word for the leader's context was also fanned out into the
       members' contexts holding other batches, and members' results carried one tag.
     - serious
     - Shared or private contexts; only shared words fan out; members add their index to
       the destination; a fan-out wins over a private word at one member.
     - ``pe_tile_tb`` batch-mode runs with private data and a fan-out meeting a private
       word
     - passed (``+test=batch``)
   * - DR-3
     - Negative-first routing to a notch code left by a channel that depended on the
       source.
     - serious
     - Each channel has its own code; a GB word goes to its channel's exit engine and
       turns into the notch only there.
     - Link models; ``pe_array_tb`` run in which every engine stores to every channel
     - passed (``+test=channels``; both models)
   * - DR-4
     - Tiles leave reset after the strip, so credits the GB returned at once were lost and
       the first store through channels 2 and 3 hung.
     - serious
     - Senders leave reset with zero credits; receivers return credits after 8 cycles out
       of reset and once they hold coordinates.
     - Link model with release skew; ``pe_array_tb`` resets with the GB released at each
       end of its window
     - passed (``+test=core_reset``, tile ``+test=reset``; link models with skew up to 7
       cycles and a one-cycle core reset). Words and credits in the first 8 cycles out of
       reset are dropped and initial credits wait 16 cycles, which closed the
       ``short_core_reset`` case
   * - DR-5
     - The completion event reached the tracker before the last store left the array, so
       ``irq`` rose before the data reached the GB.
     - serious
     - Completion events carry stored-word counts, notch-facing tiles count words that
       leave, and a task completes only when both agree.
     - ``pe_array_tb`` completion while the GB withholds credits
     - passed (``+test=withhold``)
   * - DR-6
     - A reset of one domain alone cleared one Gray pointer while the other side still
       compared against it, replaying a task start or re-running writes.
     - serious
     - Four-phase reset handshake across the crossing, ERROR until it completes.
     - ``pe_array_tb`` resets of 1 to 20 cycles in each domain during a read and a write
       burst, with an access in the first cycle after each reset
     - passed (``+test=fab_reset``, ``+test=core_reset``)
   * - DR-7
     - A producer ran ahead of its consumer over a shared link; accepting its words
       overwrote live operands and refusing them starved the other producer (deadlock).
     - serious
     - End-to-end acknowledgement per node context; acknowledgements always accepted;
       broadcast words to a stream buffer; an eject never waits on a context.
     - Link model with two producers on one link; ``pe_tile_tb`` slow consumer
     - passed (model A; ``+test=schedule``)
   * - DR-8
     - With tiles on the die edge, outer-lane inputs and column-top ``sts_in`` could not
       reach a tie cell, GB ports had no room for buffers and column chains could not
       return west.
     - serious
     - A 6 um ring with rows and taps outside the outer tile edges and along both notch
       edges.
     - Top floorplan and structure check; scan shift simulation through all 18 chains
     - passed: the ring holds the port buffers, ties and scan returns; the structure
       check passes at the routed top, and ``make own-checks`` shifts a pattern through
       all 18 chains of the routed netlists in the sign-off of record
       (``runs/signoff_04.rst``)
   * - DR-9
     - Tile budgets of 0.55 ns left facing tiles short of the period plus channel, and a
       tree balanced at tile clock pins made tile registers late by the insertion delay.
     - serious
     - Tile budgets of 0.65 ns in and out; the top tree balanced at the registers, each
       tile clock pin driven early by the tile's insertion delay.
     - Flat timing across the hierarchy at SS and FF in both modes
     - passed: flat timing of the routed netlists with every tile's parasitics
       (``make own-checks`` in the sign-off of record, ``runs/signoff_04.rst``) meets setup
       and hold in both modes, setup +30.4 ps at SS and hold +21.7 ps at SS and +9.9 ps at
       FF, the worst of each inside a tile; paths across tile edges hold +29.8 ps at FF.
       ``make views-timing`` compares the tile's Liberty with flat timing at the tile pins
       (``runs/views_01.rst``)
   * - DR-10
     - The FP32 add, leading-zero count, normalise and round in one stage was about 1.3 ns
       at SS against 0.985 ns of logic.
     - serious
     - The partial-sum loop spans X2 to X4 with three partial sums in turn and a drain
       adder of its own.
     - Placed timing of the tile within 5% of the period; bench cases on rounding order,
       ties, subnormals and infinities
     - passed: tile setup slack +32.8 ps at SS with extracted parasitics in the whole
       sign-off run of record (``runs/signoff_04.rst``); ``+test=arith``
   * - DR-11
     - Draining the partial sums through the MAC adder cost one issue slot a result.
     - minor
     - Own drain adder (DR-10).
     - ``pe_array_tb`` workload
     - passed (48.00 MAC a cycle)
   * - DR-12
     - D = A - B from two producers filled entries in arrival order, so D could compute
       B - A.
     - minor
     - Each producer of a node writes its own context.
     - ``pe_tile_tb`` two-producer subtract with reordered arrivals
     - passed (``+test=schedule``)
   * - DR-13
     - The ready value depended on this cycle's grant, so the loop either granted a
       finished node again or issued one-MAC instances every second cycle.
     - minor
     - Both next ready values are computed ahead and the grant selects one.
     - ``pe_tile_tb`` back-to-back one-instruction instances; placed timing of the scheduler
     - passed (``+test=schedule``; the scheduler loop is not among the tile's worst paths)
   * - DR-14
     - A GB word in the first cycles after reset met a router still at reset coordinates
       and blocked its buffer for good.
     - minor
     - The chain head sends coordinates right behind the reset; no receiver returns credits
       before it holds them.
     - ``pe_tile_tb`` and ``pe_array_tb`` accesses in the first cycles after a core reset
     - passed (``+test=reset``, ``+test=core_reset``)
   * - DR-15
     - At 82 um a 30,000-cell tile with 6,000 scan flops starts near 64% utilization, not
       58%.
     - minor
     - Outline derived from the first scan netlist at 58%.
     - CI floorplan check of utilization
     - passed: 57.99% at the floorplan of a 129.06 x 128.52 um tile (``pe_tile_place_01``)
   * - DR-16
     - The budget table called the locked size figures limits, while the size check allows
       1.5 times them.
     - minor
     - Locked figures unchanged at twice each level's estimate; the table says what they
       bound.
     - Sign-off size check
     - passed: the size check of both whole runs of record (``runs/signoff_04.rst``); the
       tile synthesizes to 65,208 cells against the bound of 90,000, the top's own logic to
       3,816 against 36,000
   * - DR-17
     - Broadcast trees entered from channels 0 to 6 turned north to west or east to south,
       which negative-first routing forbids. A channel-0 stream beside unicast words
       through (2..3, 4..5) filled four buffers that each waited for the next.
     - serious
     - Broadcast enters only through channel 7. Its tree turns only south to west, west to
       south and west to north, and broadcast words on other channels are dropped with
       their credit returned.
     - ``pe_array_tb`` ``+test=turns`` with a progress watchdog; tree cases of
       ``make model-check``; ``scripts/link_loads.py`` (no result path on a tree link);
       ``make seeded-faults``
     - passed; on a copy with the earlier router's two trees ``turns`` reports a hang, with
       channel 0 held full (``runs/review_cases_02.rst``)
   * - DR-18
     - A GB channel offered 4 tags for up to 11 senders in the workload, so results whose
       order changed with credit stalls landed at wrong matrix positions.
     - serious
     - Channels 4 to 7 have two codes (8 tags each); the workload gives every engine its
       own tag on its channel and the GB places results by tag.
     - ``pe_array_tb`` ``+test=workload`` with credits withheld in 10 patterns on channels
       4 to 7
     - passed (48.00 MAC a cycle); fails when two engines of a channel share a tag
   * - DR-19
     - An engine that runs no stream-consuming node filled its stream buffer, stopped the
       tree and starved the other 47.
     - serious
     - Stream enable per engine (ENGCFG), cleared by reset; an engine without it forwards
       broadcast words and ejects none.
     - ``pe_array_tb`` ``+test=streams`` (idle engine part)
     - passed; hangs on a copy that ignores the stream enable
   * - DR-20
     - Acknowledgements had no code of their own on the links, and one that needed a link
       full of broadcast words waited behind them while its producer held the stream.
     - serious
     - Acknowledgement code (x = 7); each router input has an acknowledgement buffer
       beside its data buffer, data words need 2 credits and acknowledgements 1, and
       buffered acknowledgements take their outputs first.
     - Link model case with the acknowledgement on the stream's link (fails with a shared
       buffer); ``pe_tile_tb`` ``+test=ack_lane``; ``pe_array_tb`` ``+test=streams``
     - passed; both runs fail with acknowledgements in the data buffer, and with
       acknowledgements that need 2 credits
   * - DR-21
     - One broadcast code served the trees of two channels, which crossed at (2,3), so a
       router either duplicated one stream's words or lost the other's.
     - minor
     - One tree only (DR-17).
     - ``pe_array_tb`` ``+test=streams`` (channel-0 words beside a channel-7 stream);
       ``make model-check`` tree case (each engine reached exactly once)
     - passed; a copy with one broadcast code on two crossing trees fails ``streams`` with a
       duplicated word (``make seeded-faults``, ``runs/review_cases_02.rst``)
   * - DR-22
     - The top's delay chains ahead of the tile clock leaves are a fixed table picked for one
       tile and one top tree. A new tile tree moves the tile's insertion delay, the top's tree
       builder then builds another tree, and the old table leaves the tile clock pins far
       apart: 74.9 ps at SS on the first top built on the new tile.
     - serious
     - The top's tree is bounded to 100 um between cells, so that every branch to a tile is
       mostly cells, and the chains, now of all three threshold flavours, are picked again on
       the routed top built on the final tile until the pins lie within 20 ps at SS and FF.
     - ``own_clock_spread_pe_array`` at SS and FF on the top built on the final tile
       (``runs/pe_array_clock_03.rst``)
     - passed on the layouts of fd6a0a4: 12.1 ps at SS, 7.7 ps at FF
   * - DR-23
     - The tile's skew was bounded at SS only, while its hold cells are placed at FF (spread
       67.1 ps at SS and 62.0 ps at FF); and a power step on the clock network after the hold
       budget was derived would leave the specification's arithmetic describing another
       layout.
     - serious
     - Skew at most 40 ps at SS and at FF. The power step changes no clock cell, and the
       skew, the hold cells and the budget are measured on the final layouts.
     - The tile's flow report on extracted wires and the sign-off command's clock figures on
       the final tile (``runs/pe_tile_clock_01.rst``)
     - passed on fd6a0a4: 39.4 ps in the tile's sign-off run; 38.6 ps at SS and 38.4 ps at FF
       on extracted wires
   * - DR-24
     - A hold budget built from the tile clock pins' spread and the register arrivals alone
       leaves out the 5% derates below the common clock point and the other drivers of tile
       inputs: the strip's chain heads and reset, and the GB ports.
     - serious
     - The budget is derived from early launch against late capture with the derates and the
       common path's credit, for every kind of driver, on the routed top
       (``make tile-input-budget``); flat hold across tile edges of at least +5 ps at SS and FF
       is the proof.
     - The specification's budget arithmetic (Tile ports and budgets); ``own_flat_func_SS``
       and ``own_flat_func_FF`` across tile edges (``runs/pe_array_clock_03.rst``)
     - passed on fd6a0a4: +63.0 ps at SS and +16.4 ps at FF across tile edges; budget -15 ps
       against neighbour links at +9.2 ps (FF)
   * - DR-25
     - The top's worst setup path is the half-cycle scan link from a tile's lockup latch to the
       next tile's scan input, which the tile's own runs time only against the 4 ns shift
       budget; a downsizing, threshold swap or restitch that lengthens it breaks the top.
     - serious
     - The threshold swap keeps the flavour of the lockup latches, of every cell from them to
       the scan outputs and of every cell from the scan inputs to each chain's first register.
       A first swap that kept only the output side took the top's worst setup from +109.5 to
       +35.8 ps, at a scan input.
     - The top's setup at SS on the final layouts, in its flow report and its sign-off run
       (``runs/pe_array_clock_03.rst``)
     - passed on fd6a0a4: +120.8 ps at SS in the top's ``--only`` sign-off run, +109.9 ps in
       the flow
   * - DR-26
     - Changing clock-gate enables for power is RTL; with synchronous resets a gate closed
       during reset leaves its registers unreset, and the locked bench could gain no test for
       it.
     - serious
     - No clock-gate enable changes: the work on release 1.1 changes no RTL.
     - ``git diff 0b85ce2 -- rtl`` is empty
     - holds
