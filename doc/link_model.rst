Link protocol models
====================

The mesh link protocol was model-checked in Murphi before the router RTL was written. Two
models cover it. The message model looks at one shared link pair as a set of messages that
may be delayed by any amount, so it covers every latency of the real links. The pipeline
model steps three routers cycle by cycle, with their buffers, route tables, allocation,
output registers, credit counters and tile port registers, so it covers the exact timing
of credits, reset release and throughput. Both run under ``make model``, and each takes
well under five minutes. The note Formal models gives the commands.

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
* Reset release and the initial credits are timed by a clock rule. Every other rule may
  fire any number of times between two ticks.

A message that a state does not expect stops the check: a word for a live context, an
acknowledgement that no producer waits for, a word on the return link that is not an
acknowledgement, a word that reaches a receiver in reset, and a buffer or credit counter
that overflows. Each context checks that its words arrive in instance order, once each.
Credits are conserved on both links once the receiver has returned its initial credits.
The liveness property requires that every instance of every node can still complete from
every reachable state, which excludes deadlock.

Pipeline model
--------------

``formal/router_pipeline.m`` holds engines (2,3) and (3,3) of one tile and (4,3) of the
next, with GB channel 4 above (4,3). This is the smallest row on which requests collide at
an output, a broadcast enters from the notch, and a link crosses a tile edge. Each cycle
follows the RTL:

* a word arriving at an input has its route computed and is written into the input buffer,
  with the broadcast orientation written at the entry router;
* broadcast heads take all their outputs or none, in the order N, E, S, W, local, and
  unicast heads then take the remaining outputs round-robin;
* winners load the output registers and decrement the credit counters;
* each input returns one credit a cycle while it owes any;
* tile port registers sit on data into a tile and on credit into the sending tile, and the
  GB has its own output, credit and input registers.

The model has five scenarios:

==========================  ============================================================
scenario                    traffic
==========================  ============================================================
mixed traffic               three broadcast words, two stores from (2,3), two stores and
                            a word for (2,3) from (3,3), two words and an acknowledgement
                            from (4,3); each source starts 0 to 3 cycles late, and (2,3)
                            eject and the (3,3) stream buffer may refuse in any cycle
reset release               one word from each source, with the two tiles and the GB
                            released up to 7 cycles apart, coordinates at release or 10
                            cycles after it
stream                      12 words from (3,3) to (4,3) across the tile edge, no
                            back-pressure
stream with back-pressure   the same with the (4,3) eject refusing in any cycle
reset in mid-traffic        eight words from each of (3,3), (4,3) and the GB, then a
                            16-cycle reset that reaches the three domains up to 7 cycles
                            apart, at one of four moments
==========================  ============================================================

It checks that every word reaches every sink it was sent to, once and in order, that
broadcast words carry the H orientation, that no buffer or counter overflows, that credits
are conserved on all six modelled links whenever both ends run, and that the edge link
carries a word every cycle in the stream scenario. After a reset in mid-traffic, no word
sent before a reset may be delivered after it. Liveness again excludes deadlock. Cover
properties show that the model reaches the cases it is meant to test:

=============================================================================  ======
cover                                                                          states
=============================================================================  ======
two unicast heads want (3,3) east                                              16
broadcast and unicast heads at (4,3) both want west                            417
broadcast head at (3,3) waits for the stream buffer while west has credit      1,694
input buffer of (4,3) west full                                                6
(3,3) east out of credits with a word waiting                                  8,004
a word leaves a buffer during the initial credits                              712
=============================================================================  ======

Decisions
---------

The models settled the following points of the router and the link rules.

* Input buffers hold ``BUF_DEPTH`` = 6 words. A credit spent in cycle t can be spent again
  in cycle t + 6 on a tile edge link: the sender's output register, the receiving tile's
  port register, the buffer head, the receiver's credit register, the sending tile's
  credit port register and the counter update. With 5 entries the stream scenario shows a
  bubble. Internal links would need 4, but one depth serves every port.
* The route is computed when a word enters a buffer and is stored with it, which keeps the
  route compare out of the allocation cycle.
* A receiver counts the credits it owes: ``BUF_DEPTH`` at reset, plus one for each word
  that leaves the buffer. Once released it sends one pulse a cycle while the count is
  above zero. Pulses are never merged (see the second counterexample).
* A receiver is released after 8 cycles out of reset with its coordinates. With 7 cycles
  of skew the pipeline model also passes at 6 and fails at 5, because the credit path has
  two registers. The rule therefore has 2 cycles of margin.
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
* A word spends one cycle in each router and one on each link, plus one in each tile port
  register. A tile crossing in a straight line passes two routers and takes 5 cycles port
  to port. A crossing that turns inside the tile passes three routers and takes 7.

Counterexamples
---------------

Each counterexample below changed a rule of the specification and is a scenario that the
benches must run. Each one can be shown again by setting the named constant in the model
to true.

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

``short_core_reset`` (reset in mid-traffic in the pipeline model with ``PULSE`` below 7)
  Tile B enters and leaves a 6-cycle reset before the GB enters its own, 7 cycles later.
  The GB, still running, returns credits for words it pops, and tile B counts them on top of
  the initial credits it gets after the GB's reset. The model passes from a 7-cycle pulse
  up, so we require 16 cycles, which leaves margin for traffic that the model does not try.
  The top bench asserts a 16-cycle core reset in mid-traffic with the GB released at each
  end of its window, then runs the credit audit on a GB channel and on a tile edge link.

The seeded faults below are not design findings. They show that each model fails when the
rule it checks is broken.

======================================  ================  ===============================
fault                                   model             first failure
======================================  ================  ===============================
credits returned at once after release  message           credit conservation on L (514
                                                          states)
producer ignores acknowledgements       message           word written into a live
                                                          context (19,699 states)
credits returned at once after release  pipeline          credit conservation on the GB
                                                          channel out of (4,3)
input buffer of 5 entries               pipeline          bubble on the tile edge link
settle time of 5 cycles                 pipeline          credit conservation on the GB
                                                          channel out of (4,3)
======================================  ================  ===============================

Changes
-------

The working specification took these changes from the models.

* Scheduler, FLOW stage: FLOW waits until acknowledgements missing is 0 at every member,
  then sets it to the kernel's acks count at every member and runs its block.
* Links and credits: a receiver's credit pulses are never merged. It counts the credits it
  owes and, once released, sends one pulse a cycle while the count is above zero. A word
  that leaves its buffer during the initial credits is returned after them.
* Resets: a core reset lasts at least 16 ``core_clk`` cycles at every tile and at the GB.
  The top stretches a shorter ``core_rst_n`` pulse.
* Broadcast tree: while a broadcast stream is open, a word that a node popping that stream
  waits for (an arrival for it, or an acknowledgement its FLOW waits for) must not use a
  link of the tree. A broadcast word that waits for stream-buffer room holds every word
  behind it in its input buffer.

Results
-------

Both models ran with rumur 2025.02.02, compiled with ``cc -O2 -mcx16``, on 4 threads.

================  ==========  ============  ==========  ========
model             states      rules fired   time        memory
================  ==========  ============  ==========  ========
message model     638,690     2,747,745     16 to 20 s  60 MB
pipeline model    42,606      45,614        14 to 20 s  12 MB
================  ==========  ============  ==========  ========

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
* reset only at start-up;
* the fan-out hold of the eject, which is covered by the delay any rule may take.

Pipeline model:

* one row of three routers, so the V orientation, the spine along column 3 and routing
  between all pairs of engines are left to the router bench, which covers all 48 engines;
* outputs that leave the model always have room, and acknowledgements there always target
  (3,3);
* fixed coordinates after release, and one reset in mid-traffic at four moments, with the
  traffic given above;
* the engine behind the ports: the eject and stream outputs only refuse, and FU
  scheduling is not modelled.
