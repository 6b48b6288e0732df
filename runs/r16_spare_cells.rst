==================================
Run r16: spare cells, layout trial
==================================

Release 1.2 adds spare cells for metal-only fixes to the layout of release 1.1, with the RTL and the
bench unchanged. flow/spares.tcl places 713 spares in 23 clusters after global placement (integration
notes, section 8). Run r16 spares trial built the layout with them and compared it with a baseline of
the same commit without them, both from one synthesis with ``make gds THREADS=4`` on the build
machine, and ran the sign-off groups that spares could break. The global placement databases of the
two builds are identical to the byte, so every difference comes from the spares and what the later
steps made of them.

1 Layout with and without spares
================================

The figures are listed below. Placement figures are from the placed database with placement
parasitics and ideal clocks, in the layout's constraints, at SS for setup and FF for hold, before any
hold repair. Global routing counts the tracks over the adjusted capacity; in both builds no gcell edge
was short of tracks. Sign-off figures are those of the sign-off command with its own extraction.

==========================================  ==================  ==================
figure                                      baseline            spares
==========================================  ==================  ==================
spare cells in the final DEF                0                   713 (46 flops)
placed cells, taps and fill left out        69,761              69,962
hold buffers, timing repair                 4,135, 5,006        3,712, 4,724
standard-cell area                          11,653.0 um2        11,729.0 um2
placement: setup WNS at SS                  -102.67 ps          -100.20 ps
placement: setup TNS at SS                  -3,238.5 ps         -3,328.4 ps
placement: hold WNS at FF                   -10.03 ps           -10.17 ps
legalized wire length, placement            608,684 um          609,042 um
clock tree: path depth, latency             8 to 10,            9 to 11,
                                            304.0 to 342.1 ps   334.0 to 357.3 ps
global route: tracks over capacity          58                  55
global route: wire length                   810,370 um          814,888 um
router DRC markers                          0                   0
change round: setup at SS, hold at FF       +34.97, +8.71 ps    +47.88, +12.38 ps
sign-off: setup at SS, mode func            +39.0 ps            +44.5 ps
sign-off: hold at FF, mode func             +7.3 ps             +12.3 ps
sign-off: wire length, routed               654,226 um          658,334 um
sign-off: power at TT, IR drop on VDD       54.08 mW, 2.32%     54.41 mW, 2.33%
clock insertion at SS, skew (own check)     344.0, 71.7 ps      354.7, 54.5 ps
==========================================  ==================  ==================

The baseline reproduces run r15 exactly. The spares cost no slack and no routing: setup and hold are
better by 5.5 and 5.0 ps at sign-off, global routing ends with three tracks less over capacity, and
the router leaves no marker. The legalized wire length grows by 0.06%, the routed one by 0.6%. Every
spare reached the final DEF, each cluster within about 1.2 um of its footprint. The layout around the
spares differs enough that the flow placed 423 fewer hold buffers and 282 fewer repair buffers, so the
placed cells grew by 201 rather than by 713.

2 Clock insertion delay
=======================

The clock report fails on the layout with spares. The latest sink at SS is the clock pin of the
snapshot SRAM g_macro[1], 4.7 ps over the specification's 350 ps:

.. code-block:: text

   corner     min ps     max ps    skew ps  latest sink
   SS          300.2      354.7       54.5  u_snapshot_banks.g_macro[1].u_sram.u_macro/clk
   FAIL: SS: insertion delay 354.7 ps at u_snapshot_banks.g_macro[1].u_sram.u_macro/clk is over 350.0 ps

The tree builder made the tree one level deeper (path depth 9 to 11 in place of 8 to 10), which moved
every sink later by 10 to 30 ps and cut the skew. To see whether the 44 spare flops on clk caused it, a
second trial tied the spare flops' clock pins low, so that the tree had exactly the 15,250 sinks of the
baseline. It gave the same deeper tree (path depth 9 to 11), 356.1 ps at SS, and a change round setup
of only +5.58 ps. The spare sinks are therefore not the cause. The tree's depth follows small changes
of placement, and release 1.1 met the limit with 6.0 ps to spare. The spare flops stay on the clock
tree, which gave the better slack of the two trials and lets a fix use them without clock work.

3 Checks
========

The sign-off command ran with ``--only layout,electrical,slack`` on both builds, and with ``--only
logic`` and ``--only clocks,constrained,drc,lvs`` on the layout with spares. The project's own scripts ran on the layout with spares. The results
are listed below.

==========================================  ==========================================================
check                                       result
==========================================  ==========================================================
sign-off layout, electrical, slack          PASS on both builds: 8 passed, antenna not applicable
sign-off logic                              PASS: size, structure, equiv, crossings and rtl (327 of
                                            47,259 points on random cycles, 998 s); frozen not
                                            applicable
sign-off clocks, constrained, drc, lvs      PASS: 4 passed; DRC on 77 of 384 windows, with
                                            38,805 markers in the 14 rules that are not judged
                                            (38,337 in run r15)
placed design check (make ci-place)         PASS: no unconstrained endpoint or unclocked register
floorplan check (make ci-floorplan)         PASS, 16 clk chains of 953 to 954 flops, ring_clk 145
floorplan check on floorplan_bad.def        FAIL, 10 of 12 items, as it must
equivalence of the placed netlist           PASS, no difference found, scan_en at 0
scan shift (make scan-shift)                PASS, 17 chains, 15,395 of 15,395 scan flops
scan shift on scan_bad.v                    FAIL, as it must (a loose flop, broken chains)
unit table (synth, placed, final)           spare cells 0, 713 and 713, 46 flops, 76.1 um2
clock report (own check)                    FAIL, 354.7 ps at SS (baseline PASS, 344.0 ps)
==========================================  ==========================================================

The floorplan check of release 1.1 fails on the layout with spares ("46 flops without scan, first
spare_00_DFFHQNx1_0"), so it now leaves out flops named spare_*, which stay off the chains until a fix
uses them, and counts the spares among the cells added after the floorplan. The scan shift check
counts scan flops alone and needed no change. The structure check of the sign-off command took the
open outputs and tied inputs of the spares without an entry.

4 Not checked
=============

The gate-level simulation, the sign-off groups corners, parasitics, sdc and exceptions, the views and
the view check, and ``make checks-test`` as a whole were not run on the layout with spares, nor was a
full ``make signoff``. The second trial, with the spare flops'
clocks tied, was judged by its layout logs and clock report alone.

5 What followed
===============

The insertion delay miss was not listed as pending in the end. The clock tree of release 1.2 (run
r17), with low-Vt clock gates and the trunk ending at the register centroid, was built on the layout
with spares and gave 272.9 to 322.9 ps at SS. The floorplan check now passes a spare flop only while
its D input is on a tie cell and its output is open, so that a fix that takes one into use must put it
on a chain; it was seen failing on a placed DEF with spare_00_DFFHQNx1_0/QN joined to a sequencer net.
