=====================================
Run r29: where the power of 1.3 goes
=====================================

Run r29 reads the power group of run r28 (release 1.3, commit 8b039e0) and its table of instances
with scripts/power_table.py. The figures are the sign-off command's, at TT, on the workload run of the
testbench at 1 GHz, with the parasitics of the final layout and the activity of that run on the final
netlist. Nothing was built or changed for it.

.. code-block:: text

   python3 scripts/power_table.py r28=<r28 sign-off folder>

1 By group
==========

The power group gave the following figures.

===========================  ========
figure                       mW
===========================  ========
total                        54.26
internal                     35.70
switching                    7.58
leakage                      1.38
clock network                4.33
sequential                   7.60
combinational                7.21
macros                       35.11
===========================  ========

The macro figure holds the 25.51 mW that the SRAM views give and the 9.60 mW that the limits add for
the specification's assumed macro power (six snapshot banks at 1.2 mW, three others at 0.8 mW). The
standard cells draw the remaining 19.1 mW. Leakage is 1.16 mW in the macros and 0.22 mW in the cells.

2 By unit
=========

The instances summed by unit are listed below (internal, switching, leakage and total, mW). Lanes
are the eight lanes together.

==========================  ========  =========  =======  =======
unit                        internal  switching  leakage  total
==========================  ========  =========  =======  =======
snapshot bank SRAMs (6)     16.14     0.13       0.77     17.05
lanes (8)                   7.18      3.14       0.07     10.40
Y and R SRAMs (2)           5.38      0.00       0.26     5.64
clock tree                  1.46      2.40       0.00     3.86
basis SRAM                  2.69      0.00       0.13     2.82
timing repair buffers       0.20      0.95       0.06     1.21
weight table                0.44      0.20       0.01     0.64
solve sequencer             0.59      0.00       0.00     0.59
top-level cells             0.18      0.28       0.02     0.48
core-level cells            0.14      0.30       0.03     0.47
sequencer                   0.34      0.02       0.00     0.37
every other unit            0.97      0.15       0.00     1.12
==========================  ========  =========  =======  =======

Within the lanes, the lane flops draw 4.11 mW, the multipliers 2.45 mW (logic) and 1.30 mW (their
pipeline flops), the rest of the lane logic 2.31 mW, and the lane files and their gates 0.09 mW.

3 Diagnosis
===========

Every SRAM draws 2.82 to 2.87 mW, whatever its use. The views charge 1.345 pJ on each rising and
each falling edge of clk, with no condition on ce_in, and each wrapper clocked its macro in every
cycle, so 2.69 mW of each macro is clock-edge energy at 1 GHz. The workload run holds ce_in high in
20% of the cycles for the first bank's macros, 10% for the second bank's, 7.2% for Y, 5.1% for R
and 0.4% for the basis (duty in the activity of run r28). Clocking each macro only in the cycles that
access it should leave about 2.8 mW of the 24.2 mW of clock-edge energy, which became the first
change of release 1.4 (run r30).

The standard cells are led by the lanes' flops and multipliers, and the clock tree. Regular-Vt cells
number 14,609, all of them flops, and SLVT is 18.3% (run r27).
