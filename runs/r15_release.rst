===================================
Run r15: release 1.1, SIGNOFF PASS
===================================

Release 1.1 is commit 70e0984 (tag kanjira-doa-1.1). A clean clone of it, placed beside the locked
limits so that the lock check compares, ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` with an
empty build folder: synthesis, the layout flow with the change round, the hand-off views, the whole
sign-off run in modes func and shift at SS, TT and FF with the release bars, and the project's own
checks. It took 38 min 25 s. runs/r15/signoff.log holds the verdict list and runs/r15/checks.log the
own checks.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed, 1641 s
   PASS  rtl          7 of 7 items passed, 2076 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS kanjira_doa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   clock_report: PASS, insertion delay and skew of clk within 350.0 and 80.0 ps at SS TT FF
   own checks: 6 passed, 0 failed

The record check compared the run's figures with those of run r14, whose layout differed by the clock
gates (ICGx3 in place of ICGx1) and the tree's 30 ps slew aim, and found all 23 within 2%. The change
round buffered one input under its 15 ps hold margin. The clock report measured 272.3 to 344.0 ps at SS
(skew 71.7 ps), 205.3 to 257.1 ps at TT and 166.7 to 207.4 ps at FF, the latest sink
u_result_output.held_data[2] at every corner.

==================================  ==============  ==============
figure                              r10 (1.0)       r15 (1.1)
==================================  ==============  ==============
setup slack, SS                     +82.5 ps        +39.0 ps
hold slack, FF                      +12.0 ps        +7.3 ps
synthesized cells                   92,536          57,338
placed cells                        103,953         69,761
die area                            44,416.5 um2    37,464.2 um2
static IR drop, VDD and VSS         2.04%, 1.94%    2.32%, 1.96%
power at TT                         62.84 mW        54.08 mW
clock insertion, skew at SS         321.5, 39.0 ps  344.0, 71.7 ps
SLVT share of placed cells          10.3%           17.1%
mutants caught                      27 of 30        26 of 30
==================================  ==============  ==============

Beside the run, ``make checks-test`` ran on a rebuild of the same layout in the working checkout and
passed: every own check failed on its bad input, and the equivalence of the netlist with m_axis_tvalid
inverted ended with a difference found (exit 1). The rebuild gave the same clock report and change-round
figures as this run.

What it decided. Release 1.1 is commit 70e0984.
