=============================
Kanjira-DOA integration notes
=============================

1 Design
========

Kanjira-DOA is handed to chip integration as one hardened macro. It is a flat ASAP7 block with nine SRAM
macros, a compute clock of 1.0 GHz or, in the faster speed grade, 1.1 GHz that enters at the south-west corner and a 250 MHz ring clock that
enters on the north edge. Snapshots arrive on the west edge, results leave on the east edge, the
register ring passes along the north edge, and the clock, compute reset, scan enable and scan pins stand
on the south edge. Signals use M1 to M7, and the supply pins are M9 straps over the whole core. Every
functional input is registered and every output leaves a register (interface document, section 1). The
block holds eight multiply-accumulate lanes, the only lane count that its RTL accepts.

``make views`` writes the hand-off views into build/views. They are listed below.

=====================  =====================================================================
file                   content
=====================  =====================================================================
kanjira_doa.gds        layout of the routed block, with the SRAMs as empty cells
kanjira_doa.lef        abstract with the outline, the pins and an obstruction on every layer
kanjira_doa_SS.lib     timing model at SS (0.63 V, 100 C) in mode func
kanjira_doa_TT.lib     timing model at TT (0.70 V, 25 C) in mode func
kanjira_doa_FF.lib     timing model at FF (0.77 V, 0 C) in mode func
kanjira_doa.v          scan-inserted netlist in the port order of the RTL, without taps and fill
kanjira_doa_SS.spef    extracted parasitics for corner SS
kanjira_doa_TT.spef    extracted parasitics for corner TT
kanjira_doa_FF.spef    extracted parasitics for corner FF
kanjira_doa_func.sdc   the block's own constraints in mode func
kanjira_doa_shift.sdc  the block's own constraints in mode shift
=====================  =====================================================================

The kit has one set of extraction rules, so the three SPEF files hold the same extraction.

``make view-check`` checks the views against the RTL and the layout, and writes its reports into
build/checks/views. It holds the LEF pins to the RTL's ports, on the edges and layers of the
specification, and each Liberty view to the port timing that the routed database gives at that corner
with its SPEF. A Liberty figure may differ from the database's by its rounding to 0.01 ps, or by up to
0.5% toward the safe side (a larger setup or hold arc, a later late arc or an earlier early arc). The
check then proves the netlist equal to the RTL with scan_en at 0. It runs among the project's own
checks of ``make signoff`` and passed in runs r39 and r46 with the constraints of each grade.

The figures of the delivered layout are measured by ``make integration-figures``
(scripts/integration_figures.py). It reads the final DEF, the cell abstracts of the kit, the Liberty
views and the netlist of build/views, the log of the four-state check (``make xcheck``) and the report
of a sign-off run, and writes the tables into doc/integration_figures.rst, which the sections below
include where each figure belongs. It fails, and writes nothing, when any of its figures is missing or
when the sign-off report was made from another final DEF. After ``make views``, ``make xcheck`` and a
sign-off run on a new layout, the file is written again with the run's label and the sign-off folder of
the 1.0 GHz grade, whose report gives the power table, for example ``make integration-figures
FIGURES_RUN=r46 FIGURES_SIGNOFF=build/signoff/kanjira_doa``.

.. include:: integration_figures.rst
   :start-after: .. table sources begins
   :end-before: .. table sources ends

Release 1.6 is the layout of release 1.5 with the lanes' rounding fix made in the metal layers alone
(24 spare cells joined by new metal, no cell moved, run r44), and its LEF is byte for byte that of
releases 1.2 to 1.5. One layout serves both speed grades, 1.0 GHz (signoff/kanjira_doa.toml) and 1.1
GHz (signoff/kanjira_doa_1100.toml), and nothing at its ports differs between them. The views hold one
GDS, LEF, netlist, SPEF and Liberty set, and the constraints of each grade and mode
(kanjira_doa_func.sdc, kanjira_doa_shift.sdc, kanjira_doa_1100_func.sdc and kanjira_doa_1100_shift.sdc).
The Liberty views were written with the 1.1 GHz grade's constraints, and their arcs do not depend on the
period. The tables are those of the release run r46 (``make signoff`` with --release from a clean clone
of commit 8fe1541), whose final DEF has the sha256 96fef9d3, so tables whose sources name this sum were
measured on the layout of release 1.6. Figures in the text that name run r39 were read from the reports
of release 1.5's layout (final DEF 0a3ab7e4), which the change leaves as it was apart from the spares'
connections. The outline, the pins and the power grid (sections 2 and 3.1) are those of release 1.1 and
keep the figures of run r15. A figure that still names run r20 is one of release 1.2 (``make signoff`` with --record
from a clean clone of commit f0f5dd5) that no later run measured again.

2 Outline and pins
==================

2.1 Outline
-----------

The outline is derived once from the synthesized cell area (specification, section 9) by ``make
outline``, which writes the core size and the span of every pin row to flow/outline.toml. The floorplan
reads that file as fixed numbers, so the outline and the pin rows stay put when a later synthesis moves
the cell area. The origin is the south-west corner of the die, and the core is inset by 2.16 um on each
side. The outline of release 1.1 is listed below as the LEF of run r15 gives it.

=====  ===================  ===================  ==========
item   width um             height um            run
=====  ===================  ===================  ==========
die    235.980              158.760              r15
core   231.660              154.440              r15
=====  ===================  ===================  ==========

The LEF obstructs every layer from M1 to M9 over the whole outline, so the SoC routes nothing across the
block and reaches it only at its pins.

2.2 Pins
--------

Each signal pin is a rectangle at the die edge, 0.024 um wide along the edge and 0.084 um deep. Along
each edge the pins follow the order of their names, with the bits of a bus in ascending order, from
south to north or from west to east, so s_axis_tdata[0] is the southernmost west pin. Each group of
pins stands within the row that flow/outline.toml gives it. The pins are listed below by edge, with
their centres in run r15. The LEF gives each one exactly.

=====  =====  ====  ===========================================  ===================  ==========
edge   layer  pins  ports                                        centres um           mean pitch
=====  =====  ====  ===========================================  ===================  ==========
west   M4     159   s_axis_tdata, s_axis_tlast, s_axis_tready,   y 71.532 to 156.348  0.537 um
                    s_axis_tuser, s_axis_tvalid
east   M4     67    m_axis_tdata, m_axis_tlast, m_axis_tready,   y 2.652 to 68.604    0.999 um
                    m_axis_tvalid
north  M5     20    ring_clk, ring_in_data, ring_in_frame,       x 213.996 to         1.016 um
                    ring_out_data, ring_out_frame, ring_rst_n    233.292
south  M5     3     clk, rst_n, scan_en                          x 2.652, 3.660,      1.008 um
                                                                 4.668
south  M5     34    scan_in and scan_out of each chain           x 10.668 to          section 7.2
                                                                 233.052
=====  =====  ====  ===========================================  ===================  ==========

Later releases keep the outline, the ports and the pins of release 1.2, with their shapes and their
order along each edge. Release 1.6 is the layout of release 1.5 changed in the metal layers, and the
frozen group of each grade's sign-off configuration compares it with that layout, which ``make base``
builds again from commit 48911f6 at 8 threads and holds to the sums of its final DEF and netlist in
eco/base.sha256 (section 8.5).

3 Power
=======

3.1 Supply pins and grid
------------------------

The block has one supply, VDD at 0.7 V, and its ground VSS, with no power domains or switches. Its
supply pins are 11 vertical M9 straps of each net, which run the core height from y = 2.151 to 156.609
um (run r15). Horizontal M8 straps lie beneath them at the same pitch, M7 straps join M8 to the M6
straps, and M5 reaches the cell rails and the SRAMs' M4 supply pins (specification, section 10). The M8
and M9 straps of run r15 are listed below by their centre lines (n = 0, 1, 2 and so on).

=====  ==========  ========  ========  ========================  ========================
layer  direction   width um  pitch um  VSS straps                VDD straps
=====  ==========  ========  ========  ========================  ========================
M8     horizontal  1.6       21.6      8, y = 4.16 + 21.6 n um   7, y = 7.36 + 21.6 n um
M9     vertical    1.6       21.6      11, x = 4.16 + 21.6 n um  11, x = 7.36 + 21.6 n um
=====  ==========  ========  ========  ========================  ========================

The grid is drawn by flow/pdn.tcl from the core origin of the fixed outline, so the straps stand where
the table puts them in every build of release 1.1.

3.2 Feed points
---------------

The IR drop figure assumes that the SoC feeds each rail through bumps on a regular grid over the whole
die, with VDD and VSS interleaved. Every second M9 strap of each net carries bumps, 43.2 um apart across
the straps and 54 um along them. One row of bumps runs across the middle of the die, and further rows
follow 54 um above and below it as long as their feed points stay on the die. Each bump is a pad about
16 um across over one strap and is modelled as three feed points 6 um apart along it. This pattern is
the project's assumption and not the SoC's bump plan. scripts/bump_grid.py writes it from the fixed
outline (``make outline``) as the [power] sources of signoff/kanjira_doa.common.toml, which the
sign-off configurations of both grades include, 99 feed points in all, and it is listed below in die
coordinates.

====  ======================  =================================  =====  ============
rail  bump columns, x um      bump rows, y um                    bumps  feed points
====  ======================  =================================  =====  ============
VDD   7.36 + 43.2 n, n < 6    25.38, 79.38 and 133.38, each +-6  18     54
VSS   25.76 + 43.2 n, n < 5   25.38, 79.38 and 133.38, each +-6  15     45
====  ======================  =================================  =====  ============

3.3 Drop and budget
-------------------

The sign-off run measured the static drop on the routed database, with ideal supplies at the feed
points, at the power of the workload run (29.86 mW at TT at 1.0 GHz and 31.70 mW at 1.1 GHz, run
r39, section 3.4). The SRAMs draw the
specification's 1.2 mW for each snapshot macro and 0.8 mW for each other macro on top of what their
views give. The drop of each rail is listed below against the specification's limit of 3%, which is
21 mV at 0.7 V.

====  =======  ===============  ===================================  ==============  =====
rail  grade    drop             worst point, um                      left of the 3%  run
====  =======  ===============  ===================================  ==============  =====
VDD   1.0 GHz  1.47%, 10.3 mV   clock tree buffer, (101.98, 116.37)  1.53%, 10.7 mV  r39
VSS   1.0 GHz  1.10%, 7.7 mV    clock tree buffer, (59.08, 55.62)    1.90%, 13.3 mV  r39
VDD   1.1 GHz  1.57%, 11.0 mV   clock tree buffer, (101.98, 116.37)  1.43%, 10.0 mV  r39
VSS   1.1 GHz  1.20%, 8.4 mV    clock tree buffer, (59.08, 55.62)    1.80%, 12.6 mV  r39
====  =======  ===============  ===================================  ==============  =====

The drop is counted from the feed points, and the SoC's own drop up to them (package, bumps and any grid
of the SoC) adds to it. Of the SoC's drop budget the block therefore takes 1.57% on VDD and 1.20% on
VSS in the 1.1 GHz part, and the 3% given to it leaves 1.43 and 1.80 points that the SoC can count
toward its own level. Release 1.4 took 1.21% and 1.17% at 29.55 mW (run r35), release 1.3 2.31% and
1.93% at 54.26 mW (run r27).
This holds only for a bump pattern at least as dense as that of section 3.2. In run r06 an earlier
pattern left the east 58 um of the die without a VSS bump, and the drop on VSS was 3.02%. At the
workload's power each rail carries about 45 mA at 1.1 GHz (31.70 mW at 0.7 V, run r39). Shared evenly,
that is about 2.5 mA for each of the 18 VDD bumps and 3.0 mA for each of the 15 VSS bumps.

3.4 Power and the gated SRAM clocks
-----------------------------------

The sign-off run computes the power of the routed database at TT from the activity of the bench's
workload run on the final netlist, with the parasitics of the layout, at each grade's period. The
table gives the 1.0 GHz grade; at 1.1 GHz the block draws 31.70 mW (run r39, runs/r39/power_table.txt).
The SRAM macros' figure holds the specification's assumed power on top of what their views give.

.. include:: integration_figures.rst
   :start-after: .. table power begins
   :end-before: .. table power ends

scripts/power_table.py splits the same figures by unit from the run's power report. For the layout of
release 1.5 at 1.0 GHz (run r39, 29.86 mW in all) it gave 4.05 mW of the SRAMs' 13.65 mW from their
views and 9.60 mW assumed (section 3.1), 9.14 mW in the eight lanes' cells and 3.25 mW in the tree
buffers and clock gates outside the units. At 1.1 GHz the lanes draw 10.03 mW and the tree 3.56 mW.

Each SRAM is clocked through a clock gate inside the block, and its clock pin sees an edge only in a
cycle that reads or writes it. On the workload run that is 20% of the cycles for the three macros of
the first snapshot bank, 10% for those of the second, 7.2% for Y, 5.1% for R and 0.4% for the basis
(run r29). Three points follow for the SoC's analyses.

- Power. An analysis at the SoC that gives the block's internal clock nets the toggle rate of clk,
  as a vectorless or default activity does, charges every SRAM edge and overstates the block by up to
  21.4 mW with the kit's views. Use the block's own activity (the workload run on the netlist) or the
  access rates above. The kit's views charge 1.345 pJ on every clock edge whatever ce_in is, so the
  saving of the gates is what those views count. A compiled SRAM's views charge most of the energy
  per access, and with them the gates save less.
- Clock. The gates and the SRAM clock pins lie behind the clk pin, and their latency is part of the
  insertion delay of section 4.2 and of the Liberty views' clock-tree arcs. The SoC's tree sees only
  the clk pin. The gates' enable timing is checked inside the block by the sign-off run.
- Test. scan_en opens every clock gate, the SRAMs' included, so in scan shift every SRAM is clocked in
  every cycle, with ce and we as the shifted state leaves them. Memory contents are not defined after
  a shift.

4 Clocks
========

4.1 Clock entry and structure
-----------------------------

The compute clock clk enters on M5 at the south-west corner, where the SoC's clock spine taps the block,
and the ring clock ring_clk enters on M5 on the north edge next to the ring node.

.. include:: integration_figures.rst
   :start-after: .. table clock-pins begins
   :end-before: .. table clock-pins ends

A kept trunk of BUFx16f buffers carries clk east along the south edge and then north to the centroid of
the registers, where the tree begins. The flow spaces the buffers evenly along the trunk, at most 130 um
apart (specification, section 7), and puts the last one at the centroid of the scan flops' lower-left
corners. The trunk's wires take twice the default spacing, which keeps the coupling low on the wire that
carries every clock edge across half the core.

.. include:: integration_figures.rst
   :start-after: .. table trunk-buffers begins
   :end-before: .. table trunk-buffers ends

Tree synthesis builds one tree from the clk pin through the kept trunk, so the branches behind the clock
gates are balanced against the rest. Every clock gate is swapped for the low-Vt twin of its cell before
the tree is built. Synthesis infers the ICGx3 gates, and the RTL's gate wrappers hold those of the lane
files, the weight table and the SRAMs.

.. include:: integration_figures.rst
   :start-after: .. table clock-gates begins
   :end-before: .. table clock-gates ends

Each SRAM is clocked through a gate of its own, which passes an edge only in a cycle that reads or
writes the SRAM. The SRAM gates are taken off the clock before the tree and then fed like a gated group
of registers: a BUFx6f on a tree net, the gate beside the leaf buffer nearest to the SRAM, and a
BUFx12f at the SRAM's clock pin. The feeding net is chosen so that the SRAM clock arrives near the
registers' mean, so the SRAMs count in the insertion delay and skew like the registers (specification,
section 7). The generator finds each SRAM's gate by following the gate's output through the buffers to
the macro's clock pin.

.. include:: integration_figures.rst
   :start-after: .. table sram-gates begins
   :end-before: .. table sram-gates ends

The spare flops of section 8 are sinks of the tree as well. Those of cluster 08 beside the ring node are
on ring_clk, and the others are on clk (section 8.2). ring_clk clocks only the flops of the ring domain,
which form scan chain 16 (section 7.2), and those spare flops.

.. include:: integration_figures.rst
   :start-after: .. table clock-capacitance begins
   :end-before: .. table clock-capacitance ends

4.2 Insertion delay
-------------------

The insertion delay of clk is its latency from the clk pin to every register and SRAM clock pin,
without the OCV derates, as ``make clock-report`` measures it. The specification limits the insertion
delay to 350 ps and the skew to 80 ps. The figures are listed below, with the mean arrival at the
block's registers that the sign-off run refers the port budgets to.

======  =============  ===========  =========  =======  ===============  ===================================  =====
corner  conditions     earliest ps  latest ps  skew ps  mean arrival ps  latest sink                          run
======  =============  ===========  =========  =======  ===============  ===================================  =====
SS      0.63 V, 100 C  248.2        301.7      53.5     279.9            u_snapshot_banks.g_macro[4] SRAM     r39
TT      0.70 V, 25 C   189.3        230.9      41.6     214.6            u_snapshot_banks.g_macro[4] SRAM     r39
FF      0.77 V, 0 C    156.6        191.8      35.2     178.8            u_snapshot_banks.g_macro[4] SRAM     r39
======  =============  ===========  =========  =======  ===============  ===================================  =====

The mean arrival of ring_clk at its registers is 85.4 ps at SS, 64.5 ps at TT and 52.8 ps at FF (run
r39). The insertion delay at SS is 40.8 ps earlier than release 1.4's 342.5 ps, since the tree is now
balanced on estimates that follow the extraction rules (run r38).

``make clock-breakdown`` (scripts/clock_breakdown.tcl) follows the path of every clk sink at SS with the
routed parasitics and without derates. In run r39 the tree holds 15,725 sinks, 14,418 of them behind a
clock gate, and a sink lies 8 to 11 stages from the pin, a clock gate counted as one (11,049 sinks at
9). A stage, cell and wire, takes about 30 ps at SS. The registers arrive 271.5 to 297.4 ps after the
pin by the breakdown's late arrival and the spare flops 275.1 to 285.5 ps. The SRAM clock pins arrive
257.3 to 301.7 ps, so two snapshot SRAMs are clocked up to 14 ps before the earliest register and one
4 ps after the latest (known weaknesses, section 5.1).

The SoC balances clk so that its registers at the block's ports are clocked when the block's registers
are, which means that the clk pin sees each edge earlier by the insertion delay. The port budgets of
section 5 count from the mean arrival at the block's registers and assume this balance. The Liberty
views carry the insertion delay of both clocks as min_clock_tree_path and max_clock_tree_path arcs,
tabulated against the transition at the pin, which clock tree synthesis reads.

.. include:: integration_figures.rst
   :start-after: .. table clock-tree-arcs begins
   :end-before: .. table clock-tree-arcs ends

The specification's limits apply to the figures of ``make clock-report`` in the first table, not to
these arcs. Without the balance, the long hold arcs of the s_axis inputs (table of input arcs in
section 5.2) would have to be met by delay on the SoC's side of each input.

5 Port budgets and timing views
===============================

5.1 Budgets
-----------

A port's budget is the share of the clock period that the SoC's side of the path may take, counted from
the mean clock arrival at the block's registers. The sign-off constraints (constraints/kanjira_doa.sdc)
give it as the maximum input or output delay, with a minimum of 0. They drive each input with a
BUFx4_ASAP7_75t_L, load each output with 10 fF, and add 30 ps setup and 8 ps hold uncertainty. The
budgets of mode func are listed below. In mode shift, with both clocks at 10 ns, every port has 2.0 ns
each way.

====================  =========================================  ========  ========  =========
interface             ports                                      clock     input ps  output ps
====================  =========================================  ========  ========  =========
snapshot stream       s_axis_tvalid, s_axis_tdata, s_axis_tlast  clk       400       400
                      s_axis_tuser, s_axis_tready
result stream         m_axis_tvalid, m_axis_tdata, m_axis_tlast  clk       500       500
                      m_axis_tready
register ring         ring_rst_n, ring_in_data, ring_in_frame    ring_clk  1,600     1,600
                      ring_out_data, ring_out_frame
compute reset         rst_n                                      clk       400       none
scan chains 0 to 15   scan_in[0] to [15], scan_out[0] to [15]    clk       400       500
scan chain 16         scan_in[16], scan_out[16]                  ring_clk  400       500
====================  =========================================  ========  ========  =========

scan_en has no budget, because each mode holds it constant by case analysis. Paths between clk and
ring_clk inside the block are bounded to 1 ns and have no hold check, because the two clocks are
asynchronous.

The change round on the routed database times setup at SS and hold at SS, TT and FF, and it gives every
input port at least 20 ps of hold slack at each corner (17 ps on the SRAMs' data and address pins). The
margin is kept because the sign-off command picks its own register at the mean clock arrival as the
reference of the input budgets, and its clock can arrive some picoseconds away from the round's. For the
layout of release 1.5 the round's log lists 32 input and SRAM endpoints under these margins, which it
buffered (39 in release 1.4).

The budgets bound the timing within one cycle, not the cycle in which a result beat leaves. The result
words are held in the basis macro, which the ring's BASIS_DATA reads and the Lanczos phase of the next
detection also use (specification, sections 4 and 8). A BASIS_DATA read while a result drains, or a
stall on m_axis_tready long enough to meet the next basis record, delays the remaining beats of that
result by one cycle for each such collision. m_axis_tvalid is then low for that cycle between two beats
of the packet. No beat is lost or reordered.

5.2 Timing views
----------------

The Liberty views are extracted timing models of the routed block in mode func. Each corner's view is
written in a session of its own from that corner's SPEF, with propagated clocks (flow/views.tcl). A view
holds no budget as a number. It holds the block's own part of each port path, counted from the clock pin
with the clock tree included, as a setup and a hold arc on each input and a late and an early
clock-to-output arc on each output (the early one in the group with an sdf_cond). Timing the SoC with
the views therefore checks each whole path, and the budgets of section 5.1 state what share of it the
SoC may take. The views are written without a driving cell on the ports, so that the SoC's own drivers
count. No port arc passes through an SRAM, because every port is registered.

The clock reaches the block's registers one insertion delay after the clk pin (section 4.2), so at the
pin the compute inputs have short or negative setup arcs and long hold arcs, and the outputs leave late.
With the clock balanced these offsets cancel. The tables below group the ports by the interfaces of
section 5.1 and their prefixes (s_axis, m_axis, rst_n, ring and scan), with the scan pins split by the
clock of their chain, and give the worst pin of each group.

.. include:: integration_figures.rst
   :start-after: .. table input-arcs begins
   :end-before: .. table input-arcs ends

The clock-to-output arcs start at the pin's own capacitance, so the SoC's load on each output adds to
them along each table.

.. include:: integration_figures.rst
   :start-after: .. table output-arcs begins
   :end-before: .. table output-arcs ends

.. include:: integration_figures.rst
   :start-after: .. table port-capacitance begins
   :end-before: .. table port-capacitance ends

kanjira_doa_func.sdc and kanjira_doa_shift.sdc of the views hold the constraints of each mode as the
sign-off run read them, with propagated clocks and each budget referred to the clock pin of a register
at the mean arrival. They serve to time the block from its netlist and SPEF.

6 Resets
========

Both resets are synchronous and active low, and each is sampled by one flop at the rising edge of its
own clock, with no synchronizer in front. The SoC therefore drives rst_n from a register clocked by clk
and ring_rst_n from a register clocked by ring_clk, within the budgets of section 5.1, and keeps both
clocks running while a reset is asserted. The two domains need no order. Each domain's reset is
synchronized into the other, and the specification (section 6) gives the effect of each reset alone. The
power-up sequence is listed below, and the interface document (section 7) gives the exact edges.

====  ====================================================================================
step  action
====  ====================================================================================
1     From power-up, rst_n and ring_rst_n are held low with clk and ring_clk running. The
      flops power up in any state, so the outputs of a domain (s_axis_tready and
      m_axis_tvalid, or ring_out_frame and ring_out_data) are undefined until the edge
      after the one that first samples its reset low. The neighbours ignore them until
      then.
2     Both resets are released, in either order.
3     The ring domain takes the byte sampled at the first ring_clk edge that samples
      ring_rst_n high, and serves its own registers from then on.
4     The compute domain leaves reset 24 clk cycles after the first clk edge that samples
      rst_n high, and s_axis_tready can rise then.
5     Accesses to compute-domain registers are answered with status 1 until the ring node
      has seen the compute reset end, 2 to 3 ring_clk cycles later. The ring master
      repeats them, or reads STATUS until it gets status 0.
====  ====================================================================================

The four-state check (``make xcheck``) follows this sequence on the RTL, with both resets low from the
start and ring_rst_n released before rst_n, and it must find no unknown control output. Its figures are
listed in the table below.

.. include:: integration_figures.rst
   :start-after: .. table xcheck begins
   :end-before: .. table xcheck ends

The 24-cycle stretch turns even one low sample of rst_n into a compute reset of at least 24 clk cycles
(21.8 ns in the 1.1 GHz grade), which the ring domain's two-flop synchronizer sees at 250 MHz. The ring
reset has no stretch.

A reset in operation cuts the streams short. A compute reset drops the snapshot packet in progress, and
any rest of it that the detection stage still sends is taken as a new packet and ends as a framing
error. It also cuts a result packet short without m_axis_tlast, so the DSP cluster discards a partial
packet when the block's compute reset is asserted. A ring reset during an access to a compute-domain
register sends no response, and the ring master then reads the register back (interface document,
section 8).

7 Test
======

7.1 Test modes
--------------

All flops of the design are scan flops on the 17 chains of section 7.2, each chain within one clock
domain and without lockup latches. The 46 spare flops of section 8 are on no chain. scan_en drives the
select of every scan flop and the test enable of every clock gate, so gated registers shift and every
SRAM is clocked. Besides the gates of the lane files, the weight table and the SRAMs, synthesis infers
a clock gate for every other enable of 12 bits or more (the ICGx3 gates of section 4.1), and the scan
swap joins the test enable of each of them to scan_en. scan_en is not registered and must be held low
in operation. The settings of each mode are listed below with the timing that the sign-off run checked.

=================  ==============================  ==============================================
setting            shift                           capture and operation
=================  ==============================  ==============================================
scan_en            1                               0
clk                100 MHz                         up to 1.1 GHz
ring_clk           100 MHz                         up to 250 MHz
rst_n, ring_rst_n  held high                       as in operation
port budgets       2.0 ns each way                 section 5.1
signed off as      mode shift, setup +614 ps at    setup +49.9 ps at SS, hold +14.4 ps at FF, the
                   SS (r20), hold as mode func     worst of both modes at 1.1 GHz (r39)
=================  ==============================  ==============================================

The kit's scan flops have only an inverted output (QN), so each flop inverts the bit that passes it. A
chain of even length delivers a bit at scan_out as it entered scan_in, and a chain of odd length
delivers it inverted.

7.2 Chains
----------

The chains are stitched by location after the first global placement (specification, section 11). Chains
0 to 15 take the clk flops in sixteen groups, ordered from west to east, whose counts differ by one flop
at most, and chain 16 takes the flops of the ring domain. Within a chain the flops behind one clock gate
follow each other, so that shift needs a hold buffer about once a gate rather than at nearly every flop.
Each clk chain starts and ends at the south end of its group, above its scan_in and scan_out pins, and
the pins of chain 16 stand at the south-east corner. ``make scan-shift`` traces the same chains and
shifts a pattern through each of them, and in run r39 every pattern bit arrived.

.. include:: integration_figures.rst
   :start-after: .. table scan-chains begins
   :end-before: .. table scan-chains ends

The chain order is held only in the netlist. scripts/scan_shift.py traces it from each scan_out back
through the SI pins, and no scan description for a pattern generator is delivered.

8 Spare cells
=============

8.1 Count and mix
-----------------

The layout holds 23 clusters of 31 spare cells each for metal-only fixes. flow/spares.tcl adds them
after global placement and after the scan chains are stitched, so no spare flop joins a chain. Every
spare is named spare_NN_CELL_K, with NN the cluster from 00 to 22, CELL the cell without its library
suffix and K its copy within the cluster (spare_05_NAND2x1_2, for example). The mix follows the cells
that the control units (the three sequencers, the coefficient former, the result output, the
configuration, the snapshot input, the reset control and the ring node) use most in the synthesized
netlist, in the LVT flavour and at the smallest size that the flow may use. Inverters and buffers are
one size up, because a spare usually drives a longer wire than the gate it replaces. The kit's library
has no MUX2, so an AO22 with a spare inverter on the select serves as one, as the AO32 serves as the
hold multiplexer of an enabled register. The cells of one cluster, as flow/spares.tcl places them, are
listed below.

====================  =======  =============  ===================================
cell                  cluster  inputs tied    use in a fix
====================  =======  =============  ===================================
INVx2                 4        low            inversion, select of an AO22 mux
BUFx4                 2        low            repeater on a longer fix net
NAND2x1               3        high           gate, or inverter with one input
NOR2x1                3        low            gate, or inverter with one input
AND2x2, OR2x2         2 each   AND2 high,     gate
                               OR2 low
AOI21x1, OAI21x1      2 each   low            and-or and or-and terms
AO22x1                2        low            two-input multiplexer with an INVx2
AO32x1                2        low            hold multiplexer of an enabled flop
XOR2x2, XNOR2x2       1 each   low            comparison, parity, counter bit
DFFHQNx1              2        D low          register
TIEHIx1               1        (tie)          holds the NAND2 and AND2 inputs
TIELOx1               2        (tie)          holds every other input
====================  =======  =============  ===================================

The spare flops are placed in the LVT flavour, but they are sinks of the clock tree and so stay free for
the repairs, which may swap them to regular Vt as the Vt policy allows flops (specification, section
12). A fix that takes one into use times it as the cell that the table below gives. ``make unit-table``
counts the spares as a unit of their own (spare cells).

.. include:: integration_figures.rst
   :start-after: .. table spare-mix begins
   :end-before: .. table spare-mix ends

8.2 Clusters
------------

One cluster stands beside each control unit, on the row site nearest to the median position of the
unit's placed cells, and at least 6.48 um from the clusters before it. The other 14 are spread over the
standard-cell rows: each goes to the site farthest from every cluster placed so far, with the core edge
counted as a cluster at twice its distance. A site is a footprint of four rows by 4.32 um that lies
wholly on rows, so the clusters keep off the SRAMs and their halos, and it must clear the soft blockage
below the SRAM band that is kept for hold buffers. Detailed placement then legalizes each cluster
within about 1.4 um of its footprint (run r20, release 1.2, which the final layout alone cannot show).
Clusters 00 to 08 stand beside u_core.u_sequencer, u_core.u_seq_lanczos, u_core.u_seq_solve,
u_core.u_coefficient, u_result_output, u_config, u_snapshot_input, u_reset_ctrl and u_ring_node, in
this order, and clusters 09 to 22 are the spread ones.

.. include:: integration_figures.rst
   :start-after: .. table spare-clusters begins
   :end-before: .. table spare-clusters ends

8.3 Ties, protection and clocks
-------------------------------

Every input of a spare gate is tied within its cluster, and every output is left open. NAND2 and AND2
inputs are tied high, since a fix most often leaves an unused input of those gates high, and all other
inputs are tied low. Each tie cell drives at most 32 inputs, which gives each cluster one TIEHIx1 and
two TIELOx1. The spare gates, the tie cells and the tie nets are dont_touch, so that timing repair and
buffer removal leave them as they are. The resize step warns that it could not split the 69 tie nets,
which is expected.

The spare flops are not dont_touch, because the tree builder stops on a kept sink. Their clock pins join
clk (ring_clk in cluster 08 beside the ring node), so the tree builder balances them with the
registers and a fix can use a spare flop without any clock work. Their D input is tied low and QN is
open. The last column of the cluster table gives, for each cluster, the distance of its farther spare
flop from the nearest functional flop, centre to centre.

The layout of run r16 spares trial, built with the clock tree of release 1.1, passed every sign-off
group that it ran, with setup +44.5 ps at SS and hold +12.3 ps at FF in mode func. Its clock tree came
out one level deeper than that of run r15, and the insertion delay of clk at SS reached 354.7 ps, over
the specification's 350 ps, also with the spare flops off the tree. The clock tree of release 1.2 (run
r17) was built with the spares in place and met the limit. Section 4.2 gives that of release 1.5.

8.4 Use in a metal-only fix
---------------------------

A fix finds its spares by name and takes them from the cluster nearest to the logic it changes. On the
routed database it takes dont_touch off each spare used, moves the spare's inputs from the tie nets to
the fix nets and joins its output, all without moving a cell, and routes again only the nets whose pins
changed (incremental global routing, the wires of each touched net removed, then detailed routing).
The spare and its tie nets are then marked dont_touch again. A spare flop takes its D and QN nets in the
same way and keeps its clock. An unused input of a spare that a fix needs at the other level moves to
the other tie net of its cluster. The frozen group holds the base's cells in their places, so a spare
taken into use needs no exception.

8.5 The change of release 1.6
-----------------------------

Release 1.6 is the layout of release 1.5 with the lanes' rounding fix (design review, section 11) made
in the metal layers alone. ``make base`` builds release 1.5 again from commit 48911f6 and holds its
final DEF and netlist to eco/base.sha256. ``make final`` then runs the change stage eco/metal_fix.tcl on
a copy of its routed database, and the flow's finish stage and GDS merge follow with the base's own
settings, in the flow variant metal_fix. The stage gives each lane's round register shifted_up the OR
of its old input and a negative word at a shift past 48, from three spares:

- an INVx2 on the QN of round_input[47], which gives the sign of the word,
- an OAI21x1 on the QN of round_above_high_4[5], round_above_low_4[0] and round_above_high_4[6], which
  gives shift_below[48], and
- an AO22x1 that joins the two with the old input of the register and drives its D pin.

The old input keeps its other loads, the saturation terms. The stage counted 598 free spare gates, took
24 of them, routed 76 nets again and added, removed, moved or resized no cell (run r44). The spares
that each lane took are listed below by cluster, with their distance from the lane's round register,
centre to centre.

====  ===========  ============  ===========  ===========
lane  INVx2        OAI21x1       AO22x1       distance um
====  ===========  ============  ===========  ===========
0     16           16            16           4.9 to 6.2
1     03           03            03           5.8 to 7.3
2     11           11            16           23.9 to 26.2
3     19           19            19           14.1 to 17.7
4     12           12            12           1.9 to 2.9
5     12           12            12           24.5 to 28.0
6     12           10            10           23.3 to 30.6
7     15           15            15           24.4 to 27.4
====  ===========  ============  ===========  ===========

The table below, measured from the final DEF, gives each spare in use with the net that it drives.

.. include:: integration_figures.rst
   :start-after: .. table spares-used begins
   :end-before: .. table spares-used ends

Both grades' sign-off configurations judge this layout. Their frozen group compares it with the base
and holds the base's cells in their places, the pins, the outline and the supply layers V7, M8, V8 and
M9, so that only the signal wires of M1 to M7 and their vias may change. The equiv group proves its
netlist equal to the synthesis of the fixed RTL (run r44, 6 of 6 items in the 1.0 GHz grade), and the
LEF is byte for byte that of release 1.5. The RTL's fix has the form that the spares make, with the new
term feeding the round register alone. A first form that also fed the saturation terms was refused by
the equiv group, which compares next states from every register state, those that the shift never
loads included (run r44).

The change stage stops on its own routing faults. It fails on a cell added, removed, moved or resized,
on a touched net left without wire, on any wiring fault in the block that the layout tool's wiring
check counts (opens, dead ends, rings and joints, by metal alone), and on any violation in the
router's report of the violations left at the end of the route, metal_fix_drc.rpt beside the stage's
log. A missing report fails too. On this layout it counts none of them, and each stop was seen to fail
on a bad copy of the base's routed database (run r47). The stage writes the nets that it routed again
and the spares that it took to metal_fix_changes.txt beside its log.

The sign-off's drc group runs the deck on 77 of the die's 384 windows, which are the die cut into 24
columns of 9.83 um and 16 rows of 9.92 um, and draws them from the design's name and the run's seed.
Every sign-off run takes the draw of no seed, which runs 23 of the 49 windows that the change's nets and
spares touch. ``make drc-windows`` runs the drc group alone for each draw of DRC_DRAWS, reads the
windows of each from the deck's inputs while it works, and lists every window of the change with the
draws that ran it and their markers there, failing while a window is left. In run r47 the draw of no
seed and seeds 1 to 15 ran all 49 windows, each draw passing the group with markers only in the rules
that stock blocks break. The draw of no seed with seeds 1, 8, 10 and 14 covers them all, and these
five are DRC_DRAWS.

8.6 Spares for a later change
-----------------------------

After release 1.6, 574 spare gates and all 46 spare flops are free. The spare tables of sections 8.1 and
8.2 give the spares in use by cell and by cluster. The lanes drew most on clusters 12 and 16, so cluster
12 keeps one INVx2 and no OAI21x1 or AO22x1, and cluster 16 no AO22x1. A later change takes the layout
of release 1.6 as its base, pinned by its own sums as the base of release 1.5 is now. Its cells are
first counted by function in eco/fix_cells.txt and checked by ``make eco-metal-attempt`` against the
free spares of the base within 40 um. A fix that needs more than a few flops or a wide multiplexer will
not fit, because each cluster holds two flops, two AO22 and two AO32. If it fits, the RTL's change must
take the form that the spares make, for the reason given in section 8.5. Its change stage lists the nets
and spares that it changed, and ``make drc-windows``, with further seeds in DRC_DRAWS until it passes,
shows that the sign-off deck ran on every window that they touch (section 8.5).

The procedure was first tried in release 1.2, with one control gate moved onto a spare 1.3 um away
(runs r18 and r23). The fixes of release 1.3 needed 62 flops and 182 multiplexers, and 295 of their
cells found no free spare of their function within 40 um (run r24), so releases 1.3 to 1.5 were new
layouts in the outline and pins of release 1.2, with every spare unused.

9 Estimates and unchecked items
===============================

The figures listed below rest on models or assumptions rather than on the block itself.

=====================  ==========================================================================
item                   rests on
=====================  ==========================================================================
SRAM timing            typical-only SRAM views, used at every corner with a 10% derate, so internal
                       paths through the SRAMs are estimates
SRAM power, IR drop    the specification's power of each macro and what the SRAM views state, so
                       the power of section 3.4 and the drop of section 3.3 are estimates
feed points            the project's bump grid of section 3.2, not the SoC's bump plan
switching activity     the workload run without cell delays, which leaves out glitch power (r39)
=====================  ==========================================================================

The items listed below were not checked, or only in part.

=====================  ==========================================================================
item                   state
=====================  ==========================================================================
SRAM layout            the kit's SRAMs are abstracts, so the GDS holds them as empty cells, and DRC
                       and LVS took them as their LEF pins (r39)
DRC                    the deck ran on 77 of the die's 384 windows, and 41,275 markers in 14 rules
                       that stock blocks break too were not judged (r39, 1.0 GHz grade)
LVS                    metal and vias were traced to the cells' pins, since the kit has no LVS
                       deck, and no device was extracted (r39)
antennas               the kit has no antenna rules, and the LEF pins carry no antenna figures
IR drop                static only, with no dynamic drop or electromigration
equivalence            with scan_en at 0 only. The sign-off's comparison of the netlist with the
                       RTL passed in run r39, where 440 of the 48,534 compare points rest on
                       20,000 random cycles rather than proof. The view check proved the
                       hand-off netlist equal to the RTL from reset (r39). Run r39 gave SIGNOFF
                       PASS in both grades with the layout of release 1.5 and passed all six own
                       checks in each
clock crossings        searched in mode func only (r39)
test patterns          none generated, so there is no fault coverage figure, and capture is timed
                       only as mode func
timing views           not yet used to time the SoC. The view writer leaves out exceptions given
                       with -through or -to, so a view may be tighter than the block (its log in
                       build/views)
ring_clk skew          not measured, since ``make clock-report`` covers clk only. The insertion
                       delay of ring_clk rests on the Liberty views and the sign-off run's mean
                       arrival
=====================  ==========================================================================
