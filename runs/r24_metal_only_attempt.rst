==================================================
Run r24: metal-only attempt for the fixes of 1.3
==================================================

Release 1.3 fixes two faults in the RTL: the interval after two failed packets in a row (the fault
record of the snapshot input) and the coefficient former's saturation flag (design review, A3). Before
a new layout was chosen, the change was tried as a metal-only fix on the layout of release 1.2, whose
final DEF and netlist had the pinned sha256 sums (eco/base.sha256, run r23). The attempt stops before any
rewiring, because the spares cannot hold the change.

1 Cells that the change needs
=============================

eco/fix_cells.txt lists the cells by function, counted by hand from the RTL change for the spare mix of
section 8 of the integration notes (plain DFFHQNx1 flops with QN alone, no MUX2). The fault records add
62 flops (16 ID, 8 beam, 4 order and 2 flag bits and a valid bit for each bank). Each added flop needs
a scan multiplexer to join a chain, and each field bit needs a load or hold multiplexer and an inverter
for Q, because the spare flops have no enable and no Q. The sequencer reads each record through 30
multiplexers in place of the bank record. The former's fix needs about 16 gates. Resynthesis of the
fixed RTL gave the snapshot input 1,386 cells against 1,236 in release 1.2 (commit 34d2f52), which
agrees with the order of the hand count.

2 Spares found
==============

eco/metal_attempt.tcl (``make eco-metal-attempt``, commit 714a498) reads the base's routed database,
collects the free spares by function, and gives each group of cells the free spares of its function
nearest to the centre of the instances it joins. An AO32 with one input tied high stands in for an
AO22. The reach of 40 um is a little less than the spacing of the spread clusters (about 50 um), so a
cell within it uses the nearest cluster or its neighbour. The script printed these lines (shortened).

.. code-block:: text

   metal_attempt: DFFHQN     62 needed near u_snapshot_input.bank_id*  46 found,  4 within reach, 16 short,  23.6 to 249.7 um
   metal_attempt: AO22,AO32  62 needed near u_snapshot_input.bank_id*  62 found,  8 within reach,  0 short,  23.9 to 171.2 um
   metal_attempt: AO22,AO32  60 needed near u_snapshot_input.bank_id*  30 found,  0 within reach, 30 short, 172.9 to 252.4 um
   metal_attempt: INV        61 needed near u_snapshot_input.bank_id*  61 found,  8 within reach,  0 short,  26.4 to 173.5 um
   metal_attempt: AO22,AO32  60 needed near u_snapshot_input.bank_id*   0 found,  0 within reach, 60 short,   0.0 to   0.0 um
   metal_attempt: XNOR2       7 needed near u_core.u_coefficient.stage_length*  7 found, 2 within reach, 0 short, 10.1 to 54.8 um
   metal_attempt: NOT POSSIBLE from the spares: 106 cells without a free spare of their function, 189 more beyond 40 um

The die holds 46 spare flops and 92 spares that can serve as a multiplexer (46 AO22 and 46 AO32), and
the fault records alone need 62 flops and 182 multiplexers. The flops that exist stand up to 250 um
from the bank records. The first version of the fix, with one fault record, was also tried (commit
8a7fc45): 28 cells without a spare and 148 beyond 40 um. The former's part of the change could be made
from the clusters beside the coefficient former, but the release needs both fixes in one netlist.

3 Result
========

The metal-only change is not possible from the spares of release 1.2. Release 1.3 is therefore a new
layout of the fixed RTL in the outline and pins of release 1.2 (runs r25 to r28), and the block's
frozen group holds the ports, the pin shapes, their order and the outline against the base. No wire of
the base was changed in this run, and no timing was judged. No spare cell is used in release 1.3.
