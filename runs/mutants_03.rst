Survivors of the array's second mutant draw
===========================================

The array's mutant check with seed 17, on the benches of commit 591d73d, caught 22 of 30
general mutants (73.3%) and 14 of 20 control mutants (70.0%), below the general bar of 85%
(``runs/mutants_02.rst``). Its fourteen survivors showed rules that the array bench did not
check. We wrote a check for each from the specification or the interface note, inside the
existing nine runs, and argued the six that change nothing such a run can see.
The RTL is unchanged.

Each survivor was played against that run's own mutated netlist, which selects one mutant by
the plusarg ``+signoff_mutant``, with the bench rebuilt from the new sources and started from
all ones as the sign-off command starts it. With no mutant selected every run prints
``BENCH PASS``.

Checks added
------------

======  =========================================  ================================================  ===========
mutant  fault                                      check                                             now fails
======  =========================================  ================================================  ===========
6       node 3 of slot 1 in tile (1, 3) loses the  ``programs`` phase four: node 3 doubles every     ``programs``
        cycle between its fetch and its issue in   store entry, and its ST block sends the entry
        the DRAIN test                             that the last repeat wrote first
8       EE3 at (3, 3) takes a SEND word in the     ``withhold``: every engine sends 20 words from    ``withhold``
        cycle in which it injects an               ST while the GB holds every channel, and another
        acknowledgement                            node frees a context with an acknowledgement at
                                                   the end of each of eight short instances
10      bit 1 of the target column stuck at 1 in   ``programs``: every tile runs as one cluster of   ``programs``
        the member offset of routed results at     four and routes sums into the partner tile's
        (3, 4)                                     engines, each member offset by its index
13      context 3 of (4, 3) steps on idle cycles   ``programs`` phase three: context 3 takes its     ``programs``
        and not on words                           three words 20 and 13 cycles apart
98      context 3 of (0, 5) steps on every cycle   the same case                                     ``programs``
        (control)
94      acknowledgements at the east input of      ``channels``: lone words and acknowledgements     ``channels``
        (0, 0) never pass in their arrival cycle   must take the same time inside the engines of
        (control)                                  column 0 in rows 0 and 4 to 7, each
                                                   acknowledgement coming from the engine's east
                                                   neighbour
102     words at the west input of (3, 5) never    the same case, whose row-5 results pass (3, 5)    ``channels``
        pass in their arrival cycle (control)
107     member 3's arrival count of node 0 in      ``modes``: one slot a round gets its private      ``modes``
        tile (1, 0) runs down on idle cycles       words 30 cycles after the others, slot 3 in the
        (control)                                  first round
======  =========================================  ================================================  ===========

First failing lines::

   6    channel 5 tag b4: unexpected word c5aa; expected source 17 next 4e48 (16 left) ...
   8    channel 7 tag bc: unexpected word 02ed; expected source 19 next efbb (18 left) ...
   10   results routed to engines: no irq after 3000 cycles, 16 result words missing
   13   channel 2 tag 99: unexpected word c017; expected source 34 next bf16 (9 left) ...
   98   channel 2 tag 98: unexpected word ac3d; expected source 2 next c022 (9 left) ...
   94   lone words: engine (0,0) spends 14 and 8 cycles inside, engine (0,4) 14 and 7
   102  lone words: engine (0,5) spends 15 and 7 cycles inside, engine (0,4) 14 and 7
   107  channel 4 tag b3: unexpected word eae0; expected source 19 next 0e63 (1 left)

The lone-word case of ``channels`` follows from the routing rules: a lone word leaves a router
in its arrival cycle and spends one more cycle in the port register of every tile it enters.
Each engine of column 0 in rows 0 and 4 to 7 takes a word from the GB and routes it back
doubled, and then waits in FLOW for an acknowledgement that its east neighbour makes out of a
second word from the GB. From the measured times the bench takes off every path through the
mesh, counted router by router with the reference model's routing, and what remains must be
the same in every row: 14 cycles for a data word and 7 for an acknowledgement on the RTL.

Arguments
---------

Six survivors change no output that a test keeping to the specification can see. These are
arguments, not proofs by a tool.

- 4 (all) turns the target column of an east-channel word (code 4, channels 0 to 3) from 3
  into 7 at the west input of (4, 1). That input is fed only by the east output of (3, 1). A
  unicast word leaves (3, 1) eastward only when its target column is east of 3, and the
  broadcast tree never turns east. An east-channel word has target column 3 at every router,
  and the member offset moves only the low tag bits of a channel word, so the changed branch is
  never taken.
- 14 (all) shows the empty data lane of the south input of (3, 0) as holding a word. That
  input faces the south outer edge, which is tied off, so nothing is ever written into the
  lane and the word shown is the entries' power-up contents. From all ones the netlist holds
  a word with tag 0 and an empty broadcast bit, which is sent to engine (0, 0) and to the
  router's own eject in the first cycles out of reset, context 0. The operand stores and
  contexts have no reset value and every program writes its contexts after a reset, which
  resets their fill pointers, so the word is never read. From zeros the word has an empty
  route and is dropped at once. From random contents one ``channels`` run of the old bench did
  fail (a word with a random tag on channel 6), which no test can aim at.
- 18 (all) holds bit 1 of the quiet counter of the channel-word counter in tile (0, 1) at 0,
  so a partial chunk of channel words would never be reported. The counter counts words that
  leave the tile through a GB port, and tile (0, 1) has none: only tiles (1, 2), (1, 3),
  (2, 1) and (3, 1) face the notch, and the tile gets its coordinates from the chain head
  before it can count. Its count stays 0 and the quiet counter gates nothing.
- 23 (all) holds bit 14 of the FLOW and ST read port of EE3's instruction store in tile
  (3, 1) at 0. That port feeds only the scheduler's staged instruction and the send unit,
  which read the op, last, repeat, A address and tag fields. Bit 14 is the keep bit of a
  MAC, which a FLOW or ST block never runs.
- 99 (control) keeps an acknowledgement with an empty route at the head of the west input's
  acknowledgement lane of (2, 5) instead of dropping it. An acknowledgement always has a
  route: the negative-first step towards its target and, at the target, the ack port. The
  lane takes only acknowledgement words, by the same tag decode, so the dropped case never
  arises.
- 106 (control) drops the held register's state from the prediction of the slot one cycle
  ahead of the issue (``held_ahead[3]`` in the branch where that slot holds a result) in
  EE3 of tile (2, 0). We enumerated every state that the W-slot arbitration and the issue
  ready prediction of ``pe_fu.sv`` can reach with an ALU result, a BF16 drain or nothing
  issued each cycle (157,854 states, outside the repository): the mutant never changes
  ``issue_ready`` and the RTL never loses a result. The term is redundant, because a held
  register that is full one slot earlier has already refused the issue that would put a
  result into that slot. ``programs`` phase three now runs four single BF16 products whose
  drains reach W in four cycles in a row inside a run of ADD results, which the mutant
  passes as well.

Results
-------

With the new bench the fourteen survivors give:

==============  ===================  ===================
draw (seed 17)  general              control
==============  ===================  ===================
before          73.3% (22 of 30)     70.0% (14 of 20)
after           86.7% (26 of 30)     90.0% (18 of 20)
==============  ===================  ===================

The "after" row counts the survivors that now fail a run, played one at a time against the
seed-17 netlist. We did not repeat the whole mutant check with seed 17 on the new bench, so a
mutant that the old bench caught is assumed to be caught still.

Bench time
----------

The bench must stay under 40 s over its runs. The new checks cost about 3,800 core_clk cycles
(counted on a version of the bench with them and none of the cuts below), and the runs were
shortened by a little more than that:

- The bench remembers what it last wrote into every instruction store, kernel table, engine
  setting and mode word, and skips entries that already hold the value. Each chain word costs
  a fab_clk cycle on the AHB-Lite port. With the change to ``turns`` below this took the nine
  runs from 5,579 to 4,287 chain words (counted before the last cuts).
- The waits after traffic before the credit check, and after the last operand word before
  START, are 24 cycles instead of 40, still more than the longest path through the L.
- The GB's acknowledgements in ``modes`` are 64 cycles apart instead of 120, more than an
  acknowledgement's way to the farthest member and its FLOW word's way back (about 50 cycles
  from the lone-word figures).
- ``turns`` no longer runs a separate dot-product task between its two traffic tasks. A word
  of the channel-0 broadcast left in a stream buffer shows in the dot products of the second
  traffic task, and one held on the tree shows as a hang (``runs/review_cases_02.rst``).
- ``withhold`` holds the channels for 120 cycles instead of 250 and releases them 15 cycles
  apart instead of 25. Both resets start with 6 fab_clk cycles instead of 12, above the
  specification's 4.

==========  ======================  ======================
run         core_clk cycles before  core_clk cycles after
==========  ======================  ======================
workload    2,581                   2,521
channels    2,625                   2,968
withhold    3,183                   3,490
fab_reset   1,994                   1,814
core_reset  2,675                   2,492
modes       3,537                   2,900
programs    5,061                   5,604
turns       3,236                   2,553
streams     3,287                   2,762
total       28,179                  27,104
==========  ======================  ======================

The cycles are the sign-off harness's count from ``signoff run signoff/pe_array.toml --only
design,bench`` on commit acc8f1d and on the new bench. The time figure ``rtl_simulation_s`` was
38.6 s before and 49.1 s after, but the second run shared the machine with other jobs (load
average 17 on 15 cores), so we ran both builds of the bench again side by side under a load of
19, two runs at a time (the "after" build there is the one before the last change to ``turns``,
22 cycles longer):

=====  ==========  ==========
round  before (s)  after (s)
=====  ==========  ==========
1      50.4        47.6
2      49.0        50.6
=====  ==========  ==========

The net cut of 3.8% of the cycles is within the noise of these figures, so the bench is about
as long as before, with the new checks. On this loaded machine the 40 s bar was not met by
either build, and the sign-off command noted it (``the runs took 49 s in all``). Further cuts are
still needed. The largest remaining cost is the configuration chain, at 1.7 core_clk cycles a
word.

A third draw (seed 29)
----------------------

``signoff run signoff/pe_array.toml --only mutants --seed 29`` on the new bench (``-j 2``,
2,743 s) drew other mutants again and missed the general bar::

   all      fail  73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
   control  pass  80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

Its survivors lie in the FU's issue-result term for a MAC8 drain at EE2 of tile (2, 0) (3), a
tile port register's reset value in tile (0, 2) (6), the sticky bit of the first drain add at
EE0 of tile (3, 1) (8), the local input's north route at EE1 of tile (1, 0) (15), the kernel
slot decode of tile (3, 1) (17), the member offset of routed results at EE3 of tile (3, 0)
(21), an operand-store group enable at EE2 of tile (1, 2) (23), the scan bypass of a GB
channel's reset synchroniser (27), and, among the control mutants, a pop term of EE0's local
input in tile (1, 3) (92), a member's acknowledgement count in tile (1, 3) (93), the quiet
counter of tile (1, 2)'s channel-word counter (104) and a context fill pointer's reset in
tile (1, 0) (108).

Two of the draw's descriptions point at other logic than the mutated netlist changes. There
mutant 15 inverts the eject bit of the route that a word from the local
input of (3, 0) takes when it has reached its target, so a word that the engine sends to
itself loses its route and is dropped. Mutant 27 holds ``scan_mode`` at 1 in the bypass of the
fab reset synchroniser, so the fab side leaves reset as ``fab_rst_n`` rises and not two
``fab_clk`` edges later.

Checks for the seed-29 draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~

========  ==========================================  ==================================================  =============
mutant    fault                                       check                                               now fails
========  ==========================================  ==================================================  =============
8         the first drain add of EE0 at (6, 2) sets   ``programs`` phase three: in the first instance     ``programs``
          a guard bit on an aligned operand           every engine's two BF16 products share an exponent
                                                      and cancel to 259 / 2048, halfway between two BF16
                                                      values, which must round to the even one (0x3E02)
15        a word that (3, 0) sends to itself is       ``streams``, one tree: (3, 0) sends a word to its   ``streams``
          dropped                                     own context 1, and a second node that waits for it
                                                      stores it to the GB
17        a kernel write to slot 2 of tile (3, 1)     ``modes``: a slot that leads no cluster gets two    ``modes``
          also lands in slot 0                        more instances than the leaders, which must stay
                                                      idle
27        the fab side leaves reset two edges early   the handshake wait after each reset keeps two       ``fab_reset``
                                                      reads queued, so an address phase follows every
                                                      ERROR at once, and the master fails an OKAY whose
                                                      address phase came before the handshake could end
93        the acknowledgement count of node 2 in      ``modes``, acknowledgements: column 1 runs in mode  ``modes``
          slot 3 of tile (1, 3) flips its low bit on  3, node 2 waits for five GB acknowledgements a
          every idle cycle (control)                  member, and the last one comes 20 cycles after the
                                                      other four
104       tile (1, 2) sends a partial chunk of        ``workload``: in the steady state CHANNEL_WORDS     ``workload``
          channel words without waiting for 15 quiet  may only rise in full chunks of 63, read twice 512
          cycles (control)                            cycles apart
========  ==========================================  ==================================================  =============

First failing lines::

   8    channel 4 tag b1: unexpected word 3e01; expected source 40 next 3e02 (9 left) ...
   15   one tree: no irq after 3000 cycles, 1 result words missing
   17   modes 0, 1, 2, 2: no irq after 4000 cycles, 0 result words missing
   27   transfer 181 to 00000000 answered OKAY, its address phase came before the handshake could end
   93   acknowledgements, modes 2, 3, 1, 0 with tile (1, 0) in mode 2: no irq after 6000 cycles, 2 result
        words missing
   104  CHANNEL_WORDS rose from 474 to 2061 in steady traffic, not in full chunks

Mode 3 had not been run before. The bench treats it as mode 0, as the interface note says, and
the RTL agrees. ``streams`` also sends a broadcast-coded word from the local port of (2, 6)
into its own stream buffer ahead of the second stream, which checks the rule for local
broadcast words but does not reach mutant 92 (see below).

Arguments for the seed-29 draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These are arguments, not proofs by a tool. Played against a build of the new bench made
before its last cuts, mutants 6, 23, 92 and 108 each passed all nine runs, and so did 3 and
21 below.

- 6 (all) resets one port valid bit of tile (0, 2) to 1. The port register is reset by the
  tile's reset register, the same register that starts the routers' 8-cycle window, and it
  samples the real ``valid`` at the first edge after that reset ends. The phantom word is
  therefore seen by a router only while the router is in reset or in the first cycle after
  it, and a router drops every word in its first 8 cycles out of reset. Its data are never
  used and no credit is involved.
- 23 (all) holds the clock enable of one operand-store group of EE2 at (2, 5) at 1. Every
  entry register of the group keeps its value unless its own load or FU write hits it, so the
  enable only saves clock power, and no value changes.
- 92 (control) stops the local input of (2, 6) from popping a word that a unicast grant
  sends to the stream output. Only broadcast-coded words are routed to the stream output, and
  the router marks every word with a broadcast tag when it is buffered, local words included.
  Such words are served by the broadcast grant, and a unicast request needs the mark to be
  clear, so the unicast grant of the stream output is always 0.
- 108 (control) keeps the fill pointers of EE3 at (3, 1) through a tile reset. Contexts have
  no reset value, so a program must write every context that it uses after a reset, and that
  write returns the fill pointer to 0. A fill pointer left by the reset is therefore never
  used by a program that keeps the rules.

Not answered
~~~~~~~~~~~~

- 3 (all) leaves a MAC8 drain at EE2 of (4, 1) out of the prediction of the FU's holding
  register. It needs a BF16 drain result that meets a MAC8 drain at W, with an ALU result
  right behind. A legal CAL block can do this (a MACBF, six ALU repeats and then a one-repeat
  MAC8), so this is not an argument. No test was written for it.
- 21 (all) adds one to the target column of engine-coded results of EE3 at (7, 1) in modes 0
  and 3. A self-addressed word from (7, 1), like the one of (3, 0) above, passed with this
  mutant selected, and we did not find why before this record was written. The word was
  taken out of the bench again.

Results for the seed-29 draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  ===================  ===================
draw (seed 29)  general              control
==============  ===================  ===================
before          73.3% (22 of 30)     80.0% (16 of 20)
after           86.7% (26 of 30)     90.0% (18 of 20)
==============  ===================  ===================

The "after" row counts the survivors that now fail a run, played one at a time against the
seed-29 netlist with the new bench (``+signoff_mutant=N``, started from all ones as the
sign-off command starts it). With no mutant selected the nine runs print ``BENCH PASS``. We did
not repeat the whole mutant check with seed 29, so a mutant that the old bench caught is
assumed to be caught still.

Bench time for the seed-29 checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The checks add few cycles of their own. The workload's reads of CHANNEL_WORDS fall inside the
measuring window, and the rounding tie and mode 3 reuse existing instances. The costs are the
two late acknowledgements in ``modes`` (20 cycles each), the self-addressed word and the
local broadcast word in ``streams`` (one more transfer and a few chain words), and the read
still queued when the handshake ends, about 15 cycles after every reset. We took them back
with these cuts:

- The register checks after power-up and after each core reset are read back to back instead
  of one after the other.
- The read left queued by the handshake wait is not waited for.
- ``bench_reset`` holds both resets for 5 ``fab_clk`` cycles instead of 6, still above the
  specification's 4.
- ``withhold`` holds the channels for 100 cycles instead of 120 and releases them 12 cycles
  apart instead of 15. The SEND words beside the acknowledgements are held for 80 cycles
  instead of 100.
- The late slot of ``modes`` gets its private words 20 cycles after the others instead of 30,
  still more than the 8 arrivals that a count running down on idle cycles would need.
- ``fab_reset`` reads EXPECTED_NODES again 10 ``fab_clk`` cycles after the handshake instead
  of 25. Every write answered before the reset is executed before the core side enters ACK,
  so no write can land after the handshake.

The cycles are the core_clk edges from time 0 to the end of each run, printed by the bench.
The "before" column comes from the bench of commit 8b13ecd with only that print added, built
on the RTL, and the "after" column from the RTL runs of ``signoff run signoff/pe_array.toml
--only design,bench -j 3`` on the new bench.

==========  ======================  ======================
run         core_clk cycles before  core_clk cycles after
==========  ======================  ======================
workload    2,522                   2,525
channels    2,969                   2,969
withhold    3,491                   3,459
fab_reset   1,937                   1,929
core_reset  2,493                   2,469
modes       2,901                   2,947
programs    5,605                   5,607
turns       2,554                   2,559
streams     2,763                   2,823
total       27,235                  27,287
==========  ======================  ======================

The cuts fell 52 cycles (0.2%) short of the new checks, so the nine runs are slightly longer
than before. The sign-off run gave ``rtl_simulation_s`` of 36.6 s (load average about 8 on 15
cores), under the 40 s bar. The last record of this bench measured 49.1 s under a load of 17,
and an earlier sign-off run of the new bench, before the last cuts (27,355 cycles), took
42.3 s, so these times move with the load more than with the cycles.

What was not run
----------------

- The whole mutant check of the array (``--only mutants``) with seed 17 on the new bench.
- Tests for survivors 3 and 21 of the seed-29 draw.
- The whole mutant check of the array with seed 29 on the new bench.
- Gate-level runs and coverage of the new bench.
- The lone-word check in rows 1 to 3 of column 0, which would have to run one row at a time.

Control mutant 91 and the open seed-29 survivors
------------------------------------------------

The CI run of commit a44217a caught every mutant of the default draw but general mutant 12
and control mutants 90 and 91 (96.7% and 90.0%). The sign-off of record (c04f721) had caught
91. It holds the FLOW-start load of EE3's acknowledgement count for node 3 in scheduler 2 of
tile (1, 2), so that EE3 never holds back a FLOW of that node. Only a tile in mode 1 reads EE3
there. Commit 75933f5 moved column 1 of the acknowledgement case in ``modes`` from mode 1 to
mode 3, to reach mutant 93 of the seed-29 draw, and from then on no pair in column 1 had a
FLOW that waits for acknowledgements. We take that change to be what lost 91, because 91
fails again once tile (1, 2) runs in mode 1 there. The bench of c04f721 was not run against
it. Mutants 3 and 21 of the seed-29 draw had no test (see Not answered). We wrote a check for
each, inside the nine runs, and the RTL is unchanged.

=======  ==========================================  ================================================  ============
mutant   fault                                       check                                             now fails
=======  ==========================================  ================================================  ============
91       EE3's acknowledgement count of node 3 in    ``modes``, acknowledgements: tile (1, 2) runs in  ``modes``
         slot 2 of tile (1, 2) is not loaded when    mode 1 inside the mode-3 column, so the FLOW
         FLOW starts (control, default draw)         blocks of slot 2 there also wait for EE3, which
                                                     the GB acknowledges 64 cycles after EE2
3        a MAC8 drain issued at EE2 of (4, 1) is     ``programs`` phase four: node 2 runs two single   ``programs``
         left out of the prediction of the FU's      BF16 products to the GB, a six-repeat MAC8 whose
         holding register (seed 29)                  drain meets the first product's drain at W, and
                                                     an ADD right behind it, which meets the second
                                                     one while the first is held
21       routed results of EE3 at (7, 1) for an      ``streams``, one tree: (7, 1) sends a routed      ``streams``
         engine go one column east in modes 0 and    result to its own context 1, as (3, 0) does, and
         3, from 7 round to 0 (seed 29)              a second node stores it to the GB
=======  ==========================================  ================================================  ============

First failing lines::

   91   node 3 of engine 27 ran FLOW 1 before every member of its cluster was acknowledged
   3    channel 2 tag 99: unexpected word 4395; expected source 34 next 1d50 (16 left) source 38
        next efae (16 left) source 138 next 3e90 (2 left)
   21   tag b1 places 70d7 at engine (0,1) column 0, which holds 1d00

For 3 the MAC8 and the ADD write entries 14 and 15 of the store, which node 3 doubles and
sends with the rest, so they add no words on the channels. With the mutant the ADD issues in
the cycle after the MAC8 drain, the second product overwrites the first in the holding
register, and the GB gets the second product where the first is due. For 21 the word of
(7, 1) goes to (0, 1) instead, and the first failing line is a wrong stream sum of (0, 1).

Each survivor was first played against its own draw's mutated netlist (``+signoff_mutant=N``,
from all ones as the sign-off command starts it), with the bench built from the new sources.
With no mutant selected (``+signoff_mutant=150``) the nine runs print ``BENCH PASS`` on the
seed-29 netlist. Then the whole mutant check ran on the new bench for both draws,
``signoff run signoff/pe_array.toml --only mutants -j 2`` (2,253 s) and the same with
``--seed 29`` (2,279 s), which drew the same mutants as before::

   default  all      pass  96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   default  control  pass  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   seed 29  all      pass  93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   seed 29  control  pass  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

==============  ===================  ===================
draw            general              control
==============  ===================  ===================
default before  96.7% (29 of 30)     90.0% (18 of 20)
default after   96.7% (29 of 30)     95.0% (19 of 20)
seed 29 before  86.7% (26 of 30)     90.0% (18 of 20)
seed 29 after   93.3% (28 of 30)     90.0% (18 of 20)
==============  ===================  ===================

The seed-29 "before" row is the count of the section above, on survivors played one at a time.
The survivors now are 12 and 90 of the default draw and 6, 23, 92 and 108 of the seed-29 draw,
the last four argued above. Every mutant that either draw caught before is caught again.

Bench time for these checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The checks cost about 100 core_clk cycles: 32 more chain words and a node of nine issue
cycles ahead of node 3 in phase four, and a few chain words for (7, 1) in ``streams``. The
mode-1 tile costs one chain word, because the clusters of four in column 0 set the length of
that case. We took the cycles back in ``chain_send``. Its wait of 20 cycles after the last
CFG_PUSH keeps operand words from the GB behind the CONTEXT words still in a column FIFO.
Where the caller starts a task before any operand goes in through the GB, START follows the
words through the same FIFOs, so those 17 calls now skip the wait.

The cycles are the core_clk edges of each run as the bench prints them. The "before" column
comes from the RTL runs of the CI run of a44217a, whose bench equals that of 75933f5, and the
"after" column from ``signoff run signoff/pe_array.toml --only design,bench -j 2`` on the new
bench:

==========  ======================  ======================
run         core_clk cycles before  core_clk cycles after
==========  ======================  ======================
workload    2,525                   2,525
channels    2,969                   2,947
withhold    3,459                   3,420
fab_reset   1,929                   1,895
core_reset  2,469                   2,469
modes       2,947                   2,908
programs    5,607                   5,641
turns       2,559                   2,474
streams     2,823                   2,763
total       27,287                  27,042
==========  ======================  ======================

The nine runs are 245 cycles (0.9%) shorter than before. ``rtl_simulation_s`` was 42.5 s in
the CI run and 43.9 s in ours, under a load average of about 16 on 15 cores, and the sign-off
command noted ``the runs took 44 s in all``. The 40 s bar is still missed on this loaded
machine, as the pending row for the bench time says.

What was not run for these checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The seed-17 draw on the new bench.
- Tests for mutants 12 and 90 of the default draw, which stay argued in ``runs/mutants_01.rst``.
- Gate-level runs and coverage of the new bench.
