==========================================
Run r20: sign-off with --record of 1.2
==========================================

Run r20 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean clone of commit f0f5dd5,
placed beside the locked limits, with an empty build folder. That commit has the layout of release 1.2:
the clock tree of run r17 with the trunk's rule of double spacing, the spare cells of run r16, and the
floorplan check that passes a spare flop only while it is unused. It took 44 min 3 s and gave SIGNOFF
PASS with 28 groups and all six own checks, and it wrote runs/signoff.csv, which is committed.
runs/r20/signoff.log holds the verdict list and runs/r20/checks.log the own checks.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 357 s
   PASS  mutants      2 of 2 items passed, 1974 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kanjira_doa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SS          272.9      322.9       50.0  u_core.g_lane[6].u_lane.next_i[7]$_DFFE_PP_/CLK
   TT          204.3      245.7       41.3  u_result_output.held_data[13]$_DFFE_PP_/CLK
   FF          164.8      205.4       40.7  u_snapshot_banks.g_macro[4].u_sram.u_macro/clk
   own checks: 6 passed, 0 failed

The router kept the trunk's rule on all but 5 um of wire. The figures are listed below beside those of
release 1.1 and of run r19, whose layout differed only in the trunk rule.

==================================  ==================  ==================  ==================
figure                              r15 (1.1)           r19                 r20
==================================  ==================  ==================  ==================
setup slack, SS, TT, FF             +39.0 ps            +97.2 ps            +67.6, +237.3,
                                                                            +283.1 ps
hold slack, FF, TT, SS              +7.3, +15.7,        +13.8, +20.2,       +11.5, +21.8,
                                    +18.4 ps            +33.6 ps            +34.3 ps
clock at SS, min to max, skew       272.3 - 344.0,      276.4 - 326.7,      272.9 - 322.9,
                                    71.7 ps             50.3 ps             50.0 ps
latest clk arc, SS Liberty          348.9 ps            not read            332.6 ps
placed cells                        69,761              68,166              68,558
standard-cell area                  11,653.0 um2        11,580.8 um2        11,629.3 um2
SLVT share                          17.1%               20.9%               20.5%
static IR drop, VDD and VSS         2.32%, 1.96%        2.30%               2.30%, 1.93%
power at TT                         54.08 mW            53.87 mW            53.86 mW
mutants caught, all and control     26 of 30, 19 of 20  26 of 30, 19 of 20  26 of 30, 19 of 20
==================================  ==================  ==================  ==================

Setup at SS came out 29.6 ps lower than in run r19 with the same repair margin. The worst path is
still a lane multiplier's (operand_a[2] to full_product[32] of lane 1), and the repair's margin of
40 ps at each stage leaves the final slack to the router and the extraction. The worst hold at FF is
the snapshot input's write data into snapshot SRAM g_macro[1] (wd_in[90]), whose typical-only view
takes the doubled derate.
The surviving mutants are 4, 5, 19, 25 and 106, as in run r15.

What it decided. runs/signoff.csv now holds the figures of this run, and the release run of 1.2 is
compared with it.
