Surviving mutants and the tests added for them
==============================================

The sign-off command's mutant check left six survivors at the tile (``signoff_tile_03``) and
three at the top (``signoff_array_03``, the same three in ``signoff_array_04``). Each was
played by hand: a copy of the RTL with the mutation, limited by its instance path to the
instance that the note names, under the bench build of the sign-off command. "Before" is the
bench of commit c0bb20c, "after" the bench of commit cc96fc5. Every added check is written
from a rule of the specification and fails on its mutant; the RTL is unchanged.

Tile
----

- 9 (all), EE1's accumulator dropping the last bit of the partial sum when it is the smaller
  operand of an add: passed all nine runs before; now ``arith`` fails (3480 for 3440) on four
  cases with the partial sum's last bit set as the smaller operand.
- 16 (all), a result waiting in entry 3 of EE2's inject queue marking the wrong node busy, so
  that its node can end before the result leaves: passed before; now ``schedule`` fails, since
  a node-done event may not come before the node's stored words are counted, and a result is
  left in each queue entry in turn.
- 95 (control), node 2 of EE2's scheduler entering CAL before its last operand: passed before;
  now ``schedule`` fails on a stale operand, with the two-producer subtract on EE2's nodes 1 to
  3 and one late word an instance.
- 100 (control), EE1's north input losing its same-cycle pass, one cycle more a word: passed
  before, since the bench allowed 5 cycles; now ``mesh`` fails, since a lone word must cross in
  exactly 2 cycles plus one a router.
- 103 (control), the acknowledgement buffer of EE1's north input never counting down: passed
  before, as no acknowledgement went south through it; now ``mesh`` fails (stale tag f0) with
  acknowledgements southward behind a held S1.
- 102 (control), EE3's inject ready ignoring reset and coordinates: passes, and no test was
  added (see below).

The four added arithmetic cases shifted the bench's random stream, and a further mutant (107,
node 1's busy check in EE1's scheduler losing its fetch term) then survived a tile mutant run
made with the bench before its last two additions (``--only mutants``: 29 of 30 and 18 of 20).
It had been caught only by chance. ``schedule`` now runs, on every engine, two 32-cycle NOP
instances on node 0 with a one-store node behind them, and fails on that mutant ("3 of 4 stored
words"). The final bench was run against that run's own mutated netlist: 16 and 107 fail in
``schedule`` and 102 passes all nine runs.

The CI run on a clean clone of commit cc96fc5 (``make ci``, 1,706 s) ran the mutant check of
both levels on the final benches, drawing the same mutants:

=====  ===========================  ===========================  =====================
level  general                      control                      survivors
=====  ===========================  ===========================  =====================
tile   100% (30 of 30), was 93.3%   95.0% (19 of 20), was 80.0%  102
top    96.7% (29 of 30), was 93.3%  95.0% (19 of 20), no change  12, 90
=====  ===========================  ===========================  =====================

Mutant 102 forces EE3's inject ready term ``rst_n && coord_valid_q`` high. Words to inject come
only from the result queue, the context table's acknowledgements and the send unit, which are
all reset synchronously and filled only by a started node. START is taken only once the tile
holds its coordinates, and ``coord_valid_q`` rises a cycle after they arrive, long before a
first inject. In the first cycle of a reset the extra acceptance only changes registers that
the same edge resets, or storage that is written again before it is read, so no output changes.

Top
---

- 12 (all), the broadcast tree's branch for rows other than row 3 emptied at the east input of
  (6,3): unreachable. Broadcast words enter a router from the east only along row 3, and
  ``make route-arm-proof`` proves the east input's route equal with and without the branch (the
  same proof on the north input finds a difference).
- 28 (all), the fab side's peer age stuck at 1: the fab side acknowledged a core reset after one
  cycle instead of three, so the configuration port returned about two fab cycles early. The
  array bench now carries a model of both sides of the four-phase reset handshake, with the
  specification's stages and three-cycle acknowledgement and an instant FIFO drain, so that it
  is never later than the array; an OKAY to an address phase that the model places before the
  fab side is back in RUN fails. ``core_reset`` then fails on the mutant at core periods of
  1.1, 1.176 and 1.4 ns, and not at 1.0 ns, where the clock phases line up differently. The RTL
  passes at 1.0 to 1.4 ns.
- 90 (control), the round-robin pointer of EE0's eject output in ``u_tile_x1_y2`` updated on
  every cycle: no test. The eject output of an EE0 is never blocked, so it grants in every
  cycle that has a request; the mutant only resets the pointer after an idle cycle, so the
  first grant of a busy period goes to the lowest input while every input is still served
  within four grants. Only the order between words of different inputs changes, which the
  specification leaves open (each producer writes its own context).

Bench time and coverage
-----------------------

The tile bench's nine runs took 1.26 s before and 1.52 s after. The array bench's passes on
this machine under load took 39.4, 37.4 and 48.4 s before and 39.2, 39.2 and 46.9 s after, with
the same simulated times, so the addition costs no measurable time. In the CI run above, with
the layout flow beside it, the array's runs took 41.0 s, and the sign-off command noted that
over 40 s its gate-level simulation and mutant checks run slowly; in the whole run
``signoff_array_04`` they took 35.2 s. Coverage is unchanged: tile 99.18% of lines and 99.33% of branches, array 97.21% and
96.78% (``--only bench,coverage`` runs of both levels on the new benches), with the same points
uncovered.
