A third mutant draw of the tile and the tests added for it
==========================================================

We drew the tile's mutants again with seed 29, which no earlier run had used
(``signoff run signoff/pe_tile.toml --only mutants --seed 29`` on the benches of commit acc8f1d).
The bench caught 23 of 30 general mutants (76.7%, two more proved equivalent) and 17 of 20
control mutants (85.0%), so the general figure missed the 85% bar:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 690 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
           note: survivor 5 (all): rtl/pe_router_route.sv:38: '!tag_y[2]' stuck at 0 in '!tag_x[2] || !tag_y[2]', in the logic of u_engine1.u_router.g_input[2].u_route.engine
           note: survivor 94 (control): rtl/pe_sched.sv:397: u_mode_engine.u_sched2.grant_any stuck at 1 as the condition of 'if (!queue_valid_d[0]) begin', in the logic of u_mode_engine.u_sched2.queue_node_d

The ten survivors sit in corners that no run reached: carries and exponents at the top of the
accumulators, deep cancellation in the FP32 adder, a held drain result, a fetch queue that fills
behind a stream pop, a context written again over stored words, and three router paths. We
wrote a check for each from the specification and the interface note, inside the existing runs,
so the bench keeps its nine runs. The RTL is unchanged.

Each rule below is from the interface note, named by its section.

======  ========================================  ======================================  ========================================
mutant  fault                                     rule                                    check, and the run that now fails
======  ========================================  ======================================  ========================================
5       EE1's south input decodes an engine tag   a hop takes one cycle (Routing)         ``notch_h``: an operand for EE1 takes as
        with x above 3 as a GB code, so the word                                          long from S1 as from E0, and one for EE3
        turns west and comes back two cycles                                              one cycle more from S1 than from E1
        late
11      entry 1 of the acknowledgement buffer on  a router forwards the target of an      ``mesh``: acknowledgements from W1 and E1
        EE3's west input never written            acknowledgement (Links and credits);    behind a held N1 keep their targets and
                                                  round-robin (Arbitration)               take turns
17      one carry term of EE1's INT8 accumulator  MAC8 sums with 32-bit wrap              ``arith``: eight (-128)(-128) products
        adder lost (bit 20, second level of the   (Instructions)                          reach 2^17, then -128; 16368 (0x3FF0)
        prefix tree)                                                                      by hand at OUT_SHIFT 3
22      EE2's FP32 accumulate takes a product     the BF16 product is exact in FP32       ``arith``: products 2^127 to 1 whose
        with exponent 251 as infinity or NaN      (Arithmetic)                            exponents each have one bit clear;
                                                                                          0x7F51 by hand
23      bit 12 of the leading-zero anticipation   every FP32 add rounds to nearest even   ``arith``: partial-sum subtractions whose
        in EE3's FP32 accumulate lost             (Arithmetic)                            first marked bit is each of bits 11 to
                                                                                          24, on every engine
28      EE0's held drain result takes the node    contexts are freed only once none of    ``schedule``: a drain result held behind
        of the drain result behind it             the node's results is in flight         an ALU result and queued behind a held
                                                  (Instructions); stored-word count       west lane
                                                  before node-done (Status path)
31      EE3's east input sends a broadcast word   a broadcast word moves only when every  ``notch_h``: W1 is held for 60 cycles
        west without a credit                     output has a credit (Broadcast tree)    during the stream from the east
94      EE2's scheduler writes node 0 into the    DRAIN waits until none of the node's    ``schedule``: blocks of five behind a
        second fetch-queue entry in a cycle       operations is in issue (Node stages);   stream pop
        without a grant (control)                 stored-word count before node-done
97      EE0 context 1's fill pointer kept when    writing a context resets its fill       ``schedule``: contexts that hold one or
        the context is written by configuration   pointer (Instructions)                  two words are written again before the
        (control)                                                                         third wrapping pass
105     EE3's scheduler grants node 0 while the   a grant fetches one instruction and     ``schedule``: blocks of six behind a
        fetch queue is full, which drops an       every member issues it (Node stages)    stream pop must issue whole
        instruction (control)
======  ========================================  ======================================  ========================================

Each survivor was played against that run's mutated netlist, which selects one mutant by a
plusarg, with the bench rebuilt from the new sources. With no mutant selected all nine runs
printed BENCH PASS, and each survivor failed exactly one run:

.. code-block:: text

   5    operands for EE1 took 20 and 20 cycles from S1, 18 and 18 from E0 (test notch_h, cycle 971)
   11   lane E1: unexpected tag f0 data 00ff, expected heads: none (test mesh, cycle 1186)
   17   lane S1: unexpected tag 60 data 7fff, expected heads: [tag 60 data 3ff0] (test arith, cycle 2333)
   22   lane N0: unexpected tag 5c data 7f80, expected heads: [tag 5c data 7f51] (test arith, cycle 2521)
   23   lane E1: unexpected tag 94 data 3f80, expected heads: [tag 94 data 3880] (test arith, cycle 3481)
   28   node-done event after 170 of 171 stored words (test schedule, cycle 5894)
   31   lane W1: unexpected tag ff data 355e, expected heads: [tag ff data 7b5d] (test notch_h, cycle 428)
   94   node-done event after 232 of 236 stored words (test schedule, cycle 7392)
   97   lane W0: unexpected tag 12 data a218, expected heads: [tag 12 data 5c84] (test schedule, cycle 1907)
   105  node-done event after 266 of 274 stored words (test schedule, cycle 7882)

The hand-computed values, the latency comparison and the wait for a sum were also seen to fail
on a wrong input, in a copy of the bench outside the repository: a hand value of 3ff1, operands
for EE1 from W0 in place of E0 ("took 18 and 18 cycles from S1, 19 and 19 from W0"), and an
operand for a context that no node owns ("no sum from EE1 for an operand from S1"). Without the
hold on the west lane, the held drain case fails on the node-done check.

A few of these needed care:

- Mutant 5 changes no word at a port. The misrouted word goes west to EE0, whose own route sends
  it back east into EE1's west input, and it still reaches its engine. Only its latency shows,
  so the check times an operand through a node from two lanes.
- Mutant 23 matters only where the anticipation marks bit 12 and the leading one of the
  difference is there too. One case of the sweep does this (129 x 129 less 128 x 130), and it
  first ran on EE0 alone. Every engine now takes every case.
- For mutant 28 the drain result must meet an ALU result at W, the next node's drain result must
  follow one cycle later, and the word must then wait in the result queue. A node ahead of them
  fills the west lane, the routers and three queue places with sums, which are not stored words,
  so the check that every stored word is counted before a node-done event still holds for the
  RTL.
- Mutants 94 and 105 need the fetch queue full: the stream pop waits in the issue stage, the next
  instruction in its held slot, and three more in the fetch register and the queue. By that
  queue, mutant 94 can show only when the last instruction of the block is the one in the second
  entry (five instructions), and mutant 105 only when a sixth is granted into the full queue, so
  every engine runs both lengths.

Results
-------

``signoff run signoff/pe_tile.toml --only ...`` in a clone of acc8f1d with the new bench:

======================  ===================  ===================
draw                    general              control
======================  ===================  ===================
seed 0, before          100% (30 of 30)      95.0% (19 of 20)
seed 0, after           100% (30 of 30)      95.0% (19 of 20)
seed 29, before         76.7% (23 of 30)     85.0% (17 of 20)
seed 29, after          100% (30 of 30)      100% (20 of 20)
======================  ===================  ===================

The seed-29 run (``--only mutants --seed 29``) drew the same mutants as before and caught each
former survivor in the run named in the table above. The seed-0 run
(``--only design,bench,mutants``) also passed the design and bench checks. Its one survivor is
still 102, argued in the record "Surviving mutants and the tests added for them". The command
set aside one general and one control mutant by its own rule, without proof, and drew others in
their place. The seed-0 figures before are those of the record "A second mutant draw of the tile
and the tests added for it".

The nine runs simulate 36,416 cycles in all, against 31,808 before (14% more): ``arith`` grew
from 13,883 to 15,698 cycles, ``schedule`` from 5,599 to 7,927 and ``notch_h`` from 873 to 1,307.
The command's ``rtl_simulation_s`` was 1.36 s in a ``--only design,bench`` run of acc8f1d, and
1.56 s and 2.13 s in two seed-0 runs of the new bench, with other jobs on the machine throughout.
Run back to back under the same load, the two bench builds took 1.72, 2.02 and 1.89 s of CPU
before and 2.03, 2.03 and 2.00 s after, so these times say more about the load than the bench.

We did not run the coverage or gate-level checks, the array's bench or its mutants, or a whole
sign-off. The README, the run table and the open list are not updated by this record.
