============================================
Run r45: release 1.6, whole sign-off, record
============================================

A clean clone of commit f8a46dd beside the locked limits, with an empty build folder, ran ``make
signoff THREADS=8 SIGNOFF_THREADS=6 SIGNOFF_FLAGS=--record`` from 07:22 to 11:01 UTC, both grades in
turn, beside run r41. It rebuilt the base of release 1.5 to its sums, made the change of release 1.6 in
the metal layers (run r44), wrote the views and signed off each grade, then ran the own checks. It
wrote runs/signoff.csv for both grades. Its verdict lines are in r45/signoff_GRADE.log and the own
checks' tables in r45/checks_GRADE.log.

.. code-block:: text

   SIGNOFF PASS kanjira_doa: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   own checks of kanjira_doa: 6 passed, 0 failed
   SIGNOFF PASS kanjira_doa_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   own checks of kanjira_doa_1100: 6 passed, 0 failed

The frozen group passed against the release 1.5 base with base_layers, pins, outline and the layers
V7, M8, V8 and M9 held: no cell added, removed, resized or moved, 85 nets routed again by its count
(the change stage counts 76; the group counts every net whose wires differ). The equiv group proved
the changed netlist equal to the synthesis of the fixed RTL in both grades. The final DEF (sha256
96fef9d3...) and netlist (f9efe32d...) are those of run r44, and the LEF is byte-identical to that of
release 1.5 (sha256 ac3e2620...).

==================================  ======================  ======================
figure                              1.0 GHz                 1.1 GHz (0.909 ns)
==================================  ======================  ======================
setup at SS, TT, FF                 +140.9, +243.7, +291.7  +49.9, +152.7, +200.7
hold at FF, TT, SS                  +14.4, +21.4, +33.8     +14.4, +21.4, +33.8
TT workload power                   29.86 mW                31.70 mW
IR drop VDD, VSS                    1.47%, 1.10%            1.57%, 1.20%
lane loops, broadcast at SS         >= 282.3, >= 334.5 ps   >= 191.3, >= 243.5 ps
clock at SS, own report             248.3 to 301.7 ps,      same
                                    skew 53.5 ps
intervals, coefficient latency      27,626, 27,626,         same
                                    27,993; 5
coverage lines, branches            99.3%, 98.3%            99.3%, 98.3%
mutants                             28 of 30, 20 of 20      28 of 30, 20 of 20
synthesized, placed cells           60,900, 73,588          same
SLVT share, scan                    16.1%, 17 chains,       same
                                    15,817 flops
==================================  ======================  ======================

The surviving mutants are those of release 1.5: 3 (rtl/kdoa_lane.sv, beyond_wide[42] stuck at 0) and
19 (kdoa_reset_ctrl.sv, a bit of the stretch count's compare). The sign-off's synthesized cell count
rose from 60,730 (run r39) to 60,900 with the new term. Line and branch coverage were 99.2% and 97.9% in
run r39; the cause of the rise was not looked into.
