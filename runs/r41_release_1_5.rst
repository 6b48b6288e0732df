=========================================
Run r41: release 1.5, release bars again
=========================================

Run r40 was stopped before its verdict, so release 1.5 (commit 48911f6) had no release run of its own.
Run r41 repeats it: a clean clone of 48911f6 beside the locked limits, with an empty build folder, runs
``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` for both grades in turn.

1 First attempt, stopped
========================

The first attempt started at 06:05 UTC with 8 sign-off threads. The machine's memory ran out while it
ran beside the change trials of run r44, which held two more sign-off runs at the time, and the kernel
ended its sign-off process twice: at 06:29 UTC, after the 1.0 GHz grade had passed 7 groups
(frozen, design, structure, size, grid, placement, lock), and at 06:42 UTC, after the 1.1 GHz grade
had passed 7 (crossings among them). Each sign-off process held 10 to 13 GB when it was ended. The own
checks ran after each and passed 6 of 6, but neither grade gave a verdict.

.. code-block:: text

   Out of memory: Killed process 14713 (python3) total-vm:17812200kB, anon-rss:12918676kB, ...
   Out of memory: Killed process 20261 (python3) total-vm:15378948kB, anon-rss:10239896kB, ...

Since then no more than two sign-off runs share the machine; the peak use with two beside each other
was 40.9 GB of 47 GB.

2 Second attempt
================

A new clean clone of 48911f6 started the same command with ``SIGNOFF_THREADS=6`` at 07:22 UTC, before
any other long run, beside the record run r45 of release 1.6 and nothing else of that size.

It ended at 11:02 UTC with both verdicts (r41/signoff_GRADE.log):

.. code-block:: text

   SIGNOFF PASS kanjira_doa: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks of kanjira_doa: 6 passed, 0 failed
   SIGNOFF PASS kanjira_doa_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks of kanjira_doa_1100: 6 passed, 0 failed

The record group passed 23 of 23 items against run r39 in each grade, so release 1.5 passes its
release bars.
