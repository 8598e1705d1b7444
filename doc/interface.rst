Pienza-PE interface
===================

This note defines what is seen at the ports and registers of ``pe_tile`` and ``pe_array``,
fully enough to verify from. The plan and the reasons behind it are in ``doc/spec.rst``.
Where two requests can meet on one address or resource, the outcome is stated, or the
order is declared free.

Engines and tags
----------------

The array is an 8 x 8 grid of engine positions with the north-east 4 x 4 quadrant (the
notch) left to the global buffer (GB). An engine has coordinates (X, Y), three bits each,
X counted from the west and Y from the south. Engines exist where X <= 3 or Y <= 3, which
gives 48 engines in twelve tiles.

Tile ``u_tile_x{tx}_y{ty}`` holds four engines:

========  ==========  ================
engine    corner      coordinates
========  ==========  ================
EE0       south-west  (2 tx, 2 ty)
EE1       south-east  (2 tx + 1, 2 ty)
EE2       north-west  (2 tx, 2 ty + 1)
EE3       north-east  (2 tx + 1, 2 ty + 1)
========  ==========  ================

A link word is 16 bits of data and an 8-bit tag. The tag is ``{x[2:0], y[2:0], ctx[1:0]}``.
The decode is total, so no tag is an error:

=======================  ======================================================
tag x, y                 meaning
=======================  ======================================================
x <= 3 or y <= 3         engine (x, y), node context ``ctx``
x = 4, y >= 4            GB channel y - 4 (0 to 3); ``ctx`` passes to the GB
x = 5 or 6, y >= 4       GB channel y (4 to 7); ``x`` and ``ctx`` pass to the GB
x = 7, y = 4 to 6        acknowledgement; its target is ``data[7:0]`` read as a tag
                         {x, y, node}; ``data[15:8]`` and ``tag[1:0]`` are ignored
x = 7, y = 7             broadcast; ``tag[1:0]`` is ignored and passes unchanged
=======================  ======================================================

A GB channel therefore has four result tags (channels 0 to 3) or eight (channels 4 to 7),
so a program can give every engine that stores through one channel a tag of its own, and
the GB places each word by its tag, whatever order the words arrive in. The workload does
this (see Workload link loads in the specification).

The target of an acknowledgement, after the member offset, must be an engine. The routers
do not check it, and an acknowledgement that names a position in the notch would leave the
array through a GB channel.

Links and credits
-----------------

Each link runs one way. Data, tag and valid go from sender to receiver, and a one-cycle
credit pulse goes back for every input-buffer entry the receiver frees. The sender keeps a
count of free entries (its credits).

* Each router input has a data buffer of ``BUF_DEPTH`` = 6 words and an acknowledgement
  buffer of ``BUF_DEPTH`` + 1 = 7 targets, and grants 7 credits in all. A sender sends a
  data or broadcast word only while it holds at least 2 credits, and an acknowledgement
  while it holds at least 1. Data words therefore never fill more than 6 entries, one
  credit always stays free for an acknowledgement, and an acknowledgement never waits
  behind data words in a buffer. Acknowledgements thus reach their engine even while
  every data buffer on their path is full of broadcast words that wait for a stream
  buffer.
* At every router output, acknowledgements waiting in a buffer are served before
  broadcast and data words, round-robin among the inputs, so an open broadcast stream
  cannot hold them back.
* A router keeps only the target of an acknowledgement and forwards it as tag
  ``{3'd7, 3'd4, 2'd0}`` with data ``{8'd0, target}``.
* The local port has the same two lanes, of 2 entries each. ``inj_ready`` follows the lane
  that the offered word would enter, so the engine's acknowledgements never wait behind
  its own results.
* Credit pulses are never merged. Each receiver input counts the credits it owes (7 at
  reset, plus one for every word that leaves either buffer) and, once it may return
  credits, sends one pulse a cycle while that count is above zero. A word that leaves a
  buffer before the input may return credits returns none.
* The GB follows the sender rule on ``gb_in``: a data or broadcast word needs at least 2
  credits and an acknowledgement at least 1. It may grant at most 7 credits on each
  ``gb_out`` channel. No acknowledgement is ever routed to a GB channel.
* Every sender leaves reset with zero credits. This holds for router outputs, for the GB
  side of ``gb_in`` and for the array side of ``gb_out``.
* A receiver drops every word, and a sender ignores every credit pulse, that arrives before
  it has been out of reset for 8 cycles. Words and credits from a neighbour that has not
  yet been reset are thereby discarded, so even a one-cycle core reset, which reaches the
  tiles up to 5 cycles apart, leaves every credit count exact. A router counts these
  cycles from the release of the tile's reset register.
* A receiver returns its initial credits, one pulse a cycle, only after it has been out of
  reset for 16 consecutive cycles and holds its coordinates. The two ends of a link leave
  reset up to 7 cycles apart (four chain stages and the GB's window of one cycle each
  way), so by then the sender's own 8-cycle window has closed and it counts them. A tile
  drives its first initial credit pulse at the 17th edge after ``rst_n`` is first sampled
  high, or at the second edge after the edge that samples its COORD word if that is later.
* The GB follows both reset rules on its side.
* Every mesh port of a tile is registered at the tile boundary. Router outputs and credit
  outputs leave from registers, and inputs (data, tag, valid and credit) are captured in a
  port register before use.
* The input buffers cover the credit round trip of a tile-to-tile link, so a link carries
  one word every cycle. A word crosses a tile, port to port, in at most 4 cycles without
  contention (see Routing).
* Outer-edge lanes that face no tile and no GB channel are tied off at the top, with valid
  and credit held at 0.

Lanes
~~~~~

Each tile edge carries two lanes. Lane ``l`` of edge ``E`` uses ``E_*_data[16l+15:16l]``,
``E_*_tag[8l+7:8l]``, ``E_*_valid[l]`` and ``E_*_credit[l]``.

=====  ======  ======
edge   lane 0  lane 1
=====  ======  ======
west   EE0     EE2
south  EE0     EE1
east   EE1     EE3
north  EE2     EE3
=====  ======  ======

Routing
-------

Each engine has a micro-router with ports N, E, S, W and local. A word that arrives at an
empty lane of its input and whose outputs have room and are wanted by no buffered word
leaves in the cycle it arrives, through the router's output register, so a hop takes one
cycle. A straight tile crossing then takes 3 cycles port to port (the tile's port
register and two routers) and one that turns inside the tile 4. Otherwise the word is
buffered and competes from the next cycle on (see Arbitration), which adds one cycle at
that router. A word from the local port always passes through its buffer.

Unicast to engine (dx, dy) at router (x, y) is negative-first:

1. west while dx < x,
2. then south while dy < y,
3. then east while dx > x,
4. then north while dy > y,
5. then eject.

A path between two engines of the L never enters the notch.

A word for GB channel c is routed negative-first to the channel's exit engine, which is
(3, 4 + c) for channels 0 to 3 and (c, 3) for channels 4 to 7, whichever of its codes it
carries. Only there does it turn
east (channels 0 to 3) or north (channels 4 to 7) into the notch. An acknowledgement is
routed negative-first to the engine named in its data and delivered there on the ack port.

Broadcast tree
~~~~~~~~~~~~~~

Broadcast words enter the array only through GB channel 7, at engine (7, 3). They are
ejected into the stream buffer of every engine whose stream enable is set (see Instructions)
and forwarded over one fixed spanning tree: west along row 3, and from every
engine of row 3 south to row 0 and, in columns 0 to 3, north to row 7.

==========================  ===========================================
router                      forwarded to
==========================  ===========================================
(7, 3), from the notch      W, S
y = 3, x < 7, from E        W if x > 0, S, N if x <= 3
y < 3, from N               S if y > 0
y > 3, from S               N if y < 7
==========================  ===========================================

Every turn of this tree (south to west, west to south, west to north) is one that
negative-first routing also allows, so broadcast and unicast words together cannot form
a cycle of full buffers. A broadcast-coded word that arrives on any other GB channel, or
at a router from a port that is not on the tree, is discarded at that router: it is
removed from the input buffer, its credit is returned, and it goes nowhere.

A broadcast word moves only in a cycle in which every one of its outputs has a credit and,
where its stream enable is set, the stream buffer has room. It is never split over two
cycles. An engine whose stream enable is clear forwards broadcast words along the tree
without ejecting them, so an engine that runs no stream-consuming node never holds the
stream back.

Arbitration
~~~~~~~~~~~

Each cycle, acknowledgements at the heads of their buffers take their outputs first,
round-robin per output, and need one credit. Broadcast words are then served in the fixed
order N, E, S, W, each taking all of its outputs or none. Unicast words and the local
inject then take the remaining outputs, round-robin per output. A word that arrives at an
empty buffer may leave in its arrival cycle only on outputs that no buffered word wants.
Words are single flits, so nothing is held from one cycle to the next. Data words from one
input to one output stay in order, and so do acknowledgements, but an acknowledgement may
overtake data words.

Eject
~~~~~

* A data word for the engine's own coordinates is written into context ``ctx`` through the
  operand store's load port. It waits in its router buffer only in a cycle in which a
  fan-out from the cluster leader writes that load port (see Clusters).
* An acknowledgement is always accepted.
* A broadcast word goes to the stream buffer, if the stream enable is set, and waits while
  the buffer is full. It then holds
  every word behind it in its input buffer.
* The eject, acknowledgement and stream outputs of the router are registered. A word held
  at the eject waits in that register, and the words behind it wait in the buffer.

While a broadcast stream is open, a data word that a node popping that stream waits for
must not use a link of the tree. Otherwise the stream buffer fills, the broadcast word
holds the tree link, and nothing moves again (a program rule found by the link model).
Acknowledgements are exempt, since they never wait behind data words (see Links and
credits).

A broadcast-coded word injected at an engine's local port goes only to that engine's own
stream buffer, and is discarded if the stream enable is clear.

A channel-word count covers every word that leaves the tile through a GB port, words that
only pass through the tile included.

Engine
------

Operand store
~~~~~~~~~~~~~

``OPERAND_DEPTH`` entries of 16 bits (16 in this build; 8 to 32 are supported). Store
addresses in instructions and configuration are five bits, taken modulo ``OPERAND_DEPTH``.
The store has two FU read ports, a read port for FLOW and ST, an FU write port (W stage,
also used by configuration) and a load write port. When the FU and the load port write one
entry in the same cycle, the load word is stored and the FU result is lost. Programs must
avoid this.

Contexts
~~~~~~~~

Every engine has four contexts, written by configuration:

=======  ======  ===========================================================
bits     field   meaning
=======  ======  ===========================================================
31:27    base    first entry
26:21    length  entries (1 to 32)
20       shared  fanned out to every member when the leader ejects into it
19:12    tag     producer to acknowledge when the context is freed
11       ack     send that acknowledgement
=======  ======  ===========================================================

A fill pointer per context starts at 0. A word for a context that no node owns is stored
like any other and counts for no node, which is how operands can be loaded from the GB. A word for context c is written at
``(base + fill) mod OPERAND_DEPTH``, and the pointer steps, wrapping at ``length``. When
the owning node finishes an instance's CAL stage, the context is freed: the fill pointer
returns to 0 and, with ``ack`` set, an acknowledgement word goes to the producer. Its tag is
``{3'd7, 3'd4, 2'd0}`` and its data ``{8'd0, producer tag}``.

When a context is freed in the same cycle as a word is loaded into it, the word is
written at the old position and the fill pointer restarts at 0. A context must not be freed
again before its previous acknowledgement has left the engine; a second free in that window
sends only one acknowledgement.

A producer sends the words of instance i + 1 to a consumer's context only after that
context's acknowledgement for instance i has arrived, so an eject never finds a context in
use. Each producer of a node writes its own context, which fixes the entry every arrival
lands in, whatever their order.

Stream buffer and instruction store
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stream buffer holds four 16-bit words from broadcasts and is read only by the FU
(B operand). The instruction store holds eight 32-bit instructions, written by
configuration. A block wraps from entry 7 to entry 0. In a cluster only the leader's
store is read.

Instructions
~~~~~~~~~~~~

=======  ======  ===============================================================
bits     field   meaning
=======  ======  ===============================================================
31:28    op      operation
27       last    last instruction of its block
26:22    rep     repeats minus one (1 to 32 operations)
21       inc     A and B store addresses step each repeat, and so does dst when
                 an ALU result goes to the store; a routed result keeps its tag
20:16    a       store address of A; first word of a SEND
15       bs      B is popped from the stream buffer, one word a repeat
14       keep    MAC: no drain at the end; the sum carries into the next MAC
13:9     b       store address of B
8        route   result goes to the router with tag ``dst``, else to the store
7:0      dst     store address (bits 4:0) or tag
=======  ======  ===============================================================

=====  =======  ====================================================================
op     name     operation
=====  =======  ====================================================================
0      NOP      rep + 1 idle issue cycles
1      ADD      a + b, 16-bit wrap
2      SUB      a - b
3      SHL      a << b[3:0]
4      SHR      a >>> b[3:0] (arithmetic)
5      LT       1 if a < b (signed), else 0
6      MAX      signed maximum
7      MAC8     acc += sext(a[7:0]) * sext(b[7:0]), 32-bit wrap; drain gives
                sat16(acc >>> OUT_SHIFT) and restarts acc at 0
8      MACBF    BF16 a times BF16 b, exact into FP32, added with RNE into partial
                sum p[j mod 3], j counting repeats since the last drain; drain gives
                bf16_rne(fp32_add(fp32_add(p0, p1), p2))
9      SEND     rep + 1 store words from a, a + 1, ... to tag ``dst``
10-15  (none)   behave as NOP
=====  =======  ====================================================================

* CAL blocks run ops 0 to 8, and a SEND there is a NOP. FLOW and ST blocks run SEND, and
  every other op there is a NOP.
* An instruction with ``bs`` set waits in the issue stage while the stream buffer is
  empty, and holds the engine's issue for every node of the cluster while it waits. FLOW
  and ST blocks run on. A program therefore grants a stream-popping node only while its
  stream is open.
* A MAC instruction drains at its end unless ``keep`` is set. The drain costs no issue
  slot, so back-to-back dot products run at one MAC a cycle. INT8 and BF16 accumulations
  must not be interleaved.
* ``OUT_SHIFT`` (0 to 31) is an engine setting written by configuration. Every engine of
  a cluster drains with its own setting.
* The stream enable is the engine's other setting, written with ``OUT_SHIFT``. Reset clears
  it. Only an engine with the enable set takes broadcast words into its stream buffer, so a
  program sets it at every engine that runs a node popping the stream, and leaves it clear
  elsewhere (see Broadcast tree).
* Store addresses are reduced modulo ``OPERAND_DEPTH`` when an instruction or a
  configuration word is loaded, and stepping wraps at ``OPERAND_DEPTH``. A configuration
  preload wins over a W-stage write to the same entry in the same cycle.
* An engine injects acknowledgements first, then routed results, then SEND words. The
  order between these sources is otherwise free, except that a node's acknowledgements
  leave only after all of its routed results, because its contexts are freed only once
  none of its results is in flight.
* A BF16 drain result leaves after ALU results issued after it, so results of one engine
  are not in issue order.
* An instruction that behaves as a NOP neither waits for the stream buffer nor pops it,
  and neither does a SEND. SEND steps its address every word whatever ``inc`` says.
* Writing a context by configuration resets its fill pointer.
* The store has no forwarding or interlock. An instruction that reads an entry written at
  an earlier instruction's W stage must issue at least 6 cycles after the writing repeat,
  and at least 14 cycles after the last repeat of a MACBF that drains into the store.

Arithmetic
~~~~~~~~~~

* FP32 and BF16 subnormal inputs and results are flushed to zero, keeping the sign.
* Every FP32 add rounds to nearest even. An exact cancellation gives +0.
* inf - inf and inf * 0 give NaN, and a NaN input gives NaN. NaN is always canonical:
  0x7FC00000 in FP32 and 0x7FC0 in BF16.
* The BF16 product is exact in FP32, except that an exponent overflow gives infinity and a
  result below the normal range gives a zero of the product's sign.
* ``bf16_rne`` keeps the top 16 bits of the FP32 value, rounding to nearest even on the
  lower 16. A carry out of the largest finite value gives infinity.
* ``sat16`` clamps to -32768 and 32767.

The FU pipeline is I, X1, X2, X3, X4, W. ALU and MAC8 results are written at W, five
cycles after I. A BF16 drain result leaves the drain adder 12 cycles after the I stage of
the instruction's last repeat. When that cycle is taken by an ALU or MAC8 result, the drain
result waits one cycle in a holding register, and the FU delays a later issue only if that
register would still be full, or while a routed result waits at W for the router to take the
engine's earlier words. BF16-only and INT8-only streams therefore never stall while the router
takes the engine's words.

Clusters and scheduling
-----------------------

Mode word
~~~~~~~~~

========  ==================================================
MODE      clusters
========  ==================================================
0         four clusters of one
1         EE0 leads EE0 and EE1; EE2 leads EE2 and EE3
2         EE0 leads all four
3         as 0
========  ==================================================

The mode word may change only while every scheduler of the tile is idle. It is decoded into
the mode-set selects S1 to S8, which choose each engine's instruction source and load-port
fan-in source:

======  ===========================  ============
select  meaning                      set in MODE
======  ===========================  ============
S1      EE1 issues from slot 0       1, 2
S2      EE2 issues from slot 0       2
S3      EE3 issues from slot 2       1
S4      EE3 issues from slot 0       2
S5      EE1 fan-in from EE0          1, 2
S6      EE2 fan-in from EE0          2
S7      EE3 fan-in from EE2          1
S8      EE3 fan-in from EE0          2
======  ===========================  ============

Member offset
~~~~~~~~~~~~~

An engine's member index is ``m = EE index XOR leader's EE index``. Every word a member
injects is adjusted by m:

==================  ================================================
destination         adjustment
==================  ================================================
engine              x + m[0], y + m[1]
GB channel          tag[1:0] + m (mod 4); x and y unchanged
acknowledgement     producer tag in data: x + m[0], y + m[1]
broadcast           none
==================  ================================================

Shared contexts
~~~~~~~~~~~~~~~

When the leader of a cluster of more than one engine ejects a word into a context that it
marks shared, the word is written in the same cycle into that context at every member and
counts as an arrival at each. The fan-out is written one cycle after the leader's router
ejects the word, in the same cycle at the leader and at every member. A private word
waiting at a member's eject waits while fan-outs continue, so the fan-out is written
first. A private word reaches only the
engine it addresses, the leader included.

Kernel table
~~~~~~~~~~~~

Each cluster has one scheduler, the one at its leader's slot. A scheduler tracks four
nodes, each with a kernel entry:

=======  ================================================================
bits     field
=======  ================================================================
31:24    instances (0 leaves the node unused)
23:21    CAL block address
20:18    FLOW block address
17       FLOW enable
16:14    ST block address
13       ST enable
12:7     operands: words each member receives per instance
6:3      context mask: contexts the node owns
2:0      acknowledgements each member waits for before every FLOW but the first
=======  ================================================================

Node stages
~~~~~~~~~~~

A node moves through IDLE, WAIT, CAL, DRAIN, FLOW, ST and DONE.

1. START moves every node with instances > 0 of the schedulers at the current mode's leader
   slots to WAIT, with its arrival count per member set to ``operands`` and its
   acknowledgement count at 0. Other nodes, and every entry of a slot that leads no
   cluster, stay IDLE. START loads each node's instance count from its kernel entry, which
   keeps its value, so a node runs again at every START until its entry is rewritten.
2. A word written into a context counts as an arrival for the node that owns the
   context, at that member. The node may enter CAL once every member's count is 0.
   Words that arrive before START, or while their node is in CAL or DRAIN, are not
   counted. The acknowledgement rule keeps producers from sending in those windows, and a
   producer must not send its first words before the consumer's tile has started.
3. Every cycle the scheduler grants at most one node in CAL, lowest index first, when the
   cluster can take an instruction. A grant fetches one instruction from the leader's
   store, and every member issues it in the same cycle. A node can be granted in
   consecutive cycles within its CAL block, and one-instruction instances of different
   nodes issue back to back. A node's next instance waits for its DRAIN (about 18 cycles
   from its last MAC to its next issue), so a dot product of 16 MACs keeps the FU busy
   every cycle only with at least two other nodes ready to fill that gap. The workload
   uses four nodes an engine for this reason.
4. After the last CAL instruction is granted the node waits in DRAIN until none of its
   operations is in issue or in any member's FU. Its contexts are then freed at every
   member, and its arrival counts are reloaded, so words that arrive from then on count
   for the next instance.
5. FLOW, if enabled, waits until every member's acknowledgement count is 0, loads the
   counts with the kernel's value as its block starts, and runs its block. Loading at the
   start lets an acknowledgement that comes back during the block count. ST, if enabled,
   runs its block. FLOW and ST of different nodes share one fetch port, lowest node first,
   and a block runs to its end before another starts. A block ends when its last
   instruction has been handed over and every member's send unit is idle.
6. At the end of an instance the loaded instance count drops by one. At zero the node is
   DONE and one node-done event is reported. Otherwise it goes to CAL at once if no arrival
   is missing, else to WAIT.

An acknowledgement for node n decrements that member's count for n, stopping at 0, so an
acknowledgement that arrives while the count is 0 is lost. A consumer acknowledges only
words that it has received, so this happens only to a program that breaks the rules.

Completion counts node-done events and words, not acknowledgements, so an acknowledgement of
the last task can still be on its way at done. One that reached its producer after that
producer's first FLOW of the next task had loaded its count would release that FLOW early.
The host therefore waits at least 2,900 ``core_clk`` cycles between done and the next START.
Alone, an acknowledgement crosses the longest path (14 hops and 6 tile ports) in 25 cycles,
and each of the other acknowledgements that can be in flight at done (at most 191, four an
engine) holds it for at most one cycle at each of the 15 routers on that path.

Tile reset
----------

``rst_n`` is registered once at the tile's port, and that register resets the tile and
drives ``rst_n_out``. The rest of the tile therefore leaves reset one edge after ``rst_n`` is
first sampled high, and enters it one edge after ``rst_n`` is first sampled low, so its
outputs may stay valid for that one edge. The chain input stage follows ``rst_n`` itself,
so a chain word sampled at the first edge with ``rst_n`` high is taken.

A reset clears the schedulers (every node IDLE, kernel entries at 0 instances), the credit
counters, buffers, fill pointers, stream enables, ``OUT_SHIFT``, MODE and the coordinates.
The instruction stores, contexts and operand stores have no reset value, so a program writes
every entry that it uses before START.

Configuration chain
-------------------

Each column has one chain of 32-bit words with a valid bit, moving one tile a cycle from
south to north. Every tile forwards every word one cycle later, except a COORD word that it
consumes. The reset travels with the chain: ``rst_n_out`` is ``rst_n`` registered once, and
the same register resets the tile.

A transfer is a header word followed by ``count`` data words. Every tile tracks the framing.

=======  ========================================
bits     header field
=======  ========================================
31:28    kind
27:26    row of the tile in its column
25       all rows of the column
24:23    engine, or scheduler slot
22:16    first entry
15:8     count of data words
7:0      immediate
=======  ========================================

=====  =======  ============================================================
kind   name     effect
=====  =======  ============================================================
0      COORD    immediate[3:2] = tx, [1:0] = ty; no data; taken and removed
                by the first tile that has no coordinates
1      ISTORE   data words into the engine's instruction store
2      KERNEL   data words into kernel entries of the scheduler slot
3      CONTEXT  data words into the engine's contexts
4      OPSTORE  data[15:0] into the engine's operand store
5      MODE     immediate[1:0] is the mode word
6      START    starts the task in the addressed tiles
7      ENGCFG   immediate[4:0] is the engine's OUT_SHIFT, immediate[5] its
                stream enable
8-15   (none)   ignored with their data words
=====  =======  ============================================================

A tile applies a transfer addressed to its row, or to all rows, and applies nothing before
it holds its coordinates. The count field of a COORD word is ignored, so the framing stays
the same in every tile. Entry indices wrap at the size of their target (8 instructions, 4
kernel nodes, 4 contexts, 32 operand-store entries). Fields and bits that a kind does not
use are ignored (header fields, immediate bits above those defined, context-word bits 10:0,
OPSTORE data bits 31:16 and the data words of kinds 5 to 7). A transfer of kinds 1 to 7
addressed to a tile with any node outside IDLE and DONE is refused as a whole: nothing is
written and one refusal event is reported.

Status path
-----------

Each column has one status path of 8-bit events with a valid bit, moving north to south. A
tile forwards the event from ``sts_in`` one cycle later and inserts its own only into an
empty slot. Counts build up in wide counters and are sent in chunks of up to 63. A full
chunk is sent at once, and a partial one after 15 cycles without a new word, counted from
the cycle after the last word. A partial channel-word chunk is therefore on ``sts_out`` 18
cycles after the last word that it counts left through the GB port, or later if another
event takes its slot. A tile inserts at most one event of its own every second cycle, and a
node-done event follows its node's end by one cycle, so a task's completion can trail its
last word by about 25 cycles. A tile sends the stored-word count of its engines before any
node-done event that follows those words, so that the tracker never sees a node done while
its stored words are uncounted.

==========  ======================  =============================================
bits 7:6    event                   bits 5:0
==========  ======================  =============================================
00          stored words            words injected with a GB destination
01          node done               0
10          channel words           words that left through the tile's GB ports
11          configuration refused   0
==========  ======================  =============================================

Top ports
---------

=================  =====  ======  ================================================
port               dir    clock   use
=================  =====  ======  ================================================
core_clk           in             850 MHz, tiles and most of the strip
fab_clk            in             500 MHz, asynchronous to core_clk, AHB side
core_rst_n         in     async   core domain reset, active low
fab_rst_n          in     async   fabric domain reset, active low
ahb_*              both   fab     32-bit AHB-Lite slave
irq                out    fab     task done and enabled, from a fab_clk register
gb_in_*            in     core    channel c: data[16c+15:16c], tag[8c+7:8c], valid[c]
gb_in_credit       out    core    one per channel
gb_out_*           out    core    same layout as gb_in
gb_out_credit      in     core    one per channel
scan_en            in             shift enable; also the clock gates' test enable
scan_mode          in             bypasses the reset synchronisers
scan_in, scan_out  both           18 chains
=================  =====  ======  ================================================

GB channels 0 to 3 are the east lanes of ``u_tile_x1_y2`` (lanes 0 and 1) and
``u_tile_x1_y3``. Channels 4 to 7 are the north lanes of ``u_tile_x2_y1`` and
``u_tile_x3_y1``. No channel takes a word while the core domain is in reset, because its
credits are 0 then.

Registers
---------

The AHB-Lite slave runs on ``fab_clk``. Transfers cross into ``core_clk`` through an
asynchronous FIFO with Gray pointers, and read data comes back through a second one. Writes
are posted while the request FIFO has room. Reads hold ``ahb_hreadyout`` low until the data
returns. The slave decodes ``HADDR[11:2]``. Unmapped addresses read 0, ignore writes and
answer OKAY. Write-only registers read 0, and bits that the table does not name read 0 and
ignore writes. A transfer with HSIZE other than 32 bits is answered with ERROR. A write
answered with ERROR has no effect. A core reset returns every register to 0.

=============  ==============  ======  ==================================================
offset         name            access  meaning
=============  ==============  ======  ==================================================
0x000          ID              RO      0x50450100
0x004          CTRL            WO      bit 0 START: START to every tile, counters cleared
0x008          STATUS          RO/W1C  bit 0 busy, bit 1 done (W1C), bit 2 refusal seen (W1C)
0x00C          IRQ_EN          RW      bit 0 enables ``irq``
0x010          EXPECTED_NODES  RW      node-done events that complete a task
0x014          NODES_DONE      RO      node-done events since START
0x018          STORED_WORDS    RO      sum of stored-word counts
0x01C          CHANNEL_WORDS   RO      sum of channel-word counts
0x020          CFG_ERRORS      RO      refusal events
0x100 + 4 col  CFG_PUSH        WO      one chain word into column ``col``'s head FIFO
=============  ==============  ======  ==================================================

START is queued in every column's head FIFO behind the CFG_PUSH words written before it,
so it reaches each tile after them. START clears NODES_DONE, STORED_WORDS, CHANNEL_WORDS and
CFG_ERRORS (not done or the refusal-seen bit, which only a write of 1 clears). Events that
arrive in the cycle of START are dropped. The counters are 32 bits wide and wrap.

A task completes when it is busy, NODES_DONE equals EXPECTED_NODES and STORED_WORDS equals
CHANNEL_WORDS, so EXPECTED_NODES = 0 completes in the cycle after START. Completion clears
busy and sets done, and ``irq`` is done AND IRQ_EN. Because the channel count is taken where
the words leave the array, ``irq`` cannot rise while stored words are still on their way to
the GB. A word that the GB addresses to a GB channel crosses the array and counts in
CHANNEL_WORDS but never in STORED_WORDS, so the GB must not send such words while a task
runs.

After core reset the chain head of each column sends one COORD word per tile, row 0 first,
and only then words from its FIFO.

Resets
------

Each domain has its own asynchronous reset, synchronised with a ``scan_mode`` bypass.
All other logic resets synchronously, at a clock edge. A reset of either domain may assert
at any time, also during the handshake of an earlier reset.

The reset handshake across the crossing and the outcome of a transfer in each of its
phases are given in ``doc/spec.rst`` (Resets of one domain). Until the handshake has
completed, the slave answers every transfer with ERROR, from the first ``fab_clk`` edge at
which the reset pin is high until the handshake has completed in both domains.
