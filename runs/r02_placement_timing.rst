=================================
Run r02: setup slack at placement
=================================

The committed RTL of commit 1989699 was synthesized with tools/synth.tcl and placed with
flow/config.mk at 8 threads, and timed at the slow corner with the project's SDC (5% OCV, 30 ps
uncertainty, scan flops swapped in). Slack was read after global placement and after the place
stage's repair (3_place). Scan-enable pins are left out, because that net is not yet buffered there.

The first run missed by 106 ps at global placement and 56 ps after repair, on paths inside the lane
multipliers (first-stage product register to the product register) and the lane's round input:

.. code-block:: text

   lane 5  high_part[0] -> product[35]       -106.0 ps   (global placement)
   lane 5  round_input[40]                    -56.2 ps   (after repair)

Two RTL changes were tried and withdrawn, because placed slack got worse, not better: a multiplier
built from three 18 x 6 partial products (-212 ps at global placement), and accumulator selects
decoded one stage early (-602 ps). In both, synthesis spent the time that the change freed on a
slower adder, since its estimate left out the SDC's 5% derate, and the scan swap and placement wires
cost about as much again. The fix was in synthesis: the estimate now builds paths 10% long
(set_layout_estimate derate 0.10 in tools/synth.tcl, commit 0e2ea67).

The runs are listed below.

=====  =========================  ==========  =================  ===============  ===================
run    RTL                        derate      global placement   after repair     violating endpoints
=====  =========================  ==========  =================  ===============  ===================
base   committed                  0           -106 ps            -56 ps           50
r1     18 x 6 multiplier          0           -212 ps            -127 ps          69
r2     early select decode        0           -602 ps            -353 ps          214
m05    committed                  0.05        -311 ps            -77 ps           262
m10    committed                  0.10        -109 ps            -14 ps           5
=====  =========================  ==========  =================  ===============  ===================

Placement has no seed other than the netlist, and small netlist changes moved the slack by hundreds of
picoseconds, so a single run judges no RTL change. The release flow run (r04) gives the figures of the
committed design.
