=====================================
Run r04: first layout of the full RTL
=====================================

The committed RTL of commit 0e2ea67 (the whole core, the basis read-out and synthesis with a 10%
derate) was built from a clean clone with ``make gds THREADS=8`` in about five minutes, then timed
by the sign-off command's slack, electrical and parasitics checks and measured by the project's own
checks (``make checks``).

The layout routed with no router markers and no antenna diodes. Setup met at every corner, and one
endpoint missed hold at the fast corner:

.. code-block:: text

   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.000934 ns, u_snapshot_input.beat_data[114]$_DFFE_PP_/QN to
              u_snapshot_banks.g_macro[2].u_sram.u_macro/wd_in[114]
   figures: period_ns=1 setup_slack_ns=0.081594 hold_slack_ns=-0.000934

The own checks passed but for the clock insertion delay at the slow corner:

.. code-block:: text

   corner     min ps     max ps    skew ps  latest sink
   SS          305.7      384.9       79.2  u_snapshot_banks.g_macro[1].u_sram.u_macro/clk
   TT          227.1      292.8       65.7  u_snapshot_banks.g_macro[1].u_sram.u_macro/clk
   FF          183.5      242.3       58.8  u_snapshot_banks.g_macro[1].u_sram.u_macro/clk
   lane_report: PASS, 8 lanes, every loop single-cycle and every slack non-negative
   vt_mix: PASS, SLVT 9.5% of 103280 cells (limit 32%)
   scan_shift: PASS, 17 chains, 17081 of 17081 scan flops

Diagnosis. The trunk placed a BUFx16f every 60 um along the south edge, four in all, and each stage
added about 20 ps to every sink. The snapshot SRAMs' clock pins hang on the nearest register leaf,
30 to 45 um away, since no registers stand in the SRAM band; they were the latest sinks. The hold
miss is data into an SRAM, whose typical-only view carries a 10% derate, and the flow repaired hold to
a margin of zero.

Fixes for the next run: trunk buffers at most 130 um apart (two stages), and HOLD_SLACK_MARGIN of
15 ps. A trial that hung the SRAMs one level above the leaf instead made it worse (414 ps insertion,
148 ps skew at SS, since the SRAM wires then loaded a net that feeds many leaves) and was withdrawn.
