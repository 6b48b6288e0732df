========================================================
Run r10: sign-off of the restart budget, with --record
========================================================

A clean clone of commit 3f153ff, placed beside the locked limits so that the lock check compares, ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` with an empty build folder: synthesis, the layout
flow with the ECO stage, the hand-off views, the whole sign-off run in modes func and shift at SS, TT
and FF, and the project's own checks. It took 43 min 32 s. The RTL is that of the restart budget, the
basis rank in the header, the masked basis record and the padded read views, and the bench has the
restarts run and checks every interval against the schedule. runs/r10/signoff.log holds the verdict
list, and runs/r10/checks.log the own checks.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        13 of 13 items passed, 387 s
   PASS  slack        36 of 36 items passed, 797 s
   PASS  mutants      2 of 2 items passed, 1808 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kanjira_doa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks: 5 passed, 0 failed

The figures that moved against run r07 are listed below.

==================================  ==============  ==============
figure                              r07             r10
==================================  ==============  ==============
setup slack, SS                     +17.0 ps        +82.5 ps
hold slack, FF                      +11.6 ps        +12.0 ps
largest bench interval              27,626 cycles   27,993 cycles
worst detection overhead            (no goal)       3,417 cycles
die area                            44,416.5 um2    44,416.5 um2
synthesized cells                   92,617          92,536
placed cells                        105,621         103,953
standard-cell area                  15,439.5 um2    15,380.8 um2
SLVT share of placed cells          3.6%            10.3%
static IR drop, worse rail          2.08%           2.04%
power at TT                         62.35 mW        62.84 mW
flops on scan chains                17,081          17,097
line and branch coverage            not kept        98.8%, 97.3%
==================================  ==============  ==============

The largest bench interval is that of the restarts run, whose scene spends all 26 units of the restart
budget and ends its basis at t = 7, 7 cycles inside the bound of 28,000. The workload run still
measures 27,626 cycles. The mutant run drew 30 mutants, caught 27 and all 20 in control logic, and left
survivors 14, 19 and 27. The early copy in the solve (105 in run r07) is now caught by the schedule
check of the workload run. The clock insertion delay at SS is 321.5 ps with a skew of 39.0 ps, and the
lane loops have at least 225.2 ps of slack and the broadcast at least 223.8 ps.

.. code-block:: text

   lane       loop ps   single-cycle    broadcast ps
   4            240.8        192/192           223.8
   6            225.2        192/192           270.5
   corner     min ps     max ps    skew ps  latest sink
   SS          282.5      321.5       39.0  u_snapshot_banks.g_macro[1].u_sram.u_macro/clk

What it decided. The changed design is signed off at commit 3f153ff, and runs/signoff.csv now holds
its figures, which the release run compares against. Not run here: the view check (added later, at
commit 42d301d), which passed on a rebuild of the same layout in a scratch checkout, and the bad-input
runs of the own checks (``make checks-test``).
