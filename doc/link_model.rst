Link protocol models
====================

The mesh link protocol was model-checked in Murphi before the router RTL was written, and
again when the router gained its bypass and its ignore window. Two models cover it. The
message model looks at one shared link pair as a set of messages that may be delayed by any
amount, so it covers every latency of the real links. The pipeline model steps three
routers cycle by cycle, with their buffers, bypass, route tables, allocation, output
registers, credit counters and tile port registers, so it covers the exact timing of
credits, reset release and throughput. Both run under ``make model``, and each takes less
than five minutes. The note Formal models gives the commands.

The rules they check are those of the Pienza-PE interface, sections Links and credits,
Routing, Broadcast tree, Arbitration and Eject, and of the scheduler's acknowledgements in
section Clusters and scheduling.

Message model
-------------

``formal/link_messages.m`` holds two routers joined by a link pair. Link L carries data
from the upstream router to the downstream one and link K carries acknowledgements back.
Both links use credits, and both ends of each link leave reset up to 7 cycles apart.

* Producer A injects at the upstream router. Producer D and the GB share its west input,
  so unicast and broadcast words share one buffer and link L.
* The downstream engine runs three nodes. Node C takes one word from A and one from D in
  contexts of their own (the case of DR-7). Node E takes one word from D and may wait any
  time before it calculates (the slow consumer). Node B takes one stream word an instance.
* A producer sends instance i + 1 to a context only after that context's acknowledgement.
  Acknowledgements are always accepted.
* Reset release, the ignore window and the initial credits are timed by a clock rule. Every
  other rule may fire any number of times between two ticks.

A message that a state does not expect stops the check: a word for a live context, an
acknowledgement that no producer waits for, a word on the return link that is not an
acknowledgement, a word that reaches a receiver in reset or in its first 8 cycles out of
it, and a buffer or credit counter that overflows. A credit that reaches a sender in its
first 8 cycles is dropped. Each context checks that its words arrive in instance order,
once each. Credits are conserved on both links once the receiver has returned its initial
credits. The liveness property requires that every instance of every node can still
complete from every reachable state, which excludes deadlock.

Pipeline model
--------------

``formal/router_pipeline.m`` holds engines (2,3) and (3,3) of one tile and (4,3) of the
next, with GB channel 4 above (4,3). This is the smallest row on which requests collide at
an output, a broadcast enters from the notch, and a link crosses a tile edge. Each cycle
follows the RTL:

* the route of a word is computed as it arrives, with the broadcast orientation written at
  the entry router;
* the head of each input buffer bids for its outputs, and where a mesh buffer is empty the
  arriving word bids in its place;
* broadcast words take all their outputs or none, in the order N, E, S, W, local, and
  unicast words then take the remaining outputs round-robin;
* winners load the output registers and decrement the credit counters, and an arriving word
  that did not win is written into its buffer;
* each input returns one credit a cycle while it owes any, and a word that went straight
  through is owed like any other;
* a router or the GB drops every word and credit pulse that reaches it in its first 8
  cycles out of reset;
* tile port registers sit on data into a tile and on credit into the sending tile, and the
  GB has its own output, credit and input registers.

The model has six scenarios:

==========================  ============================================================
scenario                    traffic
==========================  ============================================================
mixed traffic               three broadcast words, two stores from (2,3), two stores and
                            a word for (2,3) from (3,3), two words and an acknowledgement
                            from (4,3); each source starts 0 to 3 cycles late, and (2,3)
                            eject and the (3,3) stream buffer may refuse in any cycle
reset release               one word from each source, with the two tiles and the GB
                            released up to 7 cycles apart, coordinates at release or 18
                            cycles after it
stream                      12 words from (3,3) to (4,3) across the tile edge, no
                            back-pressure
stream with one refusal     the same with the (4,3) eject refusing in one cycle of any
                            choice
stream with back-pressure   the same with the (4,3) eject refusing in any cycle
reset in mid-traffic        eight words from each of (3,3), (4,3) and the GB, then a reset
                            of 1 to 8 cycles that reaches the three domains up to 7 cycles
                            apart, at one of four moments; in one variant the (4,3) eject
                            refuses until 6 cycles before tile B enters reset
==========================  ============================================================

A reset of 8 cycles or more puts all three domains in reset together for at least one
cycle, which clears every register of the model, so it stands for every longer reset. The
variant with the held eject leaves (4,3) popping words from (3,3) and returning credits for
them in its last cycles before its reset, which is the latest that stale credits can reach
tile A.

It checks that every word reaches every sink it was sent to, once and in order, that
broadcast words carry the H orientation, that no buffer or counter overflows, that credits
are conserved on all six modelled links, and that the edge link carries a word every cycle
in both stream scenarios. A link between two reset domains is audited once both ends have
been out of reset for 8 cycles. A word or credit from before a reset that arrived later
would then break the sum. After a reset in mid-traffic, no word sent before a reset may be
delivered after it. Liveness again excludes deadlock. Cover properties show that the model
reaches the cases it is meant to test:

=============================================================================  ======
cover                                                                          states
=============================================================================  ======
two unicast words bid for (3,3) east                                           21
broadcast and unicast heads at (4,3) both want west                            396
broadcast head at (3,3) waits for the stream buffer while west has credit      786
input buffer of (4,3) west full                                                6
(3,3) east out of credits with a word waiting                                  61,035
a word leaves a buffer during the initial credits                              521
a word goes from its input straight to an output register                      52,622
a word finds its buffer empty, loses and is written                            2,418
a word from before a reset is dropped                                          3,467
a credit from before a reset is ignored                                        5,298
=============================================================================  ======

Decisions
---------

The models settled the following points of the router and the link rules.

* A word that arrives at a mesh input whose buffer is empty bids in the same cycle, and goes
  straight into the output register if it wins. Otherwise it is written into the buffer. The
  input owes a credit for it either way. The local inject always goes through its buffer.
* A word spends one cycle in each router and one in each tile port register. A tile
  crossing in a straight line passes two routers and takes 3 cycles from the port register
  to the output port. A crossing that turns inside the tile passes two or three routers and
  takes 3 or 4 cycles. Before the bypass these were 5 and 7.
* The route is computed on arrival, in the cycle the word bids. A lookahead route from the
  upstream router would need seven more bits on every link, which the link does not carry.
  Synthesis of the router alone at SS still meets the 1,176 ps clock by its layout estimate.
* Input buffers hold ``BUF_DEPTH`` = 6 words. A credit spent in cycle t can be spent again
  in cycle t + 5 on a tile edge link when the word goes straight through: the sender's
  output register, the receiving tile's port register, the receiver's credit register, the
  sending tile's credit port register and the counter update. Five entries would therefore
  carry a plain stream, but after a single refusal a word waits in the buffer for the rest
  of the stream, and the stream with one refusal then shows a bubble. The sixth entry covers
  that word. Internal links would need one entry less, but one depth serves every port.
* Every router input drops the words, and every router output the credit pulses, that
  arrive in the first ``IGNORE`` = 8 cycles out of reset. The GB does the same on its side.
  After a short reset these can only come from a neighbour that has not yet entered its
  own. With 7 cycles of skew the pipeline model passes at 8 and fails at 7 on a 1-cycle
  reset (held eject variant), so the window has no margin against that skew. The real
  skew is at most 6 cycles (a GB channel of ``u_tile_x1_y3``).
* A receiver returns its initial credits once it has been out of reset for ``SETTLE`` = 16
  cycles and holds its coordinates. The early end of a link must not send them before the
  late end has passed its own window, so ``SETTLE`` must be at least ``IGNORE`` plus the
  skew, less the registers on the credit path. The message model, whose links may take no
  time, passes from 15. The pipeline model passes from 13. With 8 both fail (see the
  fourth counterexample).
* A receiver counts the credits it owes: ``BUF_DEPTH`` at reset, plus one for each word
  that leaves the buffer or goes straight through. Once released it sends one pulse a
  cycle while the count is above zero. Pulses are never merged (see the second
  counterexample).
* At most one broadcast word is served a cycle, because every broadcast word needs the
  stream output. The fixed order N, E, S, W, local decides between two of them.
* An engine's acknowledgement count for a FLOW is loaded when the FLOW starts, not when it
  ends (see the first counterexample).
* The eject, acknowledgement and stream outputs are registered like the mesh outputs. The
  eject and stream registers hold their word while ``ej_ready`` or ``bc_ready`` is low, and
  the words behind it wait in the input buffer.
* The local port has a 2-entry inject buffer. ``inj_ready`` depends only on that buffer,
  the reset and ``coord_valid``. A broadcast-coded word from the local port goes to the
  engine's own stream buffer and nowhere else, which keeps the tag decode total.

Counterexamples
---------------

Each counterexample below changed a rule of the specification and is a scenario that the
benches must run. Each one can be shown again by setting the named constant in the model
to true, or the named constant to the value given.

``ack_during_flow`` (``ACKS_SET_AT_FLOW_END`` in the message model)
  Producer D's FLOW sends to C and then to E. C frees its context and acknowledges before
  D has sent its second word. Under the old rule the count of missing acknowledgements was
  set only at the end of the FLOW, so that acknowledgement met a count of 0, was lost to
  the saturation, and D waited forever for the next instance. The count is now loaded when
  the FLOW starts. The tile bench runs a two-consumer FLOW whose first consumer
  acknowledges within the FLOW, and checks that the next instance is sent.

``credit_during_initial_burst`` (``MERGED_CREDITS`` in the pipeline model)
  On the internal link from (2,3) to (3,3), the sender gets its first credit, sends, and the
  receiver pops that word while it is still returning its initial credits. A credit output
  that ORs the pop into the initial pulses loses one credit. The router bench resets, sends
  one word in the first cycle it can, then holds the receiver's eject and streams 20 more.
  Exactly ``BUF_DEPTH`` + 1 = 7 words must cross the link (six in the buffer and one in the
  eject register), on an internal link and on a tile edge link, with and without 7 cycles of
  release skew.

``stream_blocks_operand`` (``STREAM_WAITS_FOR_ARRIVAL`` in the message model)
  Node B pops the stream buffer and also waits for a word from D that travels behind the
  stream on link L. The stream buffer fills, the next stream word waits at the head of the
  input buffer, and D's word behind it never arrives, so B never pops again. The
  specification now forbids that dependence (see Changes). The benches run the allowed
  case: unicast words for a node that does not pop the stream share a tree link with a
  stream whose stream buffers are full, and must arrive once the FUs drain them.

``short_core_reset`` (``NO_IGNORE`` in the pipeline model)
  The tiles enter a 2-cycle reset 3 cycles before the GB and leave it before the GB has
  entered its own. The GB, still running, sends a word toward (4,3). Taken into the empty
  buffer, that word would be returned as a credit on top of the initial credits, so the GB
  would count one credit too many. Resets of 6 cycles or less failed in this way before, and
  the first rule was a minimum core reset of 16 cycles. The ignore window replaces it, and
  the model passes for every reset length from 1 cycle. The router bench resets the array
  in mid-traffic for 1 to 8 and 16 cycles, in chain order and with random skew up to 7
  cycles, and checks that nothing from before the reset is delivered after it and that
  every credit counter is back at its reset value once the array is quiet.

``initial_credits_ignored`` (``SETTLE`` 8 in either model)
  With the ignore window and initial credits after 8 cycles, the end of a link that leaves
  reset first sends its initial credits while the other end is still in its window, which
  drops them. In the pipeline model tile A leaves reset 7 cycles before tile B, and (4,3)
  keeps fewer than 6 credits on its west output. The initial credits now wait 16 cycles.
  In the router bench a GB that sends its initial credits after 8 cycles leaves the notch
  routers' outputs with 3 to 5 credits after a chain-ordered release.

The seeded faults below are not design findings. They show that each model fails when the
rule it checks is broken.

======================================  ================  ===============================
fault                                   model             first failure
======================================  ================  ===============================
credits returned at once after release  message           credit conservation on L (464
                                                          states)
producer ignores acknowledgements       message           word written into a live
                                                          context (34,591 states)
credits returned at once after release  pipeline          credit conservation on (2,3)
                                                          east (19,336 states)
credit pulses merged                    pipeline          credit conservation on (2,3)
                                                          east (31,347 states)
input buffer of 5 entries               pipeline          bubble on the tile edge link,
                                                          stream with one refusal
ignore window removed                   pipeline          credit conservation on the GB
                                                          channel into (4,3), 2-cycle
                                                          reset
ignore window of 7 cycles               pipeline          credit conservation on (3,3)
                                                          east, 1-cycle reset
initial credits after 8, 12 or 14       both              credit conservation, reset
cycles                                                    release with skew
======================================  ================  ===============================

Changes
-------

The working specification took these changes from the models.

* Scheduler, FLOW stage: FLOW waits until acknowledgements missing is 0 at every member,
  then sets it to the kernel's acks count at every member and runs its block.
* Links and credits: a receiver's credit pulses are never merged. It counts the credits it
  owes and, once released, sends one pulse a cycle while the count is above zero. A word
  that leaves its buffer during the initial credits is returned after them.
* Broadcast tree: while a broadcast stream is open, a word that a node popping that stream
  waits for (an arrival for it, or an acknowledgement its FLOW waits for) must not use a
  link of the tree. A broadcast word that waits for stream-buffer room holds every word
  behind it in its input buffer.

The bypass and the short reset need these further changes:

* Links and credits: every router input and the GB drop the words, and every router output
  and the GB drop the credit pulses, that arrive in the first 8 cycles out of reset. A
  receiver returns its initial credits only after 16 cycles out of reset, and with its
  coordinates.
* Resets: a core reset of any length is allowed. The 16-cycle minimum is withdrawn.
* Routing: a hop takes one cycle from arrival to output register where the input buffer is
  empty. A tile crossing takes 3 cycles in a straight line and at most 4 with a turn.

Results
-------

Both models ran with rumur 2025.02.02, compiled with ``cc -O2 -mcx16``, on 4 threads.

================  ==========  ============  ==========  ========
model             states      rules fired   time        memory
================  ==========  ============  ==========  ========
message model     905,890     3,891,643     26 to 34 s  89 MB
pipeline model    254,331     256,224       125 to 134  62 MB
                                            s
================  ==========  ============  ==========  ========

The message model grew from 638,690 states because coordinates may now arrive as late as 18
cycles, after the initial credits would be due. Most of the pipeline model's time goes to
the liveness proof. Trying every reset length from 1 to 16 cycles took 456,000 states and
253 s, so the lengths stop at 8, which stands for every longer reset. The held-eject variant
runs only at the latest of the four moments, where the most words wait. At the others it
added 160,000 states and left the 7-cycle window passing.

The first full message model took 891 s for 17.9 million states, because it kept an
absolute clock and every pair of release times. Only the skew matters, so it now starts
one end at age 0 and the other up to 7 cycles behind, and undefines an end's age once that
end has returned its credits. A first pipeline model with free injection in every cycle at
four sources passed 930,000 states in four minutes and was stopped. Sources now start 0 to
3 cycles late and then inject whenever they can, with back-pressure left free at the three
points named above.

What the models leave out
-------------------------

Message model:

* one link pair, with 2-entry buffers and a 1-entry stream buffer against two stream
  words, two instances a producer, and the upstream input of the GB and D without credits;
* reset only at start-up, so the ignore window is only seen to keep the initial credits;
* the fan-out hold of the eject, which is covered by the delay any rule may take.

Pipeline model:

* one row of three routers, so the V orientation, the spine along column 3 and routing
  between all pairs of engines are left to the router bench, which covers all 48 engines;
* outputs that leave the model always have room, and acknowledgements there always target
  (3,3);
* fixed coordinates after release, and one reset in mid-traffic at four moments, with the
  traffic given above and the same length at every domain;
* the engine behind the ports: the eject and stream outputs only refuse, and FU
  scheduling is not modelled.
