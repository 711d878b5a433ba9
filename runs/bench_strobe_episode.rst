===========================================
Bench: common mode stopped after a strobe
===========================================

The first complete bench run on the RTL of commit 66d3ec6 passed ten of eleven runs.
``test=strobe`` failed:

.. code-block:: text

   ERROR 739403 ns: CM_THRESH below the common mode: FAULT = 0x00000000, expected 0x00010000
   ERROR 32995879 ns: strobe common mode: engine 4 bins 237..256 hold 167, expected 252..284
   strobe common mode: engine 4 holds 167 samples against 565 expected ranges

The run gives a strobe while the four lanes are silent, so each lane's first word after
the silence carries the tag, and the tags pop within a cycle or two of each other. The
first tag saw the other lanes timed out and opened no episode. The second lane's tag
then opened a new episode whose expected mask held the first lane, which had already
popped its tag. The episode stayed open until the next strobe, so no common-mode
sample was formed and the threshold fault never rose. LANE_STATUS read 0x3333 (all
members) at the same time.

Fix (commit d5d7ea0): ``deskew_tie`` now receives the accepted-strobe pulse. Each
strobe marks the available lanes as owing a tag, a popped tag clears its lane's mark,
and the episode waits only for marked lanes. The reference model follows, with a
directed test (``test_episode_not_reopened_by_late_tag``) that fails under the old rule.

.. list-table::
   :header-rows: 1

   * - Run
     - Before (66d3ec6)
     - After (d5d7ea0)
   * - test=strobe
     - fail, 9,089 mismatches
     - pass
   * - other ten runs
     - pass
     - pass

The bench was run by ``signoff run signoff/cotopaxi_jm.toml --only lock,design,bench``
(19 of 19 items, 21.5 s of simulation for all runs).
