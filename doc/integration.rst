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
checks of ``make signoff`` and passed in run r15.

Each figure below names the run that made it. All figures are those of run r15, the sign-off of release
1.1 from a clean clone of commit 70e0984, and the timing views are those that run r15 built. Run r15
passed all 29 checks of the sign-off command that apply (SIGNOFF PASS) and all six own checks, so
release 1.1 is signed off by run r15.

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
outline (``make outline``) as the [power] sources of signoff/kanjira_doa.toml, 99 feed points in all,
and it is listed below in die coordinates.

====  ======================  =================================  =====  ============
rail  bump columns, x um      bump rows, y um                    bumps  feed points
====  ======================  =================================  =====  ============
VDD   7.36 + 43.2 n, n < 6    25.38, 79.38 and 133.38, each +-6  18     54
VSS   25.76 + 43.2 n, n < 5   25.38, 79.38 and 133.38, each +-6  15     45
====  ======================  =================================  =====  ============

3.3 Drop and budget
-------------------

The sign-off run measured the static drop on the routed database, with ideal supplies at the feed
points, at the power of the workload run (54.08 mW at TT, run r15). The SRAMs draw the specification's
1.2 mW for each snapshot macro and 0.8 mW for each other macro. The drop of each rail is listed below
against the specification's limit of 3%, which is 21 mV at 0.7 V.

====  ==============  ===========================  ==============  =====
rail  drop            worst point, um              left of the 3%  run
====  ==============  ===========================  ==============  =====
VDD   2.32%, 16.3 mV  basis macro, (107.6, 129.6)  0.68%, 4.7 mV   r15
VSS   1.96%, 13.7 mV  Y macro, (132.4, 92.1)       1.04%, 7.3 mV   r15
====  ==============  ===========================  ==============  =====

The drop is counted from the feed points, and the SoC's own drop up to them (package, bumps and any grid
of the SoC) adds to it. Of the SoC's drop budget the block therefore takes 2.32% on VDD and 1.96% on
VSS, and the 3% given to it leaves 0.68 and 1.04 points that the SoC can count toward its own level.
This holds only for a bump pattern at least as dense as that of section 3.2. In run r06 an earlier
pattern left the east 58 um of the die without a VSS bump, and the drop on VSS was 3.02%. At the
workload's power each rail carries about 77 mA (run r15). Shared evenly, that is about 4.3 mA for each
of the 18 VDD bumps and 5.2 mA for each of the 15 VSS bumps.

4 Clocks
========

4.1 Clock entry
---------------

The compute clock clk enters on M5 at the south-west corner, where the SoC's clock spine taps the block
(x = 2.652 um on the south edge, run r15). Two BUFx16f buffers carry it east along a 4 um channel at
the south edge to the middle of the core, where the tree begins. The nine SRAM clock pins hang on leaves
of the register tree, so they are balanced with the flops and count in the skew. The ring clock
ring_clk enters on M5 on the north edge (x = 213.996 um) next to the ring node and clocks only the 145
flops of the ring domain. The Liberty views give an input capacitance of 2.71 fF on clk and 4.38 fF on
ring_clk at SS (run r15).

4.2 Insertion delay
-------------------

The insertion delay of clk is its latency from the clk pin to every register and SRAM clock pin,
without the OCV derates, as ``make clock-report`` measures it. The specification limits the insertion
delay to 350 ps and the skew to 80 ps. The figures are listed below, with the mean arrival at the
block's registers that the sign-off run refers the port budgets to.

======  =============  ================  ==============  =======  ===============  =====
corner  conditions     earliest sink ps  latest sink ps  skew ps  mean arrival ps  run
======  =============  ================  ==============  =======  ===============  =====
SS      0.63 V, 100 C  272.3             344.0           71.7     309.7            r15
TT      0.70 V, 25 C   205.3             257.1           51.8     233.7            r15
FF      0.77 V, 0 C    166.7             207.4           40.7     190.1            r15
======  =============  ================  ==============  =======  ===============  =====

The latest sink is the same register of the result output (held_data[2]) at every corner. The mean
arrival of ring_clk at its registers is 96.3 ps at SS, 70.4 ps at TT and 55.5 ps at FF (run r15).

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
clk       SS      264.6        348.9        r15
clk       TT      200.1        260.9        r15
clk       FF      162.8        212.6        r15
ring_clk  SS      79.6         95.6         r15
ring_clk  TT      59.4         67.8         r15
ring_clk  FF      47.8         53.0         r15
========  ======  ===========  ===========  =====

The latest arc of clk at SS is that of the falling edge. The specification's limits apply to the
figures of ``make clock-report`` in the first table, not to these arcs. Without the balance, the hold
arcs of the s_axis inputs (up to 246 ps at SS and 147 ps at FF, section 5.2) would have to be met by
delay on the SoC's side of each input.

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
input port at least 15 ps of hold slack at each corner. The margin is kept because the sign-off command
picks its own register at the mean clock arrival as the reference of the input budgets, and its clock
can arrive some picoseconds away from the round's. In run r15 the round buffered one input for it.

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

The clock reaches the block's registers 167 to 344 ps after the clk pin (section 4.2), so at the pin the
compute inputs have short or negative setup arcs and long hold arcs, and the outputs leave late. With
the clock balanced these offsets cancel. The worst input arcs of each group in the views of run r15
are listed below for each corner, the larger of rise and fall at a transition of 0 ps at both pins.

===============  =============================================  ======  ========  =======
interface        inputs                                         corner  setup ps  hold ps
===============  =============================================  ======  ========  =======
snapshot stream  s_axis_tvalid, s_axis_tdata, s_axis_tlast,     SS      27.9      245.8
                 s_axis_tuser                                   TT      5.3       178.8
                                                                FF      -6.1      147.3
result stream    m_axis_tready                                  SS      99.1      205.3
                                                                TT      60.4      159.3
                                                                FF      37.4      135.9
compute reset    rst_n                                          SS      -57.4     157.7
                                                                TT      -52.1     124.1
                                                                FF      -48.8     105.7
register ring    ring_rst_n, ring_in_data, ring_in_frame        SS      27.2      26.1
                                                                TT      15.4      25.4
                                                                FF      9.9       23.3
===============  =============================================  ======  ========  =======

The clock-to-output arcs of the same views are listed below, at a transition of 0 ps at the clock pin
and a load of 10 fF beyond the pin's own capacitance, where each table starts. Some result pins have up
to 18.8 fF of their own capacitance in the views (m_axis_tdata[10]), more than the load itself. The
latest is the larger of rise and fall on the late arc, and the earliest the smaller on the early arc.

===============  =============================================  ======  =========  ===========
interface        outputs                                        corner  latest ps  earliest ps
===============  =============================================  ======  =========  ===========
snapshot stream  s_axis_tready                                  SS      459.8      425.1
                                                                TT      335.8      317.6
                                                                FF      266.4      254.4
result stream    m_axis_tvalid, m_axis_tdata, m_axis_tlast      SS      567.6      398.0
                                                                TT      421.6      294.7
                                                                FF      342.8      234.4
register ring    ring_out_data, ring_out_frame                  SS      219.3      195.3
                                                                TT      154.8      140.5
                                                                FF      117.9      108.7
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

The four-state check (``make xcheck``, run r15) follows this sequence, with both resets low from the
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

All 15,395 flops are scan flops on 17 chains (run r15), each chain within one clock domain and without
lockup latches. scan_en drives the select of every scan flop and the test enable of every clock gate,
so gated registers shift. Besides the gates of the lane files and the weight table, synthesis infers a
clock gate for every other enable of 12 bits or more (1,060 gates in run r15), and the scan swap joins
the test enable of each of them to scan_en. scan_en is not registered and must be held low in
operation. The settings of each mode are listed below with the timing that the sign-off run checked.

=================  ==============================  ==============================================
setting            shift                           capture and operation
=================  ==============================  ==============================================
scan_en            1                               0
clk                100 MHz                         up to 1.0 GHz
ring_clk           100 MHz                         up to 250 MHz
rst_n, ring_rst_n  held high                       as in operation
port budgets       2.0 ns each way                 section 5.1
signed off as      mode shift, setup +535 ps at    mode func, setup +39.0 ps at SS, hold +7.3 ps
                   SS, hold as mode func (r15)     at FF (r15)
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
the pins of chain 16 stand at the south-east corner. The chains are listed below as ``make scan-shift``
traced them and shifted through them in run r15, where every pattern bit arrived. The pin positions are
those of run r15.

=====  ========  =====  ==========  ============  =============
chain  clock     flops  scan_out    scan_in x um  scan_out x um
=====  ========  =====  ==========  ============  =============
0      clk       953    inverted    10.668        11.148
1      clk       953    inverted    23.628        24.108
2      clk       953    inverted    38.124        38.604
3      clk       953    inverted    52.572        53.100
4      clk       953    inverted    67.068        67.548
5      clk       953    inverted    81.564        82.044
6      clk       953    inverted    96.012        96.540
7      clk       954    as entered  110.508       110.988
8      clk       953    inverted    124.956       125.484
9      clk       953    inverted    139.452       139.980
10     clk       953    inverted    153.948       154.428
11     clk       953    inverted    168.396       168.924
12     clk       953    inverted    182.892       183.372
13     clk       953    inverted    197.388       197.868
14     clk       953    inverted    211.836       212.364
15     clk       954    as entered  226.332       226.812
16     ring_clk  145    inverted    232.572       233.052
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
                       the power (54.08 mW, r15) and the drop of section 3.3 are estimates
feed points            the project's bump grid of section 3.2, not the SoC's bump plan
switching activity     the workload run without cell delays, which leaves out glitch power (r15)
=====================  ==========================================================================

The items listed below were not checked, or only in part.

=====================  ==========================================================================
item                   state
=====================  ==========================================================================
SRAM layout            the kit's SRAMs are abstracts, so the GDS holds them as empty cells, and DRC
                       and LVS took them as their LEF pins (r15)
DRC                    the deck ran on 77 of the die's 384 windows, and 38,337 markers in 14 rules
                       that stock blocks break too were not judged (r15)
LVS                    metal and vias were traced to the cells' pins, since the kit has no LVS
                       deck, and no device was extracted (r15)
antennas               the kit has no antenna rules, and the LEF pins carry no antenna figures
IR drop                static only, with no dynamic drop or electromigration
equivalence            with scan_en at 0 only. The sign-off's comparison of the netlist with the
                       RTL passed in run r15. It proved the next states of 15,073 of the 15,395
                       registers, and the other 322 showed no difference in 64 random runs of
                       20,000 cycles, so they rest on simulation rather than proof. The view
                       check proved the hand-off netlist equal to the RTL from reset (r15).
                       Release 1.1 is signed off by run r15, which gave SIGNOFF PASS and passed
                       all six own checks
clock crossings        searched in mode func only (r15)
test patterns          none generated, so there is no fault coverage figure, and capture is timed
                       only as mode func
timing views           not yet used to time the SoC. The view writer leaves out exceptions given
                       with -through or -to, so a view may be tighter than the block (its log in
                       build/views)
ring_clk skew          not measured, since ``make clock-report`` covers clk only. The insertion
                       delay of ring_clk rests on the Liberty views and the sign-off run's mean
                       arrival
=====================  ==========================================================================

9 Spare cells
=============

The procedure for a fix in the metal layers alone was tried once on a copy of the final database of
release 1.2 (run r18). ``make eco-metal-trial`` runs eco/metal_only.tcl, which takes the gate of a
control unit that has a free spare of its function closest to it, moves the gate's pins onto the spare
and ties the old gate's inputs to the spare's tie net, so that the old gate becomes a spare. Only the
touched nets are routed again, and no cell is added, moved or resized. The changed layout is written to
build/eco_metal, and signoff/kanjira_doa_eco.toml judges it against the unchanged final DEF, with the
base layers, pins, outline and supply layers held. ``make eco-metal-trial-moved`` repeats the trial with
one cell moved, which the frozen check must refuse. In run r18 the trial passed the frozen, equivalence,
timing, electrical, routing, LVS and DRC groups, and the bad case failed the frozen group. The trial
layout is not part of the release.
