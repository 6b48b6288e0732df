=========================================================
Run r26: flop threshold and input hold margin, two trials
=========================================================

Two changes of the layout flow were tried on the RTL of release 1.3 with ``make gds THREADS=8`` and
judged by ``signoff run --only`` on the slack, corner, power, IR and clock groups.

1 Don't-use list at the floorplan stage
=======================================

The floorplan stage repairs timing before any hook sets the don't-use list, so it swaps about 14,400
flops to regular Vt, which the list forbids (tool notes, section 5). A PRE_FLOORPLAN_TCL hook with
``set_dont_use $::env(DONT_USE_CELLS)`` made the list and the layout agree. The results are listed
below.

==============================  ======================  ======================
figure                          flow as released        don't-use hook
==============================  ======================  ======================
regular-Vt cells                14,609 (21.5%)          0
SLVT share                      18.3%                   15.6%
placed cells                    67,948                  69,618
setup slack, SS                 +91.5 ps                +55.3 ps
hold slack, FF                  +10.9 ps                +10.2 ps
power at TT, workload           54.26 mW                54.60 mW
==============================  ======================  ======================

With every flop at low Vt the layout lost 36 ps of setup at SS, below the +67.6 ps of release 1.2,
and needed 1,670 more cells, most of them hold buffers. The hook was not adopted. The regular-Vt flops
of the released flow are timed at every corner, so the disagreement between list and layout stays
listed in the README.

2 Input hold margin
===================

With the change round's input hold margin raised from 15 to 20 ps (flow/eco.tcl), and the flow
otherwise as released, the sign-off command gave these figures.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   figures: period_ns=1 setup_slack_ns=0.091463 hold_slack_ns=0.014101

Hold at FF rose from +10.9 to +14.1 ps and setup at SS stayed at +91.5 ps, so the margin was kept
(commit 7d4cb13).
