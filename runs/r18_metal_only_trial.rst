=====================================
Run r18: trial of a metal-only change
=====================================

The procedure for a fix in the metal layers alone was tried once, before release 1.2, on a copy of
the final database built from commit ed1f670 with ``make gds THREADS=4``. The change keeps the
function and is not part of the release. It shows that the spare cells can be reached and that the
change passes the frozen check against the unchanged layout. The trial ran with ``make
eco-metal-trial THREADS=4`` at commit 4bfe805, and the bad case with ``make eco-metal-trial-moved`` at
commit 5e17202, whose bad case is the same. Every run of the change script wrote the same DEF, byte for
byte.

1 Change
========

eco/metal_only.tcl found 598 free spare gates of 12 functions (the 713 spare cells less their 46
flops and 69 ties). Among the combinational gates of u_config, u_core.u_sequencer and u_result_output
with at least 200 ps of setup slack at SS, it took the one with a free spare of its function closest
to it. That gate drives a select term that 17 OR-AND gates of u_config share, one for each bit of a
multiplexed word. The script printed the lines below.

.. code-block:: text

   metal_only: 598 free spare gates of 12 functions
   metal_only: gate u_config._1214_ (OR2x2_ASAP7_75t_L), setup slack 261.4 ps, spare spare_05_OR2x2_1 (OR2x2_ASAP7_75t_L), 1.30 um apart
   metal_only: A _3313_ (19 pins) moved to spare_05_OR2x2_1/A, u_config._1214_/A tied to spare_05_low_0
   metal_only: B net3059 (28 pins) moved to spare_05_OR2x2_1/B, u_config._1214_/B tied to spare_05_low_0
   metal_only: Y u_config._0058_ (18 pins) moved to spare_05_OR2x2_1/Y
   metal_only: 4 nets routed again: _3313_, u_config._0058_, net3059, spare_05_low_0
   metal_only: 0 cells added or removed, 0 moved or resized
   metal_only: 0 wiring faults
   metal_only: setup slack at SS through spare_05_OR2x2_1/Y 259.1 ps, before through u_config._1214_/Y 261.4 ps

The spare is of the same master as the gate, in cluster spare_05 beside the configuration unit. The old
gate stays where it is, with its output open and its inputs on the tie net that the spare left, so it
never switches and counts as a free spare for the next change. The wires of the four nets were
destroyed between an incremental global route and a detailed route, which left no violation. The
router also rerouted a short piece of a neighbouring net (net4961), so the frozen check counts 5 nets
routed again. Two earlier runs of the frozen check on the same change, which held the signal layers
and then M1 with the supply layers, showed changes on M1 to M7 and V1 to V6 alone. M1 changes because each via onto a newly
reached pin lands on it.

2 Frozen check
==============

signoff/kanjira_doa_eco.toml includes the same limits file and starts the frozen check from the
unchanged final DEF, with keep = base_layers, pins and outline. The command's ``layers`` key names
layers that must stay unchanged, so the configuration names the supply layers V7, M8, V8 and M9, and
the signal layers M1 to M7 and V1 to V6 may change. The report gave the lines below.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 213 s
         base_layers 0 changes, pins 0 changes, outline 0 changes
         layer/V7 0 changes, layer/M8 0 changes, layer/V8 0 changes, layer/M9 0 changes
         cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 5

The same trial with the old gate moved one site east (ECO_MOVE_CELL=1) failed the group, with exit
status 1.

.. code-block:: text

   FAIL  frozen       6 of 7 items passed, 129 s
         fail base_layers: 2 changes: u_config._1214_ (OR2x2_ASAP7_75t_L gone from 224.748 113.94 MY), u_config._1214_ (OR2x2_ASAP7_75t_L new at 224.802 113.94 MY)
   frozen group on the moved cell: exit 1

3 Function and timing
=====================

The equivalence group of the sign-off command proved the changed netlist equal to the synthesized one
with scan_en at 0 (6 of 6 items, 15,395 registers, 76 outputs and 998 macro inputs). The project's own
equivalence job (``make eco-metal-equiv``) proved it equal to the RTL. Slack and electrical passed at
every corner in both modes (36 of 36 and 13 of 13 items). The sign-off figures of the unchanged layout
(``signoff run signoff/kanjira_doa.toml --only slack``) and of the changed one are listed below.

==========================  ==========  =========
figure                      unchanged   changed
==========================  ==========  =========
setup slack, func, SS       +97.2 ps    +97.2 ps
setup slack, func, TT       +241.2 ps   +242.1 ps
setup slack, func, FF       +288.6 ps   +287.6 ps
hold slack, func, SS        +33.6 ps    +33.6 ps
hold slack, func, TT        +20.2 ps    +21.1 ps
hold slack, func, FF        +13.8 ps    +12.9 ps
output setup, func, SS      +253.7 ps   +251.0 ps
==========================  ==========  =========

The worst paths inside the block are unchanged at SS. The figures that moved by 1 to 3 ps, in both
directions, are port paths far from the change (s_axis_tuser[27], m_axis_tvalid, scan_out[15]). At FF
the worst hold path is now the input s_axis_tuser[27] (12.9 ps) in place of a scan path in lane 2
(13.8 ps). Port budgets refer to a register at the mean clock arrival of the routed tree, and a shift
of that reference would move them all alike. This was not traced further.

The changed layout also passed routing (0 opens of 70,528 signal nets, 0 shorts, 0 rule violations),
LVS (7 of 7 items) and DRC (3 of 3 items), and antenna was not applicable. The DRC deck ran on 77 of
the die's 384 windows, drawn by the command, and 39,512 markers in 14 rules that stock blocks break too
were not judged. Markers of those rules lie within 5 um of the changed wires, so windows around them
ran, but it was not shown that every changed wire lay in a window that ran.

4 Not checked
=============

The trial ran the groups frozen, equiv, slack, electrical, routing, antenna, LVS and DRC. It did not
run the bench on the changed netlist (gatesim), rtl, structure, crossings, clocks, the power and IR
drop groups, or the project's own checks (lane report, clock report, SLVT share, scan shift, four-state
check, views). The change adds no register, moves no clock pin and leaves the scan chains as they
were, and the old gate's tied inputs are those of every spare.

5 Run times
===========

The run times are listed below. Other jobs shared the 15 cores of the machine during the sign-off runs
(a load average of 5 to 10), and the groups of one sign-off call ran side by side, so each group's
time is the time at which it ended, counted from the start of the call.

===================================================  ===========
step                                                 time
===================================================  ===========
make gds THREADS=4, from an empty build folder       2 min 41 s
change script (global route 0.9 s, detailed 1.8 s)   11 s
finish stage and GDS merge of the variant            26 s
sign-off call, -j 4                                  20 min 42 s
frozen group ended                                   213 s
equiv group ended                                    329 s
slack and electrical groups ended                    518 s
routing group ended                                  792 s
drc group ended                                      1,240 s
project equivalence job                              31 s
whole trial (make eco-metal-trial)                   21 min 50 s
sign-off of the unchanged layout, slack, -j 4        8 min 10 s
bad case, layout and frozen group                    2 min 45 s
===================================================  ===========

6 Again on the release layout
=============================

After the trunk's rule changed (commit f89a645), ``make eco-metal-trial THREADS=4`` ran again at
commit ed5f2dc on a build with the same layout as release 1.2 (runs r20 and r21). The script took the
same gate and spare (u_config._1214_ onto spare_05_OR2x2_1, 1.24 um apart) and routed the same four
nets again with no wiring fault. The frozen, LVS, equivalence, electrical, slack, routing and DRC groups
passed, antenna was not applicable, and the project's equivalence job proved the changed netlist equal
to the RTL with scan_en at 0. Setup at SS stayed at +67.6 ps and hold at FF at +11.5 ps, the figures of
the unchanged layout. The whole trial took 21 min 50 s.
