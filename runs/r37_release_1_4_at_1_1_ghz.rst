======================================================
Run r37: the layout of release 1.4 timed at 1.1 GHz
======================================================

Run r37 timed the routed layout of release 1.4, built again from commit 5c61502 (final DEF sha256
decdbedb..., equal to that of runs r35 and r36), with the constraints of the 1.1 GHz grade:
``signoff run signoff/kanjira_doa_1100.toml --only timing`` with its own --out, before any change to
the RTL, the flow or the tree. The compute clock's period is 909 ps there, and nothing else in the
constraints differs from the 1.0 GHz grade but the crossing bound, which follows the period.
runs/r37/signoff.log holds the verdicts.

.. code-block:: text

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.028254 ns (at least 0), u_core.g_lane[3].u_lane.operand_a[3]$_DFFE_PP_/QN
         to u_core.g_lane[3].u_lane.u_multiplier.full_product[28]$_DFFE_PP_/D; 63 of 33154 endpoints miss
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed

Hold is the same as at 1.0 GHz (+14.5 ps at FF), and every other timing group passes. The setup
endpoints at SS fall into the classes below, from the sign-off command's own timing table
(``make slack-classes``, scripts/slack_classes.py, runs/r37/slack_classes.txt). Of 33,212 endpoints,
63 fail and 326 lie under +20 ps.

==================================  ==================================  ========  ======  ==========
start                               end                                 under 20  fail    worst ps
==================================  ==================================  ========  ======  ==========
lane operand_a                      lane multiplier full_product        92        47      -28.3
lane operand_b                      lane multiplier full_product        18        9       -19.3
lane round_shift_4                  lane saturate_low, saturate_high    5         1       -5.9
reciprocal divisor                  reciprocal remainder                18        5       -5.7
Lanczos sequencer state             lane base                           118       1       -2.6
main sequencer state                weight table read registers         39        0       +2.8
main sequencer state                lane base                           35        0       +5.2
==================================  ==================================  ========  ======  ==========

The multiplier's worst path runs about 870 ps through some 20 cells, with five full adders (FAx1) in
series after the partial products. The sequencers' paths spend about 550 ps in the decode of the lane
instruction and its fan-out to the eight lanes, and the rest in the lane file's read multiplexer and
the base shift. The reciprocal's path is three restoring division steps in series, each a subtraction
and a multiplexer on its borrow. The round stage's path runs from the shift amount through the guard
masks and the range compare into the saturation flags.

The clock's share was read from the 200 worst paths at SS with the flow's parasitics
(``make clock-cost``, scripts/clock_cost.tcl and clock_cost.py, runs/r37/clock_cost.txt). Its cost is
the launch latency less the capture latency less the reconvergence credit.

.. code-block:: text

     slack  launch capture  credit   cost   below  path
     -35.7   337.8   286.9    33.0   17.9   3/3    lane.operand_a -> lane.u_multiplier.full_product
   clock cost of release 1.4 at 909 ps: 200 worst paths, mean 30.8 ps, median 30.6 ps, largest 47.8 ps

The operand and product registers of one lane hang on two gates under one leaf branch, and part only
three or four cells above the flops, yet the tree costs that path 17.9 ps: the branches differ by some
10 ps and the 5% derate below the common point adds the rest. Paths from the sequencers to the lanes
part near the root and pay about 35 ps. At 909 ps the flow's own parasitics read the worst path about
7 ps worse than the sign-off extraction (-35.7 against -28.3 ps).
