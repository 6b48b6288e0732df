=========================================
Run r44: the rounding fix in metal alone
=========================================

Release 1.6 makes the lane's rounding fix (design review, F4 and section 11) in the metal layers alone,
on the layout of release 1.5. This run built the change stage, counted its cells against the spares,
and judged two forms of the fix with ``--only`` runs of the sign-off command, each with its own --out.
All of it ran on the build folder of the main checkout, beside the release run r41.

1 Base
======

``make base`` built release 1.5 (commit 48911f6) from its own tree in build/base with 8 threads, from
an empty folder, in about 6 minutes. The final DEF and netlist matched the sums that runs r39 and r40
built (eco/base.sha256: DEF 0a3ab7e4..., netlist d333dfcf...), so the base rebuilds from committed
files and is pinned by content.

2 Spares
========

``make eco-metal-attempt`` counts the cells of eco/fix_cells.txt against the free spares of the base
within 40 um of each lane's round register. Every lane found its three cells within reach, so the fix
was made in the metal layers and no new layout was needed. The nearest and farthest are below; the
whole count is in r44/metal_attempt.log.

.. code-block:: text

   metal_attempt: INV       1 needed near u_core.g_lane*4*.u_lane.shifted_up*    1 found,   1 within reach,   0 short,    1.9 to    1.9 um (sign of the word in lane 4)
   metal_attempt: OAI21     1 needed near u_core.g_lane*6*.u_lane.shifted_up*    1 found,   1 within reach,   0 short,   30.6 to   30.6 um (shift past 48 in lane 6)
   metal_attempt: every cell has a free spare of its function within 40 um

The change stage counts 598 free spare gates in the 23 clusters (713 spare cells with the 46 spare
flops, whose clock pins sit on the clock, and the 69 ties). The fix takes 24 of them, an INV, an OAI21
and an AO22 for each lane.

3 Change stage
==============

``make final`` runs eco/metal_fix.tcl on a copy of the base's routed database at 4 threads, then the
flow's finish stage and GDS merge with the base's own settings (variant metal_fix). For each lane it
takes the nearest free spares, moves their inputs from the tie nets to the registers' QN nets and the
round register's old input, and gives the AO22's output to the round register's D pin. Only the nets
that it touches lose their wires and are routed again. The stage and the finish took 1 minute.

.. code-block:: text

   metal_fix: 598 free spares before the change
   metal_fix: 76 nets routed again
   metal_fix: 0 cells added or removed, 0 moved or resized
   metal_fix: 0 wiring faults
   metal_fix: lane 2 setup slack at SS into the round register 151.4 ps
   metal_fix: lane 7 setup slack at SS into the round register 159.9 ps
   metal_fix: worst setup slack at SS 40.9 ps

The slack into the round registers is at least 151.4 ps at SS at 0.909 ns on the stage's own
extraction (229.4 ps before the change, lane 2), and the worst slack of the block is unchanged. All
lines are in r44/metal_fix.log.

4 First form: refused by the equivalence group
==============================================

The first form of the fix (commit 6d9496c) put the new term into round_up, which the saturation terms
read as well, and the change stage built the term as NOR2, NAND2 and AO22 from the thermometer bits
high[5] & (high[6] | low[0]). ``signoff run signoff/GRADE.toml -j 3 --only
frozen,equiv,slack,routing,electrical,drc,lvs`` for both grades (r44/signoff_first_form_GRADE.log)
passed frozen (7 of 7: the base's cells in their places, pins, outline, and V7 to M9 held), lvs,
electrical, slack (36 of 36) and routing, and failed equiv:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 1633 s
           fail registers: 16 of 15826 registers' next states differ from the synthesised netlist: u_core.g_lane[0].u_lane.saturate_low, u_core.g_lane[0].u_lane.shifted_up, ...

The group compares next states from every register state. Where the thermometer registers disagree,
a state that the shift never loads, the RTL's shift_below[48] (high[6] | high[5] & low[0]) and the
change's term differ, and the RTL's saturation read the new term while the change left it alone. The
drc group of these runs was stopped after the layout had been rebuilt under it, and gives no verdict.

5 Second form: passed
=====================

Commit f8a46dd gives the new term to the round register alone in the RTL, and the change stage builds
shift_below[48] exactly, as OAI21(high5_n, low0_n, high6_n), with the sign through an inverter. On the
rebuilt layout (final DEF sha256 96fef9d3..., netlist f9efe32d..., synthesized netlist 691f2e4a...):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 117 s

from ``signoff run signoff/kanjira_doa.toml -j 6 --only equiv`` (r44/signoff_equiv.log), and the
project's own equivalence job on the final netlist against the RTL (tools/equiv.sh, as the view check
runs it, 1 min 27 s) ended EQUIVALENT with scan_en at 0 (r44/own_equiv_verdict.log). ``make views``
wrote a LEF byte-identical to that of release 1.5 (sha256 ac3e2620...). ``make bench`` passed every run
and both unit benches on the second form, in 1 min 30 s. The whole sign-off of the second form is run
r45.
