===================================
Run r28: release 1.3, SIGNOFF PASS
===================================

Release 1.3 is commit 8b039e0. A clean clone of it, placed beside the locked limits, ran ``make
signoff THREADS=8 SIGNOFF_FLAGS=--release`` with an empty build folder: the base of release 1.2 built
again from commit 290f57e and held to its pinned sums, synthesis of the fixed RTL, the layout flow with
the change round, the hand-off views, the whole sign-off run in modes func and shift at SS, TT and FF
with the release bars, and the project's own checks. It took 38 min 51 s, while CI ran from another
clone for 4 min 31 s of it. runs/r28/signoff.log holds the verdict list and runs/r28/checks.log the own
checks.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 152 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS kanjira_doa: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks: 6 passed, 0 failed

The record check compared the run's figures with those of run r27 (commit 7d4cb13, the same RTL and
flow) and found all 23 equal, and the final DEF is byte for byte that of run r27, so the figures of the
README's table and of run r27 are those of the release. The frozen group held the ports, the pin shapes,
their order and the outline equal to those of the rebuilt release 1.2 layout. The layout is new, so
the group does not hold the cells and wires of release 1.2: the fixes could not be made from its spares
(run r24).
