===================================
Run r11: release 1.0, SIGNOFF PASS
===================================

Release 1.0 is commit 5817c16. A clean clone of it, placed beside the locked limits so that the lock
check compares, ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` with an empty build folder:
synthesis, the layout flow with the ECO stage, the hand-off views, the whole sign-off run in modes func
and shift at SS, TT and FF with the release bars, and the project's own checks, the view check
included. It took 41 min 17 s. runs/r11/signoff.log holds the verdict list, runs/r11/checks.log the
own checks and runs/r11/lane_report.txt the per-lane report.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1708 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS kanjira_doa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   view_check: PASS, LEF and 3 Liberty views agree with the RTL and the layout
   view_check: netlist proven equal to the RTL with scan_en at 0
   own checks: 6 passed, 0 failed

The ECO stage found one hold miss at FF on its own extraction, as in run r09, and repaired it.

.. code-block:: text

   eco: before hold  fast worst    -0.48 ps,     1 violating endpoints
   eco: 151 cells added, 0 removed, 65 resized and 0 moved by the edits
   eco: after  hold  fast worst    12.24 ps,     0 violating endpoints

The record check found all 23 figures of run r10 within 2%, and the lane report, clock report, SLVT
share and scan chains equal those of run r10 to the last digit, so the layout rebuilds exactly from the
committed files. The per-lane report of the final routed database is given whole below (SS, 5% OCV,
extracted parasitics). Each loop's path starts and ends at the same accumulator register with no
register between (192 of 192 bits in every lane).

.. include:: r11/lane_report.txt
   :literal:

The view check compared 1,120 Liberty figures at each corner with the routed database's own port
timing. At SS 778 agreed within 0.01 ps and 342 lay within 0.5% on the safe side, the latest
clock-to-output by 0.86 ps (m_axis_tvalid), because the layout tool writes clock-to-output at nominal
delay.

What it decided. Release 1.0 is commit 5817c16. Not run here: ``make checks-test`` (each own check on
its bad input), which ran on the same scripts at the commits that added them.
