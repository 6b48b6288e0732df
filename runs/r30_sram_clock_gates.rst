===========================
Run r30: SRAM clock gates
===========================

Run r30 is a series of layouts of the RTL with a clock gate in each SRAM wrapper (commit 8d154d7),
each built with ``make gds THREADS=8`` from the tree stage on and judged by ``signoff run --only
power,ir`` and ``--only timing`` with their own output folders, and by the clock report and clock
breakdown (``make clock-report``, ``make clock-breakdown``). Layout a has the RTL change alone, and
layouts c to g follow the don't-use and hold-margin changes of run r31. Layouts m, k and n hold the
standard-cell enables of run r33 as well.

1 Power
=======

The gate passes a clock edge to its macro only in cycles with ce high, and the views charge the
macro's clock energy per edge, so the macros' internal power fell from 24.2 to 2.8 mW. The table
lists the power group's figures at TT on the workload run (mW).

===========================  =============  =============  =============
figure                       r28 (1.3)      layout a       layout g
===========================  =============  =============  =============
total                        54.26          32.63          32.73
internal                     35.70          14.21          14.22
switching                    7.58           7.45           7.54
leakage                      1.38           1.38           1.37
clock network                4.33           4.30           4.27
macros                       35.11          13.66          13.65
snapshot bank SRAMs (6)      17.05          3.33           3.32
Y and R SRAMs (2)            5.64           0.59           0.59
basis SRAM                   2.82           0.14           0.14
===========================  =============  =============  =============

Each macro now draws its leakage (0.13 mW) and the clock energy of its accessed cycles: 0.54 mW for
a first-bank snapshot macro at 20% of the cycles, 0.27 mW for a second-bank one at 10%, and 0.01 mW
for the basis at 0.4%. The 9.6 mW of assumed macro power are still added. The standard cells did not
change by more than 0.2 mW.

2 SRAM clock arrival
====================

In layout a the flow hung each SRAM's gate, resized to ICGx5, where the SRAM clock buffer of release
1.3 had stood. The gate reached the 25 fF SRAM clock pin 68 ps after its clock edge, against about 40
ps for the buffer, and the clock report failed.

.. code-block:: text

   corner     min ps     max ps    skew ps  latest sink
   SS          275.9      357.1       81.1  u_snapshot_banks.g_macro[4].u_sram.u_macro/clk
   FAIL: SS: insertion delay 357.1 ps at u_snapshot_banks.g_macro[4].u_sram.u_macro/clk is over 350.0 ps

The next layouts built each SRAM clock as a gated register branch is built, a buffer, the gate and a
BUFx12f that drives the pin, and differed in where that branch is fed.

======  ==========================================  ============  ============  ===========
layout  feed of the SRAM branch                     SRAMs ps      all sinks ps  skew ps
======  ==========================================  ============  ============  ===========
c       gate on the net one level above the leaf    n/a           278.8-343.5   64.7
d       buffer on the nearest leaf's input net      up to 376.8   278.8-376.8   98.0
e       net at the registers' depth                 311.0-336.8   277.9-336.8   58.9
f       as e, gate and BUFx12f at the SRAM pin      up to 343.3   277.7-343.3   65.5
g       one level above the registers' depth        289.2-313.3   277.2-323.9   46.7
======  ==========================================  ============  ============  ===========

In layout c four gates with 30 to 45 um of wire each hung on one BUFx3 of the tree, which then took
44 ps and made a gated register 343.5 ps late. In layout d the nearest leaf of g_macro[4] was 11
cells deep, so its SRAM came 14 cells from the port. Layout e counted cells instead. Most registers
(7,948) sit 10 cells from the port, and the SRAM branch was fed where its three cells give the same
count, but the wire from the BUFx12f to the pin added 10 to 20 ps, so the SRAMs came last. Layout g
feeds the branch one level higher and puts its first buffer beside the driver of the feeding net, so
that only that buffer's input joins the net. The SRAM clocks then arrive inside the registers' spread
(flow/cts_post.tcl).

3 Sign-off figures of layout g
==============================

.. code-block:: text

   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   figures: power_mw=32.73
   PASS  slack        36 of 36 items passed
   figures: period_ns=1 setup_slack_ns=0.069261 hold_slack_ns=0.014782
   clock report: SS 277.2 to 323.9 ps, skew 46.7 ps; TT 210.1 to 245.5, 35.4; FF 172.2 to 202.4, 30.2

Setup at SS is +69.3 ps (worst path a lane's operand register into its multiplier's product
register) and hold at FF +14.8 ps. The clock tree's insertion delay of 323.9 ps is 7.2 ps earlier than
release 1.3's 331.1 ps, and the skew of 46.7 ps is 9.2 ps smaller. The latest sink is a weight-table
register behind a clock gate. The aim of about 315 ps was not reached.

The full sign-off of run r34 ran on layout g.

4 After the standard-cell enables
=================================

The enables of run r33 put 14,121 of the 15,378 registers behind clock gates, and the registers' mean
arrival rose from about 313 to 321 ps at SS. Fed one level above the registers' depth as in layout g,
the SRAM clocks then came 26 to 54 ps before that mean (layout m). Layout k chose each SRAM's feed by
the arrival that placement parasitics give, and layout n moved the BUFx12f from the leaf to the SRAM
pin, since a BUFx12f at the leaf drove 82 um of wire to g_macro[0] and left a 71 ps clock edge there at
TT (design review, item E1).

======  ==========================================  ============  ============  ===========
layout  SRAM branch                                 SRAMs ps      all sinks ps  skew ps
======  ==========================================  ============  ============  ===========
m       one level above the registers' depth        281.8-303.3   269.3-335.6   66.3
k       feed chosen by arrival, BUFx12f at leaf     270.7-319.4   259.9-334.6   74.8
n       feed chosen by arrival, BUFx12f at the pin  305.7-329.8   285.0-342.5   57.5
======  ==========================================  ============  ============  ===========

The placement parasitics read a long clock wire as slower than it routes, so in layout k the three
farthest SRAMs were fed too high. With the BUFx12f at the pin, the gate drives the long wire into a
small input, and the choice held. Layout n keeps the skew under the 60 ps that release 1.4 aims at,
but its latest register arrives at 342.5 ps, 11.4 ps after release 1.3's 331.1 ps. That register is a
solve-sequencer output, and registers of every large unit now reach 332 to 337 ps behind their gates,
so the miss comes from the registers' tree rather than from the SRAMs. Layout n is release 1.4's
structure (commit 05e6aa4, run r35).
