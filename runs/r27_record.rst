==========================================
Run r27: release 1.3 layout, with --record
==========================================

A clean clone of commit 7d4cb13, placed beside the locked limits, ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` with an empty build folder. The target built the layout of release 1.2 again
from commit 290f57e and held it to the pinned sums (``make base``), then synthesized the fixed RTL and
ran the layout flow with the change round, the hand-off views, the whole sign-off run in modes func and
shift at SS, TT and FF, and the project's own checks. It took 42 min 10 s. runs/r27/signoff.log holds
the verdict list and runs/r27/checks.log the own checks. The run wrote runs/signoff.csv, committed in
8b039e0, which the release run compares against.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 148 s
   PASS  slack        36 of 36 items passed
   PASS  bench        15 of 15 items passed, 624 s
   PASS  mutants      2 of 2 items passed, 1737 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kanjira_doa: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   scan_shift: PASS, 17 chains, 15457 of 15457 scan flops
   own checks: 6 passed, 0 failed

The frozen group compared the final DEF with that of the rebuilt base and found the ports, the shapes
of the pins, their order and the outline unchanged. The LEF of the views is byte for byte that of the
release 1.2 build (285 pins, 235.98 x 158.76 um). The flow gave the same final DEF as the trial of run
r26 with the same settings (sha256 cc35ffc8...), so the layout repeats at 8 threads.

==================================  ======================  ======================
figure                              r21 (1.2)               r27 (1.3)
==================================  ======================  ======================
setup slack, SS, TT, FF             +67.6, +237.3, +283.1   +91.5, +228.8, +278.2 ps
hold slack, FF, TT, SS              +11.5, +21.8, +34.3 ps  +14.1, +20.7, +31.5 ps
clock at SS, min, max, skew         272.9, 322.9, 50.0 ps   275.2, 331.1, 55.9 ps
latest clk arc, SS Liberty          332.6 ps                339.5 ps
placed cells, flops                 68,558, 15,395          67,962, 15,457
standard-cell area                  11,629.3 um2            11,571.7 um2
power at TT, workload               53.86 mW                54.26 mW
IR drop, VDD and VSS                2.30%, 1.93%            2.31%, 1.93%
lane report, loops and broadcast    >= 145.3, >= 287.3 ps   >= 157.2, >= 288.2 ps
coverage, lines and branches        99.0%, 97.6%            99.2%, 97.9%
mutants, all and control            26 of 30, 19 of 20      28 of 30, 20 of 20
==================================  ======================  ======================

Hold at TT and SS is lower than in release 1.2 by 1.1 and 2.8 ps, and hold at FF and setup at SS are
higher. None of these paths passes through the fault records or the former. The worst hold paths end
at a gather register of the main sequencer (FF), at u_snapshot_input.beat_data[2] from the input port
s_axis_tdata[2] (TT) and at a lane's operand register (SS), and the worst setup path at SS is the
compute reset into its synchronizer towards the ring domain. The
clock tree is built by the same script on the new placement, and its latest sink at SS is 8.2 ps later
than in release 1.2.
