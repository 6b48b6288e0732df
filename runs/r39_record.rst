===========================================
Run r39: release 1.5, record of both grades
===========================================

Two clean clones of commit 196c88a, each beside the locked limits with an empty build folder, ran
``make signoff THREADS=8 SIGNOFF_THREADS=6 SIGNOFF_FLAGS=--record`` side by side, one with
``GRADES=kanjira_doa`` (1.0 GHz) and one with ``GRADES=kanjira_doa_1100`` (1.1 GHz), in about two hours.
Each rebuilt the base of release 1.2, the layout of release 1.5 and its views, ran the whole sign-off
of its grade and the project's own checks at that grade's period. Both built the same final DEF
(sha256 0a3ab7e4...). runs/r39 holds each grade's verdicts and own checks.

.. code-block:: text

   SIGNOFF PASS kanjira_doa: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   own checks of kanjira_doa: 6 passed, 0 failed
   SIGNOFF PASS kanjira_doa_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   own checks of kanjira_doa_1100: 6 passed, 0 failed

The run wrote runs/signoff.csv for both configurations. Its main figures are below; the README's
target table has the rest.

=================================  ===================  ===================  ===================
figure                             release 1.4 (r35)    1.5 at 1.0 GHz       1.5 at 1.1 GHz
=================================  ===================  ===================  ===================
setup slack at SS                  +62.7 ps             +140.9 ps            +49.9 ps
hold slack at FF                   +14.5 ps             +14.4 ps             +14.4 ps
power at TT, workload run          29.55 mW             29.86 mW             31.70 mW
static IR drop, VDD and VSS        1.21%, 1.17%         1.47%, 1.10%         1.57%, 1.20%
accumulator loops, broadcast       >= 226.6, 377.4 ps   >= 282.3, 334.3 ps   >= 191.3, 243.3 ps
clock insertion and skew at SS     342.5, 57.5 ps       301.7, 53.5 ps       301.7, 53.5 ps
synthesized, placed cells          58,397, 71,536       60,730, 73,588       60,730, 73,588
mutants, all and control           29 of 30, 20 of 20   28 of 30, 20 of 20   28 of 30, 20 of 20
=================================  ===================  ===================  ===================

At 909 ps the setup endpoints at SS hold at least +49.9 ps, and none lies under +20 ps
(``make slack-classes``). The worst path runs from a lane's operand register into its multiplier's high
half product. The clock costs it 10.9 ps (``make clock-cost``, runs/r39/clock_cost.txt), against 17.9
ps on release 1.4's worst path at 909 ps (run r37); over the 200 worst paths it costs 21.8 ps on
average.

The power by group and unit of release 1.4 and of both grades is in runs/r39/power_table.txt
(scripts/power_table.py, from the power reports of a rebuilt release 1.4 layout and of this run). The
lanes draw 0.72 mW more at 1.0 GHz, for the 144 flops of the half products, the 112 of the shift
stage's code and the wider second stage of the multipliers. The timing repair's buffers draw 0.38 mW
less, since synthesis now builds the paths for 909 ps. At 1.1 GHz the dynamic power grows with the
clock, and leakage and the assumed 9.6 mW of macro power stay. At 1.1 GHz the standard cells draw 10%
more dynamic power. Release 1.5 at 1.0 GHz draws 0.31 mW more than release 1.4, and its RTL changes add
347 flops (144 in the multipliers, 171 in the reciprocal and the lanes' shift stage, 32 in the
sequencers).

.. code-block:: text

   figure                    1.4 at 1.0 GHz 1.5 at 1.0 GHz 1.5 at 1.1 GHz
   power_mw                         29.55       29.86       31.70
   sequential_power_mw               5.18        5.56        6.09
   clock_power_mw                    3.91        3.86        4.24
   lanes (all)                       8.42        9.14       10.03

Mutant 3 of the draw is new and survives: bit 42 of the lane's beyond_wide mask stuck at 0
(rtl/kdoa_lane.sv, line 486, in lane 3). It changes the saturation only for a negative accumulator whose
complement is exactly 43 bits long, rounded in the wide format at a shift of at most 24, with its
17-bit window all ones and the round bit set. The locked vectors never give such a word, so no run
fails. The design itself is right there: the review proved the new shift stage's logic equal to release
1.4's (design review, section 9). Mutant 19 survives as in release 1.4. The target of 29 of 30 is
therefore missed by one, and the locked bench cannot be given the case.

The classes of run r37 at 909 ps are listed below against this run, from the sign-off command's timing
table of the 1.1 GHz grade (``make slack-classes``, runs/r39/slack_classes_1100.txt). The fixes were
judged on the way after the clock tree with the flow's parasitics, each in a layout of its own, and
those figures are in the commit messages of the RTL changes; the sign-off figures below are the ones
that hold.

==================================  ================================  ==============  ==============
class at 909 ps                     fix                               r37 worst       r39 worst
==================================  ================================  ==============  ==============
lane operands into multiplier       two 18 x 9 half products          -28.3 ps        +49.9 ps
reciprocal step                     one non-restoring sum a cycle     -5.7 ps         +62.8 ps
lane shift stage saturation         masks from a registered code      -5.9 ps         over +80 ps
Lanczos sequencer into lane base    operand fields registered ahead   -2.6 ps         +66.6 ps
main sequencer into weight table    read select registered ahead      +2.8 ps         +71.1 ps
==================================  ================================  ==============  ==============

In run r39 the sequencers' paths start at the new registers (u_sequencer.solve_selected, operands and
phase), and the reciprocal's at its partial remainder.
