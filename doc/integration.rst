=============================
Kanjira-DOA integration notes
=============================

1 Design
========

Kanjira-DOA is handed to chip integration as one hardened macro. It is a flat ASAP7 block with nine SRAM
macros, a 1.0 GHz compute clock that enters at the south-west corner and a 250 MHz ring clock that
enters on the north edge. Snapshots arrive on the west edge, results leave on the east edge, the
register ring passes along the north edge, and the clock, compute reset, scan enable and scan pins stand
on the south edge. Signals use M1 to M7, and the supply pins are M9 straps over the whole core. Every
functional input is registered and every output leaves a register (interface document, section 1).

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
check then proves the netlist equal to the RTL with scan_en at 0. It joined the flow at commit 42d301d
and passed on a rebuild of the layout of run r10, whose figures it gave unchanged.

Each figure below names the run that made it, and runs/ holds the record of each run. All figures are
those of run r10 (commit 3f153ff). The figures of the timing views were read from the views that commit
42d301d writes, built on a rebuild of the same layout.

2 Outline and pins
==================

2.1 Outline
-----------

The outline is derived from the synthesized cell area (specification, section 9), so it can move by a
fraction of a micron from one synthesis to the next and is fixed by the release run. The origin is the
south-west corner of the die, and the core is inset by 2.16 um on each side. The outline is listed
below.

=====  ===================  ===================  ==========
item   width um             height um            run
=====  ===================  ===================  ==========
die    257.040              172.800              r10
core   252.720              168.480              r10
=====  ===================  ===================  ==========

The LEF obstructs every layer from M1 to M9 over the whole outline, so the SoC routes nothing across the
block and reaches it only at its pins.

2.2 Pins
--------

Each signal pin is a rectangle at the die edge, 0.024 um wide along the edge and 0.084 um deep. Along
each edge the pins follow the order of their names, with the bits of a bus in ascending order, from
south to north or from west to east, so s_axis_tdata[0] is the southernmost west pin. The pins are
listed below by edge, with their centres in run r10. The LEF gives each one exactly.

=====  =====  ====  ===========================================  ===================  ==========
edge   layer  pins  ports                                        centres um           mean pitch
=====  =====  ====  ===========================================  ===================  ==========
west   M4     159   s_axis_tdata, s_axis_tlast, s_axis_tready,   y 86.652 to 170.364  0.530 um
                    s_axis_tuser, s_axis_tvalid
east   M4     67    m_axis_tdata, m_axis_tlast, m_axis_tready,   y 2.796 to 83.628    1.225 um
                    m_axis_tvalid
north  M5     20    ring_clk, ring_in_data, ring_in_frame,       x 224.796 to         1.544 um
                    ring_out_data, ring_out_frame, ring_rst_n    254.124
south  M5     3     clk, rst_n, scan_en                          x 2.652, 3.660,      1.008 um
                                                                 4.668
south  M5     34    scan_in and scan_out of each chain           x 11.292 to          section 7.2
                                                                 254.124
=====  =====  ====  ===========================================  ===================  ==========

3 Power
=======

3.1 Supply pins and grid
------------------------

The block has one supply, VDD at 0.7 V, and its ground VSS, with no power domains or switches. Its
supply pins are 12 vertical M9 straps of each net, which run the core height from y = 2.151 to 170.649
um (run r10). Horizontal M8 straps lie beneath them at the same pitch, M7 straps join M8 to the M6
straps, and M5 reaches the cell rails and the SRAMs' M4 supply pins (specification, section 10). The M8
and M9 straps of run r10 are listed below by their centre lines (n = 0, 1, 2 and so on).

=====  ==========  ========  ========  ========================  ========================
layer  direction   width um  pitch um  VSS straps                VDD straps
=====  ==========  ========  ========  ========================  ========================
M8     horizontal  1.6       21.6      8, y = 4.16 + 21.6 n um   8, y = 7.36 + 21.6 n um
M9     vertical    1.6       21.6      12, x = 4.16 + 21.6 n um  12, x = 7.36 + 21.6 n um
=====  ==========  ========  ========  ========================  ========================

The grid is drawn by flow/pdn.tcl from the core origin, so the strap positions do not move with the
outline.

3.2 Feed points
---------------

The IR drop figure assumes that the SoC feeds each rail through bumps on a regular grid over the whole
die, with VDD and VSS interleaved. Every second M9 strap of each net carries bumps, 43.2 um apart across
the straps and 54 um along them, with the rows centred on the die. Each bump is a pad about 16 um across
over one strap and is modelled as three feed points 6 um apart along it. This pattern is the project's
assumption and not the SoC's bump plan. It is listed below in die coordinates, as the [power] sources of
signoff/kanjira_doa.toml give it.

====  ======================  ==============================  ============
rail  bump columns, x um      bump rows, y um                 feed points
====  ======================  ==============================  ============
VDD   7.36 + 43.2 n, n < 6    32.4, 86.4 and 140.4, each +-6  54
VSS   25.76 + 43.2 n, n < 6   32.4, 86.4 and 140.4, each +-6  54
====  ======================  ==============================  ============

3.3 Drop and budget
-------------------

The sign-off run measured the static drop on the routed database, with ideal supplies at the feed
points, at the power of the workload run (62.84 mW at TT, run r10). The SRAMs draw the specification's
1.2 mW for each snapshot macro and 0.8 mW for each other macro. The drop of each rail is listed below
against the specification's limit of 3%, which is 21 mV at 0.7 V.

====  ==============  ===========================  ==============  =====
rail  drop            worst point, um              left of the 3%  run
====  ==============  ===========================  ==============  =====
VDD   2.04%, 14.3 mV  basis macro, (118.1, 144.7)  0.96%, 6.7 mV   r10
VSS   1.94%, 13.6 mV  R macro, (122.0, 107.2)      1.06%, 7.4 mV   r10
====  ==============  ===========================  ==============  =====

The drop is counted from the feed points, and the SoC's own drop up to them (package, bumps and any grid
of the SoC) adds to it. Of the SoC's drop budget the block therefore takes 2.04% on VDD and 1.94% on
VSS, and the 3% given to it leaves 0.96 and 1.06 points that the SoC can count toward its own level.
This holds only for a bump pattern at least as dense as that of section 3.2. In run r06 an earlier
pattern left the east 58 um of the die without a VSS bump, and the drop on VSS was 3.02%. At the
workload's power each rail carries about 90 mA, or about 5 mA a bump when its 18 bumps share it evenly
(run r10).

4 Clocks
========

4.1 Clock entry
---------------

The compute clock clk enters on M5 at the south-west corner, where the SoC's clock spine taps the block
(x = 2.652 um on the south edge, run r10). Two BUFx16f buffers carry it east along a
4 um channel at the south edge to the centre of the spine, where the tree begins. The nine SRAM clock
pins hang on leaves of the register tree, so they are balanced with the flops and count in the skew. The
ring clock ring_clk enters on M5 on the north edge (x = 224.796 um) next to the ring node and clocks
only the 145 flops of the ring domain. The Liberty views give an input capacitance of 2.76 fF on clk and
4.73 fF on ring_clk at SS (run r10).

4.2 Insertion delay
-------------------

The insertion delay of clk is its latency from the clk pin to every register and SRAM clock pin,
without the OCV derates, as ``make clock-report`` measures it. The specification limits the insertion
delay to 350 ps and the skew to 80 ps. The figures are listed below, with the mean arrival at the
block's registers that the sign-off run refers the port budgets to.

======  =============  ================  ==============  =======  ===============  =====
corner  conditions     earliest sink ps  latest sink ps  skew ps  mean arrival ps  run
======  =============  ================  ==============  =======  ===============  =====
SS      0.63 V, 100 C  282.5             321.5           39.0     304.1            r10
TT      0.70 V, 25 C   215.3             248.1           32.8     233.4            r10
FF      0.77 V, 0 C    174.7             206.0           31.3     192.6            r10
======  =============  ================  ==============  =======  ===============  =====

The latest sink is the clock pin of a snapshot SRAM at every corner. The mean arrival of ring_clk at its
registers is 66.4 ps at SS, 50.1 ps at TT and 40.8 ps at FF (run r10).

The SoC balances clk so that its registers at the block's ports are clocked when the block's registers
are, which means that the clk pin sees each edge earlier by the insertion delay. The port budgets of
section 5 count from the mean arrival at the block's registers and assume this balance. The Liberty
views carry the insertion delay of both clocks as min_clock_tree_path and max_clock_tree_path arcs,
tabulated against the transition at the pin, which clock tree synthesis reads. Their values at a
transition of 0 ps are listed below, the smaller of rise and fall for the earliest sink and the larger
for the latest.

========  ======  ===========  ===========  =====
clock     corner  earliest ps  latest ps    run
========  ======  ===========  ===========  =====
clk       SS      274.8        329.7        r10
clk       TT      210.0        253.2        r10
clk       FF      170.8        210.1        r10
ring_clk  SS      51.0         61.7         r10
ring_clk  TT      39.3         45.5         r10
ring_clk  FF      33.0         37.3         r10
========  ======  ===========  ===========  =====

Without the balance, the hold arcs of the s_axis inputs (up to 218 ps at SS and 144 ps at FF, section
5.2) would have to be met by delay on the SoC's side of each input.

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

The clock reaches the block's registers 175 to 322 ps after the clk pin (section 4.2), so at the pin the
compute inputs have short or negative setup arcs and long hold arcs, and the outputs leave late. With
the clock balanced these offsets cancel. The worst input arcs of each group in the views of run r10
are listed below for each corner, the larger of rise and fall at a transition of 0 ps at both pins.

===============  =============================================  ======  ========  =======
interface        inputs                                         corner  setup ps  hold ps
===============  =============================================  ======  ========  =======
snapshot stream  s_axis_tvalid, s_axis_tdata, s_axis_tlast,     SS      104.6     217.5
                 s_axis_tuser                                   TT      60.3      169.9
                                                                FF      40.9      143.7
result stream    m_axis_tready                                  SS      71.4      195.3
                                                                TT      38.8      156.0
                                                                FF      25.1      132.1
compute reset    rst_n                                          SS      -105.9    198.4
                                                                TT      -92.1     160.0
                                                                FF      -83.1     137.1
register ring    ring_rst_n, ring_in_data, ring_in_frame        SS      48.8      1.5
                                                                TT      30.2      7.4
                                                                FF      20.8      11.3
===============  =============================================  ======  ========  =======

The clock-to-output arcs of the same views are listed below, at a transition of 0 ps at the clock pin
and a load of 10 fF. The latest is the larger of rise and fall on the late arc, and the earliest the
smaller on the early arc.

===============  =============================================  ======  =========  ===========
interface        outputs                                        corner  latest ps  earliest ps
===============  =============================================  ======  =========  ===========
snapshot stream  s_axis_tready                                  SS      478.3      450.8
                                                                TT      353.6      337.0
                                                                FF      281.9      270.0
result stream    m_axis_tvalid, m_axis_tdata, m_axis_tlast      SS      490.1      389.0
                                                                TT      359.5      292.7
                                                                FF      284.7      236.1
register ring    ring_out_data, ring_out_frame                  SS      186.1      163.8
                                                                TT      131.9      118.7
                                                                FF      101.4      92.7
===============  =============================================  ======  =========  ===========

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

The four-state check (``make xcheck``, run r10) follows this sequence, with both resets low from the
start and ring_rst_n released before rst_n, and finds no unknown control output. The 24-cycle stretch
turns even one low sample of rst_n into a compute reset of at least 24 ns, which the ring domain's
two-flop synchronizer sees at 250 MHz. The ring reset has no stretch.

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

All 17,097 flops are scan flops on 17 chains (run r10), each chain within one clock domain and without
lockup latches. scan_en drives the select of every scan flop and the test enable of every clock gate,
so gated registers shift. It is not registered and must be held low in operation. The settings of each
mode are listed below with the timing that the sign-off run checked.

=================  ==============================  ==============================================
setting            shift                           capture and operation
=================  ==============================  ==============================================
scan_en            1                               0
clk                100 MHz                         up to 1.0 GHz
ring_clk           100 MHz                         up to 250 MHz
rst_n, ring_rst_n  held high                       as in operation
port budgets       2.0 ns each way                 section 5.1
signed off as      mode shift, setup +552 ps at    mode func, setup +82.5 ps at SS, hold +12.0 ps
                   SS, hold as mode func (r10)     at FF (r10)
=================  ==============================  ==============================================

The kit's scan flops have only an inverted output (QN), so each flop inverts the bit that passes it. A
chain of even length delivers a bit at scan_out as it entered scan_in, and a chain of odd length
delivers it inverted.

7.2 Chains
----------

The chains are stitched by location after the first global placement (specification, section 11). Chains
0 to 15 take the clk flops in sixteen groups, ordered from west to east, whose counts differ by one flop
at most, and chain 16 takes the flops of the ring domain. Each clk chain starts and ends at the south
end of its group, above its scan_in and scan_out pins, and the pins of chain 16 stand at the south-east
corner. The chains are listed below as ``make scan-shift`` traced them and shifted through them in run
r10, where every pattern bit arrived. The pin positions are those of run r10.

=====  ========  =====  ==========  ============  =============
chain  clock     flops  scan_out    scan_in x um  scan_out x um
=====  ========  =====  ==========  ============  =============
0      clk       1,059  inverted    11.292        11.820
1      clk       1,060  as entered  25.596        26.124
2      clk       1,059  inverted    41.388        41.916
3      clk       1,060  as entered  57.180        57.708
4      clk       1,059  inverted    72.972        73.500
5      clk       1,060  as entered  88.764        89.292
6      clk       1,059  inverted    104.556       105.084
7      clk       1,060  as entered  120.396       120.876
8      clk       1,059  inverted    136.188       136.668
9      clk       1,060  as entered  151.980       152.460
10     clk       1,059  inverted    167.772       168.252
11     clk       1,060  as entered  183.564       184.044
12     clk       1,059  inverted    199.356       199.836
13     clk       1,060  as entered  215.148       215.628
14     clk       1,059  inverted    230.940       231.420
15     clk       1,060  as entered  246.732       247.212
16     ring_clk  145    inverted    253.644       254.124
=====  ========  =====  ==========  ============  =============

The chain order is held only in the netlist. scripts/scan_shift.py traces it from each scan_out back
through the SI pins, and no scan description for a pattern generator is delivered.

8 Estimates and unchecked items
===============================

The figures listed below rest on models or assumptions rather than on the block itself.

=====================  ==========================================================================
item                   rests on
=====================  ==========================================================================
SRAM timing            typical-only SRAM views, used at every corner with a 10% derate, so internal
                       paths through the SRAMs are estimates
SRAM power, IR drop    the specification's power of each macro and what the SRAM views state, so
                       the power (62.84 mW, r10) and the drop of section 3.3 are estimates
feed points            the project's bump grid of section 3.2, not the SoC's bump plan
switching activity     the workload run without cell delays, which leaves out glitch power (r10)
=====================  ==========================================================================

The items listed below were not checked, or only in part.

=====================  ==========================================================================
item                   state
=====================  ==========================================================================
SRAM layout            the kit's SRAMs are abstracts, so the GDS holds them as empty cells, and DRC
                       and LVS took them as their LEF pins (r10)
DRC                    the deck ran on 94 of the die's 468 windows, and 45,776 markers in 14 rules
                       that stock blocks break too were not judged (r10)
LVS                    metal and vias were traced to the cells' pins, since the kit has no LVS
                       deck, and no device was extracted (r10)
antennas               the kit has no antenna rules, and the LEF pins carry no antenna figures
IR drop                static only, with no dynamic drop or electromigration
equivalence            with scan_en at 0 only. In the sign-off run 447 of 52,329 compare points rest
                       on 20,000 random cycles (r10), and the view check proves the hand-off
                       netlist equal to the RTL in full
clock crossings        searched in mode func only (r10)
test patterns          none generated, so there is no fault coverage figure, and capture is timed
                       only as mode func
timing views           not yet used to time the SoC. The view writer leaves out exceptions given
                       with -through or -to, so a view may be tighter than the block (its log in
                       build/views)
ring_clk skew          not measured, since ``make clock-report`` covers clk only. The insertion
                       delay of ring_clk rests on the Liberty views and the sign-off run's mean
                       arrival
=====================  ==========================================================================
