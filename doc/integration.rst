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

==================  =====================================================================
file                content
==================  =====================================================================
kanjira_doa.gds     layout of the routed block, with the SRAMs as empty cells
kanjira_doa.lef     abstract with the outline, the pins and an obstruction on every layer
kanjira_doa_SS.lib  timing model at SS (0.63 V, 100 C) in mode func
kanjira_doa_TT.lib  timing model at TT (0.70 V, 25 C) in mode func
kanjira_doa_FF.lib  timing model at FF (0.77 V, 0 C) in mode func
kanjira_doa.v       scan-inserted netlist in the port order of the RTL, without taps and fill
kanjira_doa.spef    extracted parasitics, one set for every corner
kanjira_doa.sdc     the block's own constraints in mode func
==================  =====================================================================

Each figure below names the run that made it, and runs/ holds the record of each run. Figures that no
run record holds were measured with the project's own make targets on the routed layout of commit
0e6b81e, named "baseline of commit 0e6b81e".

2 Outline and pins
==================

2.1 Outline
-----------

The outline is derived from the synthesized cell area (specification, section 9), so it moves by a
fraction of a micron from one synthesis to the next and is fixed by the release run. The origin is the
south-west corner of the die, and the core is inset by 2.16 um on each side. The outlines of two layouts
are listed below.

==============  ===================  ===================  ==========================
layout          die um               core um              run
==============  ===================  ===================  ==========================
commit f17e08d  257.040 x 172.800    252.720 x 168.480    r07
commit 0e6b81e  256.608 x 172.530    252.288 x 168.210    baseline of commit 0e6b81e
==============  ===================  ===================  ==========================

The LEF obstructs every layer from M1 to M9 over the whole outline, so the SoC routes nothing across the
block and reaches it only at its pins.

2.2 Pins
--------

Each signal pin is a 0.024 x 0.084 um rectangle at the die edge. Along each edge the pins follow the
dictionary order of their names, from south to north or from west to east, so s_axis_tdata[0] is the
southernmost west pin. The pins are listed below by edge, with the centres of the baseline of commit
0e6b81e. The LEF gives each one exactly.

=====  =====  ====  ===========================================  ===================  ==========
edge   layer  pins  ports                                        centres um           mean pitch
=====  =====  ====  ===========================================  ===================  ==========
west   M4     159   s_axis_tdata, s_axis_tlast, s_axis_tready,   y 84.492 to 170.076  0.542 um
                    s_axis_tuser, s_axis_tvalid
east   M4     67    m_axis_tdata, m_axis_tlast, m_axis_tready,   y 2.748 to 81.468    1.193 um
                    m_axis_tvalid
north  M5     20    ring_clk, ring_in_data, ring_in_frame,       x 224.556 to         1.534 um
                    ring_out_data, ring_out_frame, ring_rst_n    253.692
south  M5     3     clk, rst_n, scan_en                          x 2.652, 3.660,      1.008 um
                                                                 4.668
south  M5     34    scan_in and scan_out of each chain           x 11.292 to          section 7.2
                                                                 253.692
=====  =====  ====  ===========================================  ===================  ==========

3 Power
=======

3.1 Supply pins and grid
------------------------

The block has one supply, VDD at 0.7 V, and its ground VSS, with no power domains or switches. Its
supply pins are 12 vertical M9 straps of each net, which run the core height from y = 2.151 to 170.379
um. Horizontal M8 straps lie beneath them at the same pitch, M7 straps join M8 to the M6 straps, and M5
reaches the cell rails and the SRAMs' M4 supply pins (specification, section 10). The M8 and M9 straps
of the baseline of commit 0e6b81e are listed below by their centre lines (n = 0, 1, 2 and so on).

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
points, at the power of the workload run (62.35 mW at TT, run r07). The SRAMs draw the specification's
1.2 mW for each snapshot macro and 0.8 mW for each other macro. The drop of each rail is listed below
against the specification's limit of 3%, which is 21 mV at 0.7 V.

====  ==============  ===========================  ==============  =====
rail  drop            worst point, um              left of the 3%  run
====  ==============  ===========================  ==============  =====
VDD   2.08%, 14.6 mV  basis macro, (118.1, 144.7)  0.92%, 6.4 mV   r07
VSS   1.99%, 13.9 mV  R macro, (122.0, 107.2)      1.01%, 7.1 mV   r07
====  ==============  ===========================  ==============  =====

The drop is counted from the feed points, and the SoC's own drop up to them (package, bumps and any grid
of the SoC) adds to it. Of the SoC's drop budget the block therefore takes 2.08% on VDD and 1.99% on
VSS, and the 3% given to it leaves 0.92 and 1.01 points that the SoC can count toward its own level.
This holds only for a bump pattern at least as dense as that of section 3.2. In run r06 an earlier
pattern left the east 58 um of the die without a VSS bump, and the drop on VSS was 3.02%. At the
workload's power each rail carries about 89 mA, or about 5 mA a bump when its 18 bumps share it evenly.

4 Clocks
========

4.1 Clock entry
---------------

The compute clock clk enters on M5 at the south-west corner, where the SoC's clock spine taps the block
(x = 2.652 um on the south edge, baseline of commit 0e6b81e). Two BUFx16f buffers carry it east along a
4 um channel at the south edge to the centre of the spine, where the tree begins. The nine SRAM clock
pins hang on leaves of the register tree, so they are balanced with the flops and count in the skew. The
ring clock ring_clk enters on M5 on the north edge (x = 224.556 um) next to the ring node and clocks
only the 145 flops of the ring domain. The Liberty views give an input capacitance of 2.73 fF on clk and
4.95 fF on ring_clk at SS (baseline of commit 0e6b81e).

4.2 Insertion delay
-------------------

The insertion delay of clk is its latency from the clk pin to every register and SRAM clock pin,
without the OCV derates, as ``make clock-report`` measures it. The figures below are those of run r05,
on the layout that runs r07 and r08 signed off. The specification limits the insertion delay to 350 ps
and the skew to 80 ps.

======  =============  ================  ==============  =======  =====
corner  conditions     earliest sink ps  latest sink ps  skew ps  run
======  =============  ================  ==============  =======  =====
SS      0.63 V, 100 C  277.3             322.2           44.9     r05
TT      0.70 V, 25 C   208.0             246.9           38.9     r05
FF      0.77 V, 0 C    168.2             204.4           36.1     r05
======  =============  ================  ==============  =======  =====

The SoC balances clk so that its registers at the block's ports are clocked when the block's registers
are, which means that the clk pin sees each edge earlier by the insertion delay. The port budgets of
section 5 count from the mean arrival at the block's registers and assume this balance. The Liberty
views carry the insertion delay of both clocks as min_clock_tree_path and max_clock_tree_path arcs,
tabulated against the transition at the pin, which clock tree synthesis reads. Their values at a
transition of 0 ps are listed below, the smaller of rise and fall for the earliest sink and the larger
for the latest.

========  ======  ===========  ===========  ==========================
clock     corner  earliest ps  latest ps    run
========  ======  ===========  ===========  ==========================
clk       SS      266.4        323.4        baseline of commit 0e6b81e
clk       TT      202.7        255.6        baseline of commit 0e6b81e
clk       FF      165.8        219.5        baseline of commit 0e6b81e
ring_clk  SS      51.3         62.0         baseline of commit 0e6b81e
ring_clk  TT      39.6         45.8         baseline of commit 0e6b81e
ring_clk  FF      33.3         37.6         baseline of commit 0e6b81e
========  ======  ===========  ===========  ==========================

Without the balance, the hold arcs of the s_axis inputs (up to 147 ps at FF, section 5.2) would have to
be met by delay on the SoC's side of each input.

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
written in a session of its own from the SPEF, with propagated clocks (flow/views.tcl). A view holds no
budget as a number. It holds the block's own part of each port path, counted from the clock pin with the
clock tree included, as a setup and a hold arc on each input and a late and an early clock-to-output arc
on each output (the early one in the group with an sdf_cond). Timing the SoC with the views therefore
checks each whole path, and the budgets of section 5.1 state what share of it the SoC may take. The
views are written without a driving cell on the ports, so that the SoC's own drivers count. No port arc
passes through an SRAM, because every port is registered.

The clock reaches the block's registers 170 to 320 ps after the clk pin (section 4.2), so at the pin the
compute inputs have short or negative setup arcs and long hold arcs, and the outputs leave late. With
the clock balanced these offsets cancel. The worst input arcs of each group in the views of the
baseline of commit 0e6b81e are listed below, at a transition of 0 ps at the pin.

===============  =============================================  ==============  =============
interface        inputs                                         setup at SS ps  hold at FF ps
===============  =============================================  ==============  =============
snapshot stream  s_axis_tvalid, s_axis_tdata, s_axis_tlast,     129.6           146.7
                 s_axis_tuser
result stream    m_axis_tready                                  50.7            130.2
compute reset    rst_n                                          -98.6           130.9
register ring    ring_rst_n, ring_in_data, ring_in_frame        48.0            11.4
===============  =============================================  ==============  =============

The clock-to-output arcs of the same views are listed below, at a transition of 0 ps at the clock pin
and a load of 10 fF.

===============  =============================================  ===============  =================
interface        outputs                                        latest at SS ps  earliest at FF ps
===============  =============================================  ===============  =================
snapshot stream  s_axis_tready                                  439.5            246.2
result stream    m_axis_tvalid, m_axis_tdata, m_axis_tlast      585.2            234.9
register ring    ring_out_data, ring_out_frame                  189.6            92.3
===============  =============================================  ===============  =================

kanjira_doa.sdc of the views holds the constraints of mode func as the sign-off run read them, with each
budget referred to the clock pin of a register at the mean arrival. It serves to time the block from its
netlist and SPEF. The constraints of mode shift are those of constraints/kanjira_doa.sdc read with
SIGNOFF_MODE set to shift.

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

The four-state check (``make xcheck``, run r05) follows this sequence, with both resets low from the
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

All 17,081 flops are scan flops on 17 chains (run r05), each chain within one clock domain and without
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
signed off as      mode shift, setup +662 ps at    mode func, setup +17.0 ps at SS, hold +11.6 ps
                   SS, hold as mode func (r07)     at FF (r07)
=================  ==============================  ==============================================

The kit's scan flops have only an inverted output (QN), so each flop inverts the bit that passes it. A
chain of even length delivers a bit at scan_out as it entered scan_in, and a chain of odd length
delivers it inverted.

7.2 Chains
----------

The chains are stitched by location after the first global placement (specification, section 11). Chains
0 to 15 take the clk flops in sixteen groups of equal count, ordered from west to east, and chain 16
takes the flops of the ring domain. Each clk chain starts and ends at the south end of its group, above
its scan_in and scan_out pins, and the pins of chain 16 stand at the south-east corner. The chains are
listed below as ``make scan-shift`` traced them and shifted through them on the baseline of commit
0e6b81e, where every pattern bit arrived. Run r05 found the same 17,081 flops, with 1,058 or 1,059 on
each clk chain.

=====  ========  =====  ==========  ============  =============
chain  clock     flops  scan_out    scan_in x um  scan_out x um
=====  ========  =====  ==========  ============  =============
0      clk       1,058  as entered  11.292        11.772
1      clk       1,059  inverted    25.548        26.076
2      clk       1,058  as entered  41.340        41.820
3      clk       1,059  inverted    57.084        57.612
4      clk       1,058  as entered  72.876        73.356
5      clk       1,059  inverted    88.620        89.148
6      clk       1,058  as entered  104.412       104.892
7      clk       1,059  inverted    120.156       120.684
8      clk       1,058  as entered  135.948       136.428
9      clk       1,059  inverted    151.692       152.220
10     clk       1,058  as entered  167.484       167.964
11     clk       1,059  inverted    183.228       183.756
12     clk       1,058  as entered  199.020       199.500
13     clk       1,059  inverted    214.764       215.292
14     clk       1,058  as entered  230.556       231.036
15     clk       1,059  inverted    246.300       246.828
16     ring_clk  145    inverted    253.212       253.692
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
                       the power (62.35 mW, r07) and the drop of section 3.3 are estimates
feed points            the project's bump grid of section 3.2, not the SoC's bump plan
switching activity     the workload run without cell delays, which leaves out glitch power (r07)
=====================  ==========================================================================

The items listed below were not checked, or only in part.

=====================  ==========================================================================
item                   state
=====================  ==========================================================================
SRAM layout            the kit's SRAMs are abstracts, so the GDS holds them as empty cells, and DRC
                       and LVS took them as their LEF pins (r07)
DRC                    the deck ran on 94 of the die's 468 windows, and 48,823 markers in 14 rules
                       that stock blocks break too were not judged (r07)
LVS                    metal and vias were traced to the cells' pins, since the kit has no LVS
                       deck, and no device was extracted (r07)
antennas               the kit has no antenna rules, and the LEF pins carry no antenna figures
IR drop                static only, with no dynamic drop or electromigration
equivalence            with scan_en at 0 only, and 497 of 52,281 compare points rest on 20,000
                       random cycles (r07)
clock crossings        searched in mode func only (r07)
test patterns          none generated, so there is no fault coverage figure, and capture is timed
                       only as mode func
timing views           not yet used to time the SoC. The view writer leaves out exceptions given
                       with -through or -to, so a view may be tighter than the block (its log in
                       build/views)
ring_clk insertion     taken from the Liberty views only, not from a clock report
=====================  ==========================================================================
