===================================================
Run r48: release bars on the commit of the stops
===================================================

Run r47 changed the scripts that build release 1.6: the change stage stops on wiring faults and router
violations, every layout script gets the wiring hook, and the Makefile gained the DRC window listing.
The layout stayed that of release 1.6. Run r48 checks that the tree at commit 822745a, which holds
those changes, still passes the release bars from scratch: two clean clones of the commit beside the
locked limits, each with an empty build folder, ran ``make signoff GRADES=GRADE SIGNOFF_THREADS=7
SIGNOFF_FLAGS=--release``, one for each grade, side by side from 06:10 to 07:11 UTC with nothing else
of that size on the machine.

1 Verdicts
==========

Each clone rebuilt the base of release 1.5 to its sums in about 3 minutes, ran the change stage and
the views, and then the whole sign-off of its grade (about 54 minutes) and the project's own checks.
The verdict lines are in r48/signoff_GRADE.log and the own checks' tables in r48/checks_GRADE.log.

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS kanjira_doa: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks of kanjira_doa: 6 passed, 0 failed
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS kanjira_doa_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks of kanjira_doa_1100: 6 passed, 0 failed

Both reports give release true and no group left unrun. The figures line of each report equals that of
run r46 in every figure, coverage and simulation time included, and the own checks' tables equal run
r46's line for line. The mutant group passed with the survivors 3 and 19, and the rtl group again left
442 of 48,534 compare points to random cycles. The drc group of both grades ran the draw of no seed,
77 windows with 41,320 markers in the rules that stock blocks break, as in run r46: the draw depends on
the design's name, which both grades share, and run r47 covers the windows that it leaves.

2 Files
=======

Both clones built the same files, equal to those of run r46.

======================  ========  ==================
file                    sha256    equal to
======================  ========  ==================
final DEF               96fef9d3  runs r44 to r47
LEF abstract            ac3e2620  runs r41 to r47
Liberty SS              46b5cdff  runs r45 to r47
hand-off netlist        a97a82f0  runs r45 to r47
======================  ========  ==================

3 Verdict
=========

Commit 822745a passes the release bars of both grades with the layout of release 1.6. The release
commit stays 8fe1541 (run r46), since the layout, the views and every sign-off figure are the same.
