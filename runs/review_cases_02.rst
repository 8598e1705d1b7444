Review cases DR-17 and DR-21: a hang check for ``turns`` and kept seeded faults
===============================================================================

The first replay of the review cases (``runs/review_cases_01.rst``) left two gaps. On the RTL
copy with the earlier router's two broadcast trees, ``turns`` stopped at its first wrong
result, because the engines that ran there took the channel-0 words as stream operands, so the
deadlock of DR-17 showed only with the bench's error limit raised. For DR-21 no copy gave one
broadcast code two crossing trees. The copies were not kept either.

Changes
-------

- ``turns`` now runs its unicast traffic beside the channel-0 broadcast as a task of its own,
  with no node started but the three producers, and with the stream enable set at every other
  engine. A broadcast word that the entry router fails to discard is then taken by no node: it
  fills stream buffers and holds the tree, so the first thing the copy shows is the hang. The
  dot products from channel 7 follow with the traffic's second task. A first version with every
  stream enable clear passed on the DR-17 copy: the channel-0 words flowed along their tree and
  vanished at its leaves, and no cycle of full buffers formed.
- Each producer stores one marker word after each of its FLOW blocks. While the run waits for
  the producers, and for channel 0 to hand over its words and get its credits back, it fails
  when neither a result word (markers included) reaches the GB nor a word leaves a GB queue for
  400 cycles. The line says that the run hangs, how many markers each producer has stored, and
  which channels still hold words or miss credits.
- Each seeded fault is kept as a patch against ``rtl/`` in ``tests/cases/seeded/``, listed in
  ``faults.tsv`` with the bench runs that must catch it and the text of the line that the first
  failing run must print. ``make seeded-faults`` (outside CI) copies the project into
  ``build/seeded/NAME``, applies the patch, cuts the copy's bench list to the named runs, runs
  ``signoff run signoff/pe_array.toml --only design,bench`` there with its own ``--out``, and
  fails unless the verdict is ``SIGNOFF FAIL`` and one of the runs fails first with the line.

Seeded faults
-------------

=========================  ==========================================  =======
patch                      fault                                       run
=========================  ==========================================  =======
dr17_two_trees             channels 0 to 3 feed a column-3 tree that   turns
                           turns north to west and spreads along the
                           rows, and channel 7 keeps the row-3 tree.
                           The entry router writes the tree into bit
                           0 of the tag, as the earlier router did
dr21_two_trees_one_code    the same two trees with one broadcast code  streams
                           and no mark of the tree, so a router where
                           they cross forwards a word along both
=========================  ==========================================  =======

Results
-------

``make seeded-faults`` (with ``THREADS=1`` and a build folder outside the repository) on the
final bench printed::

   PASS  dr17_two_trees  turns: BENCH FAIL: unicast traffic beside a broadcast on channel 0
         hangs: no result word and no producer progress for 400 cycles, 3 of 3 nodes done;
         producer (3,5) stored 2 of 2 markers; producer (2,6) stored 2 of 2 markers; producer
         (1,4) stored 2 of 2 markers; channel 0 holds 21 words and 1 of 7 credits;
   PASS  dr21_two_trees_one_code  streams: BENCH FAIL: tag da places 7fff at engine (6,2)
         column 0, which holds 1863

and exited 0. To see the target fail, we gave it a list with one patch that only changes a
comment in ``pe_router_route.sv`` and expects the DR-17 line from ``turns`` (on the bench before
its last change to ``turns``). Every run passed,
and the target printed ``FAIL  comment_only  no run of turns failed first with 'hangs: no
result word and no producer progress' (SIGNOFF PARTIAL ...)`` and exited with an error. A
first version of the target gave the sign-off command the copy's own ``signoff`` folder as
``--out``, which the command refuses (``SIGNOFF ERROR: signoff holds files that signoff did not
write``), and it failed on both faults, as a check that cannot run must.

What each failure shows, and what it does not:

- DR-17: the three producers finish, but channel 0 keeps 21 of its 32 words and 1 of its 7
  credits. Words that the copy let onto its column-3 tree filled the stream buffers of engines
  that run no node and held the tree, so the stream never drains. The cycle of four full
  buffers that the case describes did not form in this run, and with every stream enable clear
  the copy passed (see above). The hang check is what now shows the case.
- DR-21: by the copy's routing, engine (6, 2) takes the channel-7 stream twice, down column 6
  from row 3 and along row 2 from column 3, where the second tree also forwards it, so its
  first dot product is wrong. The failure shows duplicated words only.

What was not run
----------------

- The other review cases (DR-18 to DR-20) were not turned into kept patches.
- A DR-21 copy that loses one stream's words where the trees cross, instead of duplicating
  them, was not made.
- The design review table still says that no DR-21 copy was made. It was not changed here.
