====================================================
Run r07: whole sign-off run on the routed r05 layout
====================================================

``signoff run signoff/kanjira_doa.toml -j 8 --record`` in the project's checkout at commit f17e08d
(bump grid over the whole die, stale pending rows removed), on the layout rebuilt there with
``make gds THREADS=8`` (the r05 layout; same figures). Both modes (func, shift), every corner, every
group; 50 minutes. The command's whole verdict list is runs/r07/signoff.log.

Verdict: ``SIGNOFF FAIL kanjira_doa (not signed off): 28 passed; failed: record; not applicable:
frozen, antenna, rebuilt, levels, faults``. The one failure was the pending row that waited for the
first record:

.. code-block:: text

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row kanjira_doa:record: remove the row
           note: 20 figures were written to runs/signoff.csv, not compared

Figures from its report:

.. code-block:: text

   setup/func/SS  0.017035 ns, u_core.u_seq_solve.state[2]$_DFFE_PP_/QN to
                  u_core.u_weight_table.weight[70]$_DFF_P_/D
   hold/func/FF   0.011563 ns    hold/func/SS 0.021826 ns    setup TT 0.203 ns, FF 0.244 ns
   shift mode     setup 0.662 ns at SS, hold as func
   drop/VDD       2.0813 % (at most 3), 14.6 mV at u_core.u_basis_memory.u_macro (118.088, 144.72)
   drop/VSS       1.9877 % (at most 3), 13.9 mV at u_core.u_r_memory.u_macro (121.969, 107.184)
   power          62.35 mW on the run test=workload, mode func, corner TT
   placement      105,621 placed cells, 15,439.5 um2 of cells, utilization 58.9%
   size           92,442 cells (at most 1.5e+05), buffers and ties aside
   routing        0 of 108,633 signal nets open, 0 shorts, 0 router violations
   drc            0 violations in the deck's 94 windows of 468; 48,823 markers in 14 rules
                  that stock blocks break too are not judged
   bench          27,626 cycles a detection, latency 28,421, coefficient latency 5, 8 lanes

Notes of the run that limit what it shows, as the command printed them: SRAM paths are estimates
(typical-only views); LVS traced metal and vias to the cells' pins, since the kit has no LVS deck;
the DRC deck ran on 94 of 468 windows; equivalence compared with scan_en = 0 and rests for 497 of
52,281 compare points on 20,000 random cycles; the mutant run left survivors 14, 19, 27 and 105
(README, section 4).

The project's own checks on the same layout are those of run r05 (``make checks``: 5 passed) and
``make checks-test`` failed each check on its bad input.

What it decided. The bump grid cured the drop (3.02% in r06, now 2.08%). Nothing else fails, so the
record row was removed (commit 351ab65) and run r08 repeats the whole flow and sign-off from a clean
clone as the release.
