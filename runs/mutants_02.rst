A second mutant draw of the tile and the tests added for it
===========================================================

The tile's whole run with seed 17 (``signoff_tile_04``, ``runs/signoff_03.rst``) drew other
mutants than seed 0, which ``make ci`` and the earlier whole runs use. With the benches of
commit 591d73d it caught 21 of 30 general mutants (70%, three more proved equivalent) and 14 of
20 control mutants (70%), against 100% and 95.0% on the seed-0 draw. The survivors showed that
the tile bench left whole rules unchecked, so we wrote a check for each from the specification
and the interface note, in the existing runs (commit eaf350b).

Each survivor was played against the sign-off command's mutated netlist of that run, which
selects one mutant by a plusarg, with the bench rebuilt from the new sources: every survivor
but one fails a run, and all nine runs pass with no mutant selected.

======  ===========================================  =========================================================
mutant  fault                                        now fails
======  ===========================================  =========================================================
1       EE0 context 3's fill pointer back to 0 in    ``schedule``: contexts wrap in turn on every engine, back
        every cycle without a load                   to back and spaced
26      EE1 context 1 read at context 0's base       ``schedule``, the same case
18      the stored-word count's quiet timer stopped  ``config``: a partial chunk must be reported within 24
                                                     cycles of the last word (the RTL takes 18)
24      node 1 of EE0's scheduler never ends an      ``batch``: FLOW after acknowledgements in modes 2 and 1,
        instance after FLOW with ST off              one member's acknowledgement held back in turn
32      a member's acknowledgement count losing      ``batch``, the same case
        bit 0
108     a member's acknowledgement count running     ``batch``, the same case
        down on its own (control)
30      a WAIT cycle after ST with no arrival        ``schedule``: a lone node takes the same time in every
        missing                                      kernel entry
107     EE1's send unit ready while its last word    ``schedule``, the same case; a check that ST words beyond
        waits (control)                              a held lane's room come before the node-done event was
                                                     added too, but not seen alone to catch it
99      a member's arrival count running down on     ``batch``: private words come 24 cycles late in every
        idle cycles (control)                        second instance
25      bit 3 of an acknowledgement's target lost    ``mesh``: acknowledgements behind a held lane, from two
        at EE1's north output                        lanes, with their targets intact
31      EE0's buffered east-to-north grant lost      ``mesh``: new west-then-north routes at EE0 and EE2
90      EE2's acknowledgement round-robin pointer    ``mesh``: acknowledgements from two lanes at one output
        reset on idle cycles (control)               must take turns while both wait
105     the same pointer at EE1 updated only on      ``notch_h``: the same case on EE1's east output at tile
        idle cycles (control)                        (2,1), where it faces a tile
95      EE0 reporting an acknowledgement every       ``ack_lane``: EE0 also runs a FLOW that waits for one
        cycle (control)                              acknowledgement
7       EE1's north input losing its same-cycle      none (see below)
        pass to the west output
======  ===========================================  =========================================================

Mutant 7 cannot change an output. EE1's north input is driven only by EE3's south output, and
EE3 sits in the same column one row up. Routing is negative-first, west before south, so EE3
sends a unicast word south only when its target lies at EE1's x or east of it, and EE1 then
never routes it west; an acknowledgement keeps its target, and the broadcast tree never turns
west at a north input. Every route of EE3's five inputs into EE1's north input was enumerated
in the simulator (all coordinates, tags and targets, 4,587,520 cases, 1,454,144 of them sent
south), and none went west at EE1. That enumeration ran outside the repository and is not part
of it; the argument above stands on the routing rule.

Results
-------

Both draws after the new tests, ``signoff run signoff/pe_tile.toml --only ...`` on commit
eaf350b:

======================  ===================  ===================
draw                    general              control
======================  ===================  ===================
seed 0                  100% (30 of 30)      95.0% (19 of 20)
seed 17, before         70.0% (21 of 30)     70.0% (14 of 20)
seed 17, after          96.7% (29 of 30)     100% (20 of 20)
======================  ===================  ===================

The seed-0 run (``--only design,bench,gatesim,coverage,mutants``) also passed the gate-level
runs (18 of 18) with 99.18% of lines and 99.33% of branches covered; its one survivor is 102 of
``runs/mutants_01.rst``. The seed-17 run (``--only mutants --seed 17``) leaves mutant 7, argued
above.

The nine runs took 1.25 s in the seed-0 run (1.50 s in ``signoff_tile_04``); in simulated
cycles ``batch``, ``schedule``, ``config``, ``mesh`` and ``notch_h`` grew. The array was drawn
again with seed 17 too (``signoff run signoff/pe_array.toml --only mutants --seed 17``, on the
benches of commit 591d73d): 73.3% of its general mutants (22 of 30) and 70.0% of its control
mutants (14 of 20, one of them by a hang), so the general draw misses the 85% bar. Its
survivors (4, 6, 8, 10, 13, 14, 18 and 23; control 94, 98, 99, 102, 106 and 107) lie in a router's
route for the east GB channels and its buffer, pass and acknowledgement pops, the member
offset, the context table's load address, the schedulers' ownership and arrival counts, the
inject unit's acknowledgement grant, a status counter, an instruction store's read and the FU's
holding register. They have no tests yet.
