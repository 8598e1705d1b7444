Link protocol models
====================

The mesh link protocol is model-checked in Murphi. Two models cover it. The message model
looks at one shared link pair as a set of messages that may be delayed by any amount, so it
covers every latency of the real links. The pipeline model steps three routers cycle by
cycle, with their two lanes per input, route tables, allocation, pass-through, output
registers, credit counters and tile port registers, so it covers the exact timing of
credits, reset release and throughput. Both run under ``make model``, and each takes well
under five minutes. The note Formal models gives the commands.

The rules they check are those of the Pienza-PE interface, sections Links and credits,
Routing, Broadcast tree, Arbitration and Eject, and of the scheduler's acknowledgements in
section Clusters and scheduling.

Message model
-------------

``formal/link_messages.m`` holds two routers joined by a link pair. Link L carries words
from the upstream router to the downstream one and link K carries words back. Each
receiver input has a data buffer of 2 words and an acknowledgement buffer of 3, and grants
3 credits. A data or stream word needs 2 credits to be sent and an acknowledgement 1. Both
ends of each link leave reset up to 7 cycles apart.

The model has two start scenarios:

* Main. Producer A injects at the upstream router. Producer D and the GB share its west
  input, so unicast and broadcast words share one buffer and link L. The downstream engine
  runs three nodes. Node C takes one word from A and one from D in contexts of their own
  (the case of DR-7). Node E takes one word from D and may wait any time before it
  calculates (the slow consumer). Node B takes one stream word an instance.
* Trapped acknowledgement. Node B pops one of five stream words an instance and its FLOW
  sends a result over K to node F upstream. From its second instance on, the FLOW waits for
  F's acknowledgement of the previous result, which comes back over L, the stream's link.

In both, a producer sends instance i + 1 to a context only after that context's
acknowledgement, and acknowledgements are always accepted. Reset release and the initial
credits are timed by a clock rule. Every other rule may fire any number of times between
two ticks.

A message that a state does not expect stops the check: a word for a live context, an
acknowledgement that no producer waits for, a word that reaches a receiver in its first 8
cycles out of reset, and a buffer or credit counter that overflows. Each context checks
that its words arrive in instance order, once each. Credits are conserved on both links
once the receiver has returned its initial credits, and data words never hold more than
the data buffer. The liveness property requires that every instance of every node can
still complete from every reachable state, which excludes deadlock.

Pipeline model
--------------

``formal/router_pipeline.m`` holds engine (5,3) of one tile and (6,3) and (7,3) of the
next, with GB channel 7 above (7,3). This is the smallest row on which requests collide at
an output, the broadcast stream enters from the notch, acknowledgements share a link with
it, and a link crosses a tile edge. Each cycle follows the RTL:

* acknowledgements at the heads of their lanes take their outputs first, round-robin per
  output, with one credit;
* broadcast heads take all their outputs or none, in the order N, E, S, W, local, and
  unicast heads then take the remaining outputs round-robin, each with two credits;
* a word that arrives at an empty lane passes straight to the output registers when no
  buffered head wants its outputs and they have room, earlier ports first, else it is
  written into its lane;
* heads and passing words with an empty route are dropped, with their credit;
* each input returns one credit a cycle while it owes any, counting both lanes;
* tile port registers sit on data into a tile and on credit into the sending tile, and the
  GB has its own output, credit and input registers and keeps the same rules;
* words and credit pulses that reach a router or the GB in its first 8 cycles out of
  reset are dropped, and initial credits start after 16 cycles with coordinates.

The model has five scenarios:

==========================  ============================================================
scenario                    traffic
==========================  ============================================================
mixed traffic               three broadcast words, two stores from (5,3), two stores and
                            a word for (5,3) from (6,3), two words and an acknowledgement
                            from (7,3); each source starts 0 to 3 cycles late, and the
                            (5,3) eject and the (6,3) stream buffer may refuse in any cycle
reset release               one word from each source, with the two tiles and the GB
                            released up to 7 cycles apart, coordinates at release or 10
                            cycles after it
stream                      12 words from (6,3) to (5,3) across the tile edge, no
                            back-pressure
stream with back-pressure   the same with the (5,3) eject refusing in any cycle
reset in mid-traffic        eight words from each of (6,3), (7,3) and the GB, then a
                            one-cycle reset that reaches the three domains up to 7
                            cycles apart, at one of four moments
==========================  ============================================================

It checks that every word reaches every sink it was sent to, once and in order, that no
buffer or counter overflows, that no data word leaves on a link's last credit, that no
output takes two words in a cycle, that credits are conserved on all six modelled links
once both ends have left the same reset and its first 8 cycles, and that the edge link
carries a word every cycle in the stream scenario. After a reset in mid-traffic, no word
sent before a reset may be delivered after it. Liveness again excludes deadlock. Cover
properties show that the model reaches the cases it is meant to test:

=============================================================================  ======
cover                                                                          states
=============================================================================  ======
two unicast heads want (6,3) west                                              1,024
broadcast and unicast heads at (6,3) both want west                            3,058
broadcast head at (6,3) waits for the stream buffer while west has credit      2,464
acknowledgement waits at (7,3) while west holds one credit                     32
(6,3) west holds one credit, kept for acknowledgements                         2,569
input buffer of (5,3) east full                                                11
a word leaves a buffer during the initial credits                              803
=============================================================================  ======

Decisions
---------

The models settled the following points of the router and the link rules.

* Each input has a data buffer of ``BUF_DEPTH`` = 6 words and an acknowledgement buffer of
  7 targets, and grants 7 credits. A data or broadcast word needs 2 credits and an
  acknowledgement 1, so an acknowledgement always finds a credit once the link's earlier
  words have moved, and never waits behind data words (see the first counterexample).
* Acknowledgements are served before broadcast and data words at every output. With
  broadcast words first, a running stream that takes a tree link every cycle would hold an
  acknowledgement on that link for as long as the stream runs.
* A credit spent in cycle t can be spent again in cycle t + 6 on a tile edge link when the
  word waits in the buffer: the sender's output register, the receiving tile's port
  register, the buffer head, the receiver's credit register, the sending tile's credit port
  register and the counter update. Six data entries keep the link at one word a cycle, and
  the seventh credit is the acknowledgements' own.
* The route is computed when a word arrives and is stored with it, which keeps the route
  compare out of the allocation of buffered words.
* A word that arrives at an empty lane may leave in the same cycle, but only on outputs that
  no buffered head wants. The pass-through and the allocation of buffered words therefore
  never compete, and the late route of an arriving word stays out of the allocation. A
  word that cannot pass waits one cycle and then competes as a buffered head, so the
  pass-through cannot starve a buffered word nor be starved.
* A receiver counts the credits it owes: 7 at reset, plus one for each word that leaves
  either lane. Once released it sends one pulse a cycle while the count is above zero.
  Pulses are never merged (see the second counterexample).
* Words and credit pulses in a router's first 8 cycles out of reset are dropped, and the
  initial credits wait for 16 cycles and the coordinates. With 7 cycles of skew the
  pipeline model passes with a one-cycle reset and fails without the 8-cycle window (see
  the third counterexample). It also passes with initial credits after 13 cycles and fails
  at 12, because the credit path has two registers, so 16 leaves 3 cycles of margin.
* At most one broadcast word is served a cycle. The fixed order N, E, S, W, local decides
  between two of them.
* An engine's acknowledgement count for a FLOW is loaded when the FLOW starts, not when it
  ends (see the fourth counterexample).
* The eject, acknowledgement and stream outputs are registered like the mesh outputs. The
  eject and stream registers hold their word while ``ej_ready`` or ``bc_ready`` is low, and
  the words behind it wait in the input buffer.
* The local port has a data lane and an acknowledgement lane of 2 entries each.
  ``inj_ready`` depends on the lane the offered word would enter, the reset and the
  coordinates. A broadcast-coded word from the local port goes to the engine's own stream
  buffer and nowhere else.
* A tile crossing takes 3 cycles port to port in a straight line and 4 when it turns
  inside the tile, one cycle in the port register and one in each router.

Counterexamples
---------------

Each counterexample below changed a rule of the specification and is a scenario that the
benches must run. Each one can be shown again by setting the named constant in the model.

``trapped_acknowledgement`` (``SHARED_ACKS`` in the message model)
  Under the earlier rule acknowledgements shared the data buffer and needed one credit like
  every word. In the trapped scenario, node B waits in its second FLOW for F's
  acknowledgement. The GB's next stream word fills the stream buffer, two more fill B's
  input buffer, and the acknowledgement finds no credit on L. B never pops again, and the
  liveness property fails (231,574 states). With the acknowledgement lane and the two-credit
  rule the same scenario completes. The benches run a node that pops a stream and waits for
  an acknowledgement that comes back along the tree while the stream buffers are full.

``credit_during_initial_burst`` (``MERGED_CREDITS`` in the pipeline model)
  On the internal link from (6,3) to (7,3), the sender gets its first credits, sends, and
  the receiver frees that entry while it is still returning its initial credits. A credit
  output that ORs the freed entry into the initial pulses loses one credit. The router
  bench resets, sends one word in the first cycle it can, then holds the receiver's eject
  and streams 20 more. Exactly 7 words must cross the link (six in the buffer and one in
  the eject register), on an internal link and on a tile edge link, with and without 7
  cycles of release skew.

``short_core_reset`` (``IGNORE`` 0 in the pipeline model)
  Tile B enters and leaves a one-cycle reset before the GB enters its own, up to 7 cycles
  later. The GB, still running, returns credits for words it pops and sends words on its
  old credits, and tile B would count them on top of the initial credits it gets after the
  GB's reset. Dropping words and credits in the first 8 cycles out of reset removes them.
  The top bench asserts a one-cycle core reset in mid-traffic with the GB released at each
  end of its window, then runs the credit audit on a GB channel and on a tile edge link.

``ack_during_flow`` (``ACKS_SET_AT_FLOW_END`` in the message model)
  Producer D's FLOW sends to C and then to E. C frees its context and acknowledges before
  D has sent its second word. Under the old rule the count of missing acknowledgements was
  set only at the end of the FLOW, so that acknowledgement met a count of 0, was lost to
  the saturation, and D waited forever for the next instance. The tile bench runs a
  two-consumer FLOW whose first consumer acknowledges within the FLOW, and checks that the
  next instance is sent.

``stream_blocks_operand`` (``STREAM_WAITS_FOR_ARRIVAL`` in the message model)
  Node B pops the stream buffer and also waits for a data word from D that travels behind
  the stream on link L. The stream buffer fills, the next stream word waits at the head of
  the input buffer, and D's word behind it never arrives, so B never pops again. The
  specification forbids that dependence for data words. Acknowledgements are exempt
  because of their own lane.

The seeded faults below are not design findings. They show that each model fails when the
rule it checks is broken.

======================================  ================  ===============================
fault                                   model             first failure
======================================  ================  ===============================
credits returned at once after release  message           credit conservation on L (735
                                                          states)
producer ignores acknowledgements       message           word written into a live
                                                          context (14,264 states)
words and credits counted at once       message           credit conservation on L (5,799
(``IGNORE`` 10, beyond the skew)                          states)
credits returned at once after release  pipeline          credit conservation on (6,3)
                                                          east
merged credit pulses                    pipeline          credit conservation on (7,3)
                                                          west
no 8-cycle window (``IGNORE`` 0)        pipeline          credit conservation on the GB
                                                          channel into (7,3)
initial credits after 12 cycles         pipeline          credit conservation on the GB
(``SETTLE`` 12)                                           channel into (7,3)
======================================  ================  ===============================

Results
-------

Both models ran with rumur 2025.02.02, compiled with ``cc -O2 -mcx16``, on 4 threads.

================  ==========  ============  ==========
model             states      rules fired   time
================  ==========  ============  ==========
message model     409,882     1,815,541     9 s
pipeline model    45,873      50,686        57 s
================  ==========  ============  ==========

What the models leave out
-------------------------

Message model:

* one link pair, with 2-entry data buffers and a 1-entry stream buffer, two instances a
  producer in the main scenario, and the upstream input of the GB and D without credits;
* reset only at start-up;
* the fan-out hold of the eject, which is covered by the delay any rule may take.

Pipeline model:

* one row of three routers, so the tree's columns, the spine's other engines and routing
  between all pairs of engines are left to the router and tile benches;
* outputs that leave the model always have room, only one acknowledgement is sent, and it
  targets (6,3);
* fixed coordinates after release, every stream enable set, and one reset in mid-traffic
  at four moments, with the traffic given above;
* the engine behind the ports: the eject and stream outputs only refuse, and FU
  scheduling is not modelled.
