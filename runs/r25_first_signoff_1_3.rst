=================================================
Run r25: first sign-off of the release 1.3 layout
=================================================

The fixed RTL with a fault record for each bank and the first bench runs of this release (commit
1a66102 on its branch, RTL equal to release 1.3) was laid out with ``make gds THREADS=8`` in the same
outline, floorplan, clock structure and spare cells as release 1.2, and judged by ``make signoff
THREADS=5``. The configuration of that commit had no frozen group yet.

1 Verdict
=========

Every group passed except the record check, whose recorded figures are those of release 1.2, so the
new layout's setup slack stood outside the recorded band. The project's six own checks passed.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  bench        15 of 15 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   FAIL  record       22 of 23 items passed
         fail setup_slack_ns: 0.091463, recorded as 0.067565 (within 0.02)
   own checks: 6 passed, 0 failed

2 Figures
=========

The figures are listed below beside those of release 1.2 (run r21).

==============================  ======================  ======================
figure                          release 1.2 (r21)       run r25
==============================  ======================  ======================
setup slack, SS                 +67.6 ps                +91.5 ps
hold slack, FF                  +11.5 ps                +10.9 ps
synthesized cells               57,338                  57,154
placed cells                    68,558                  67,948
standard-cell area              11,629.3 um2            11,570.7 um2
clock at SS, min, max, skew     272.9, 322.9, 50.0 ps   275.2, 331.1, 55.9 ps
power at TT, workload           53.86 mW                54.26 mW
IR drop                         2.30%                   2.31%
coverage, lines and branches    99.0%, 97.6%            99.05%, 97.76%
mutants, all and control        26 of 30, 19 of 20      28 of 30, 20 of 20
==============================  ======================  ======================

3 Hold at the fast corner
=========================

The worst hold path at FF starts at an input port, s_axis_tuser[21], and ends at
u_snapshot_input.beat_user[21], a register that release 1.2 has as well. The change round holds every
input to 15 ps against its own extraction, and the sign-off command read 10.9 ps, 0.6 ps below release
1.2. The margin went to 20 ps (commit 7d4cb13), and the same flow then gave +14.1 ps at FF with setup
unchanged at +91.5 ps at SS (run r26).
