Second review's cases: directed runs on the present RTL and on seeded faults
============================================================================

The five cases of the second reading of the plan (DR-17 to DR-21 in ``doc/design_review.rst``)
each have a directed bench run. We ran them on the RTL of commit 454e3df, and then on copies of
that RTL, each with the fix for one case taken out again, to see that every run shows its case.
All runs are ``signoff run signoff/pe_<level>.toml --only design,bench`` with the bench list cut
to the runs concerned. The design check passed on every copy.

Present RTL
-----------

Every run passes: array ``turns``, ``workload``, ``withhold``, ``idle_engine``, ``ack_lane``,
``one_tree`` and ``streams``, tile ``ack_lane`` and ``mesh``.

RTL before the fix
------------------

The fix landed with commit 8ae0517, which also changed the credit count (7 with the
acknowledgement buffer), the reset windows and the GB channel codes. The present benches
therefore stop on the RTL before it (commit f3b348a) at their reset credit check, before any of
these runs starts::

   array: after reset: channel 0 holds 6 gb_in credits of 7
   tile:  lane N0 returned a credit 11 edges after reset (cycle 21)

That replay shows none of the cases, so the fixes were taken out of the present RTL instead.

Seeded faults
-------------

.. list-table::
   :header-rows: 1
   :widths: 8 36 20 36

   * - case
     - fault (one copy each)
     - runs
     - first failure
   * - DR-17
     - the earlier router's two trees: channels 0 to 3 feed a column-3 tree that turns north to west, 4 to 7 a row-3 tree
     - array ``turns``, ``one_tree``
     - ``tag 93 places fda5 at engine (3,4) column 0, which holds 0677``
   * - DR-21
     - the present tree also takes broadcast words at the other channels' entries
     - array ``one_tree``, ``turns``
     - ``tag 93 places f52c at engine (3,4) column 0, which holds e2db``
   * - DR-18
     - workload program (bench side): engines on channels 4 to 7 use one code, so (x, y) and (x + 4, y) share a tag
     - array ``workload``
     - ``tag bf places e497 at engine (3,3) column 0, which holds f1ec``
   * - DR-19
     - stream enable ignored: every engine ejects broadcast words
     - array ``idle_engine``, ``streams``
     - ``stream with engine (0,0) taking none of it: no irq after 3000 cycles, 51 result words missing``
   * - DR-20
     - acknowledgements in the data buffer, with 2 credits and no priority
     - tile ``ack_lane`` (first form)
     - ``EE1 sent 1 of 4 FLOW words``
   * - DR-20
     - acknowledgements need 2 credits (one line)
     - array ``ack_lane``, ``streams``
     - ``acknowledgements behind a stalled stream: no irq after 3000 cycles, 34 result words missing``
   * - DR-20
     - both of the above
     - tile ``ack_lane`` (present form)
     - ``1 of 4 FLOW words on E0``

What each failure shows, and what it does not:

- DR-17: ``turns`` stops at its first wrong result, since the engines that run there take the
  channel-0 words as stream operands. With the bench's error limit raised (outside the sign-off
  command) the same copy then hangs as the case says: ``0 of 3 producer nodes done after 3000
  cycles`` and ``channel 0 still holds 5 words and 1 of 7 credits``. The full buffers of the
  cycle were not inspected.
- DR-21: no single change of the present RTL gives one code two crossing trees, so the copy shows
  broadcast words that should be discarded reaching engines, not a word duplicated or lost at
  (2,3).
- DR-18: ``workload`` fails before its measuring window, because the GB model places every tag at
  one engine, so a shared tag fails whatever the arrival order. ``withhold`` passes on this fault:
  its results use column tags shared by several engines, and it does not cover DR-18.
- DR-20: the tile's ``ack_lane`` first passed on the one-line fault, since its acknowledgement
  entered on the last credit straight into the engine that it named and crossed no link
  between routers. The run now has EE3 pop the stream and wait for the acknowledgements, which
  enter at S1 and cross EE1's north link, full of broadcast words on their way to EE3. On both
  faults it now fails with ``1 of 4 FLOW words on E0`` (EE3's FLOW words leave on E0), and it
  passes on the present RTL.
  The array's ``ack_lane`` catches both faults too.
- DR-19 fails with the case's own symptom, the stalled stream.

The copies were made from commit 454e3df and are not kept in the repository.
