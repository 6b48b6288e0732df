====================================
Run r36: release 1.4, release bars
====================================

A clean clone of commit a2a0914, placed beside the locked limits, ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` with an empty build folder in 48 min 15 s. It rebuilt the base of release
1.2, the layout of release 1.4 and its views, and ran the whole sign-off run with the release bars and
the project's own checks. runs/r36/signoff.log holds the verdict list and runs/r36/checks.log the own
checks.

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS kanjira_doa: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks: 6 passed, 0 failed

Every recorded figure of run r35 was found again, the final DEF equals that of run r35 (sha256
decdbedb...), and the LEF is byte for byte that of release 1.3. Release 1.4 is therefore signed off
by run r36 with the figures of run r35 (runs/r35_record.rst). Nothing was waived and signoff/pending is
empty.
