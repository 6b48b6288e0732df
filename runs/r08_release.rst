==============================================
Run r08: release rebuild from a clean checkout
==============================================

A clean clone of commit 351ab65, with an empty build folder, ran ``make signoff THREADS=8``: the
flow from synthesis to GDS, the hand-off views, the whole sign-off run in both modes at every corner,
and the project's own checks; 77 min 46 s. The verdict list and the own checks' verdicts are in
runs/r08/signoff.log.

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS kanjira_doa: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   own checks: 5 passed, 0 failed

The lock check had nothing to compare in the clone, since the locked originals are not beside it; it
passed in the project's checkout in run r07. The record check found every recorded figure of r07
within 2%, so the layout rebuilds from the committed files.

What it decided. The block is signed off at commit 351ab65; later commits change only CI,
documents and run records.
