===================================
Run r21: release 1.2, SIGNOFF PASS
===================================

Release 1.2 is commit 290f57e (tag kanjira-doa-1.2). A clean clone of it, placed beside the locked
limits so that the lock check compares rtl/, tb/ and the limits, ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` with an empty build folder: synthesis, the layout flow with the change round,
the hand-off views, the whole sign-off run in modes func and shift at SS, TT and FF with the release
bars, and the project's own checks. It took 40 min 37 s. runs/r21/signoff.log holds the verdict list
and runs/r21/checks.log the own checks.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 294 s
   PASS  rtl          7 of 7 items passed, 2205 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS kanjira_doa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   clock_report: PASS, insertion delay and skew of clk within 350.0 and 80.0 ps at SS TT FF
   own checks: 6 passed, 0 failed

The record check compared the run's figures with those of run r20, made from commit f0f5dd5 with the
same flow, and found all 23 equal. The own checks printed the same tables as in run r20, so the layout
is the same. The LEF of the release has the outline (235.98 x 158.76 um) and the shapes of all 285 pins
of the LEF of release 1.1, compared pin by pin.

==================================  ======================  ======================
figure                              r15 (1.1)               r21 (1.2)
==================================  ======================  ======================
setup slack, SS                     +39.0 ps                +67.6 ps
hold slack, FF, TT, SS              +7.3, +15.7, +18.4 ps   +11.5, +21.8, +34.3 ps
clock at SS, min to max, skew       272.3 - 344.0, 71.7 ps  272.9 - 322.9, 50.0 ps
clock at TT                         205.3 - 257.1, 51.8 ps  204.3 - 245.7, 41.3 ps
clock at FF                         166.7 - 207.4, 40.7 ps  164.8 - 205.4, 40.7 ps
latest clk arc, SS Liberty          348.9 ps                332.6 ps
placed cells, spare cells           69,761, none            68,558, 713
die area                            37,464.2 um2            37,464.2 um2
static IR drop, VDD and VSS         2.32%, 1.96%            2.30%, 1.93%
power at TT                         54.08 mW                53.86 mW
SLVT share of placed cells          17.1%                   20.5%
mutants caught, all and control     26 of 30, 19 of 20      26 of 30, 19 of 20
==================================  ======================  ======================

Beside the run, ``make checks-test`` ran on the build of run r20 and passed in 25 min 15 s: every own
check failed on its bad input, and the equivalence of the netlist with m_axis_tvalid inverted ended
with a difference found (exit 1). ``make eco-metal-trial`` ran on a build with the same layout as this
run and passed its seven sign-off groups and the equivalence job (run r18, section 6).

What it decided. Release 1.2 is commit 290f57e. The clock aim of about 315 ps insertion at SS was not
reached (322.9 ps), and the latest clk arc of the SS Liberty view is 17.4 ps inside 350 ps rather than
35. Both are listed in the README.
