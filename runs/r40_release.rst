=====================================
Run r40: release 1.5, release bars
=====================================

Two clean clones of commit 48911f6, which holds the record of run r39 in runs/signoff.csv, each beside
the locked limits with an empty build folder, ran ``make signoff THREADS=8 SIGNOFF_THREADS=6
SIGNOFF_FLAGS=--release`` side by side, one with ``GRADES=kanjira_doa`` and one with
``GRADES=kanjira_doa_1100``, from 02:48 UTC. Both rebuilt the base and the layout and wrote the views.
The run was stopped at 03:59 UTC, 71 minutes after it started, after 20 groups of each grade had passed
and none had failed, and before its verdict. The other groups (among them drc, mutants, gatesim, rtl,
goals and the record check against run r39) and the own checks had not ended, so run r40 gives no
verdict. runs/r40 holds the verdict lines that each grade had printed by then.

.. code-block:: text

   kanjira_doa:      lock placement grid size structure design frozen lvs equiv electrical parasitics
                     slack corners crossings macros routing power bench ir coverage: PASS
   kanjira_doa_1100: lock placement grid size design structure frozen lvs crossings equiv coverage
                     parasitics electrical slack corners routing exceptions constrained clocks sdc: PASS

Release 1.5 therefore stands on run r39, whose whole sign-off with --record passed in both grades on
the same layout, and the release bars, with the record check among them, are not shown to pass. A
clean clone of 48911f6 can repeat run r40 with the command above.
