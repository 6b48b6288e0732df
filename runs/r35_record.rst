==========================================
Run r35: release 1.4 layout, with --record
==========================================

A clean clone of commit 05e6aa4, placed beside the locked limits, ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` with an empty build folder. The target built the layout of release 1.2 again
and held it to the pinned sums, synthesized the RTL of release 1.4, ran the layout flow with the
change round, the hand-off views, the whole sign-off run in modes func and shift at SS, TT and FF, and
the project's own checks. It took 48 min 46 s. runs/r35/signoff.log holds the verdict list and
runs/r35/checks.log the own checks. The run wrote runs/signoff.csv, committed in a2a0914, which the
release run compares against.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 223 s
   PASS  slack        36 of 36 items passed, 272 s
   PASS  power        4 of 4 items passed, 1108 s
   PASS  mutants      2 of 2 items passed, 2197 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kanjira_doa: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   vt_mix: PASS, SLVT 21.5% of 71536 cells (limit 32%), none of the 185 cells that the Vt policy forbids
   own checks: 6 passed, 0 failed

The frozen group found the ports, the pin shapes, their order and the outline equal to those of the
rebuilt base, and the LEF of the views is byte for byte that of release 1.3 (run r28). The final DEF
equals that of layout n of run r30, built at 8 threads in the working tree (sha256 decdbedb...).

1 Figures
=========

The table compares the figures of release 1.3 and of this run.

==================================  ========================  ========================
figure                              r27 (1.3)                 r35 (1.4)
==================================  ========================  ========================
power at TT, workload               54.26 mW                  29.55 mW
setup slack, SS, TT, FF             +91.5, +228.8, +278.2 ps  +62.7, +226.0, +275.4 ps
hold slack, FF, TT, SS              +14.1, +20.7, +31.5 ps    +14.5, +21.6, +34.4 ps
clock at SS, min, max, skew         275.2, 331.1, 55.9 ps     285.0, 342.5, 57.5 ps
clock at TT and FF, max, skew       254.2, 48.1; 211.7, 44.6  255.3, 42.4; 206.1, 33.7
latest clk arc, SS Liberty          339.5 ps                  349.2 ps
synthesized cells                   57,154                    58,397
placed cells, flops                 67,962, 15,457            71,536, 15,470
standard-cell area                  11,571.7 um2              11,934.0 um2
regular-Vt cells, SLVT share        14,609, 18.3%             46, 21.5%
IR drop, VDD and VSS                2.31%, 1.93%              1.21%, 1.17%
lane report, loops and broadcast    >= 157.2, >= 288.2 ps     >= 226.6, >= 377.4 ps
mutants, all and control            28 of 30, 20 of 20        29 of 30, 20 of 20
line and branch coverage            99.2%, 97.9%              99.2%, 97.9%
detection interval, restarts        27,626, 27,993            27,626, 27,993
==================================  ========================  ========================

2 Power
=======

The power group's figures by group and by unit are listed below (mW, TT, workload run), as
scripts/power_table.py gives them from the reports of run r28 and of this run.

======================  =======  =======  ==========================================================
figure                  r28      r35      cause of the change
======================  =======  =======  ==========================================================
total                   54.26    29.55
internal                35.70    11.68    SRAM clock edges, registers that hold
switching               7.58     6.81     registers that hold, so their fan-out stays still
leakage                 1.38     1.45     flops at LVT, not regular Vt (section 3)
clock network           4.33     3.91     fewer edges at the register clock pins
sequential              7.60     5.18     enables of run r33
combinational           7.21     6.79     operands and sums that stay still
macros                  35.11    13.67    SRAM clock gates (run r30), 9.60 of it assumed
snapshot bank SRAMs     17.05    3.34     clocked in 20% and 10% of the cycles
Y, R and basis SRAMs    8.46     0.73     clocked in 7.2%, 5.1% and 0.4% of the cycles
lanes                   10.40    8.42     round path, base, operands and products (run r33)
clock tree              3.86     3.34     registers behind gates
timing repair           1.21     1.23
solve sequencer         0.59     0.32     outputs that hold outside the solve
reduction and former    0.36     0.06     stages that load with a valid total
sequencer               0.37     0.30     row tags
result output           0.11     0.03     holding register
======================  =======  =======  ==========================================================

Of the saving of 24.71 mW, 21.44 mW is in the SRAMs and 3.27 mW in the standard cells. The SRAM figure
is what the kit's views count, since they charge 1.345 pJ on every clock edge whatever ce_in is. A
compiled SRAM's views would charge most of its energy per access, and the gates would then save less.

3 Other changes in the figures
==============================

The floorplan repair found no setup miss on the RTL of release 1.4 and so made no Vt pass, which had
put about 14,000 flops at regular Vt in earlier releases. The flops stay LVT, leakage at TT rose by
0.07 mW, and only the 46 spare flops are regular Vt. With the enables, synthesis made 1,278 clock
gates of its own (1,064 in release 1.3) and 1,243 more cells, and the registers behind gates put the
latest register of the tree at 342.5 ps at SS, 11.4 ps after release 1.3 (run r30, section 4). Setup at SS fell from +91.5 to +62.7 ps on a lane's operand into its
multiplier, above the +50 ps that release 1.4 keeps.
