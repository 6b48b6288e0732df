==============================================
Run r05: layout with the shortened clock trunk
==============================================

Commit 106358c (the RTL of r04; the clock trunk in two BUFx16f stages at most 130 um apart; each SRAM
clock pin on a BUFx12f of its own beside the nearest leaf driver; a hold margin of 15 ps in repair)
was built from a clean clone with ``make gds THREADS=8`` in 5 min 21 s. Commits 64c2dfc and f17e08d
change only the bench and the sign-off configuration, so the layout inputs of f17e08d are those of
106358c; the layout was rebuilt from f17e08d with the same command and gave the same figures below.
The project's own checks (``make checks``) were run on that rebuild:

.. code-block:: text

   lane       loop ps   single-cycle    broadcast ps
   0            215.4        192/192           322.3
   1            175.5        192/192           336.0
   2            152.0        192/192           308.4
   3            212.6        192/192           323.1
   4            243.2        192/192           315.4
   5            154.5        192/192           344.0
   6            228.9        192/192           377.4
   7            217.9        192/192           414.9
   lane_report: PASS, 8 lanes, every loop single-cycle and every slack non-negative

   corner     min ps     max ps    skew ps  latest sink
   SS          277.3      322.2       44.9  u_core.u_weight_table.weight[6]$_DFF_P_/CLK
   TT          208.0      246.9       38.9  u_core.u_weight_table.weight[6]$_DFF_P_/CLK
   FF          168.2      204.4       36.1  u_core.u_weight_table.weight[6]$_DFF_P_/CLK
   clock_report: PASS, insertion delay and skew of clk within 350.0 and 80.0 ps at SS TT FF

   vt_mix: PASS, SLVT 3.6% of 105621 cells (limit 32%)
   scan_shift: PASS, 17 chains, 17081 of 17081 scan flops
   xcheck: PASS, 0 unknown control samples, 0 unknown data samples, 1 result beats, 1 ring packets
   own checks: 5 passed, 0 failed

The router left no markers, and no antenna diode was needed. Utilization was 53% at the floorplan,
57.6% after detailed placement and 59.0% after global routing, with no overflow. The standard cells
take about 15,440 um2 (36,382 um2 of instances less 9,538 of macros, 11,286 of fill and 119 of taps).

What it decided. The shorter trunk took the slow-corner insertion delay from 384.9 ps (r04) to
322.2 ps, and the SRAM clock buffers took the skew from 79.2 to 44.9 ps; the latest sink is now a
register, not an SRAM. This layout went on to the full sign-off runs r06 and r07.

The vt_mix count (105,621) includes taps, fill, clock and repair buffers; the placement check of the
sign-off command counts the placed cells in its own way (run r07).
