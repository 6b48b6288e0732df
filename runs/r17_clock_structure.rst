=============================================
Run r17: clock structure of release 1.2
=============================================

Run r17 is a series of clock tree syntheses on the placed database of the release 1.1 netlist,
followed by routed layouts of the best structure. The layout of commit 586bfcc was first rebuilt at
8 threads and gave the figures of run r15 to the tenth of a picosecond (SS 272.3 to 344.0 ps, skew
71.7 ps), so it stands as the base. Latencies are at SS without derates, as the clock report reads
them, and were broken down by scripts/clock_breakdown.tcl (``make clock-breakdown``).

Where the time goes
===================

The latest sink of the base, u_result_output.held_data[2] in the pocket between the SRAMs north of the
spine, is reached through two trunk buffers, five tree buffers, the clock gate and a buffer behind it.

=========  ==================================  ======================  ==========  =========  ======
stage      instance                            cell                    wire ps     cell ps    fanout
=========  ==================================  ======================  ==========  =========  ======
trunk      clk_trunk_0 (3.5, 3.2)              BUFx16f                 4.7         23.1       1
trunk      clk_trunk_1 (118.0, 3.5)            BUFx16f                 10.9        29.3       2
tree       clkbuf_1_0 (107.9, 59.4)            BUFx12f                 10.5        27.8       2
tree       clkbuf_2_0 (94.4, 68.8)             BUFx24                  4.9         33.2       3
tree       clkbuf_leaf_3 (112.8, 116.4)        BUFx16f                 7.3         31.8       7
tree       clkbuf_4_6 (121.1, 146.3)           BUFx8                   7.2         38.8       10
tree       clkbuf_leaf_131 (127.0, 152.8)      BUFx2                   1.4         44.8       4
gate       u_result_output.clockgate$_8        ICGx3, regular Vt       0.6         35.0       1
buffer     behind the gate                     BUFx5                   0.1         32.0       14
=========  ==================================  ======================  ==========  =========  ======

The earliest sink, a register of the solve sequencer without a gate, is 288.4 ps late and 272.3 ps
early. The timer's early arrival stays about 5.5% below its late one even with the derates removed,
so 16 ps of the reported skew of 71.7 ps lie at that one pin. By depth the tree holds 2 trunk
buffers, then 2, 4, 8, 36 and 309 buffers, the last level mostly BUFx2 and BUFx3 that drive the
clock gates. Ungated registers sit 8 stages from the pin and gated ones 9 or 10.

================  ======  =======  ========  =======
sinks             count   min ps   mean ps   max ps
================  ======  =======  ========  =======
without a gate    4,037   288.4    299.4     325.4
behind a gate     11,222  296.6    317.8     344.0
south band        7,475   290.4    309.5     328.6
east column       3,913   288.4    315.4     330.5
centre            3,871   290.8    317.1     344.0
================  ======  =======  ========  =======

Every part of the core shows the same 30 to 35 ps between its ungated and its gated registers, so the
skew comes mostly from the gate level and not from distance. Only the centre pocket, fed over the
SRAMs by 60 to 80 um branches from below their foot, adds about 15 ps. The SRAM clock pins arrive at
303.7 to 325.4 ps, inside the registers' spread. runs/clock_latency_1_1.png shows each sink's latency.

Structures tried
================

Each structure was judged after tree synthesis on the same placed database, by the tree builder's
own latency estimate at SS and by the breakdown with placement parasitics, which reads 15 to 50 ps
later than the routed layout but ranks the trials alike.

=====  ==================================================  ==============  ========  ============
trial  structure                                           estimate ps     skew ps   depth
=====  ==================================================  ==============  ========  ============
t0     base, trunk to the middle of the south edge         304.0 - 342.1   38.1      8 - 10
t5     A: four kept taps at the quadrants' centroids       322.7 - 348.9   26.2      9 - 11
t6     A: sixteen kept taps                                351.2 - 382.2   31.0      9 - 12
t10    A: taps for the west, centre and east regions       335.4 - 369.8   34.4      9 - 12
t3     B: tree on the tap net, small gates unbuffered      164.1 - 281.7   117.6     3 - 7
t7     B: gates sized by load, drive their registers       256.0 - 370.1   114.1     6 - 10
t14    B: trees behind the gates first, then the top       392.5 - 501.2   127.1     11 - 17
t2     C: clock gates in low Vt                            301.3 - 334.2   32.9      9 - 11
t9     C: and the trunk to the register centroid           296.9 - 330.1   33.2      9 - 11
t15    C: and one trunk stage of 170 um                    294.3 - 329.1   34.8      9 - 11
=====  ==================================================  ==============  ========  ============

Structure A, a spine with taps for regions, made every branch later. The tree builder takes a kept
tap as a sink, builds its full depth below it, and balances all branches to the deepest, so each tap
level added a stage. Structure B, gates driven from a tap rather than from a leaf, failed on balance.
The tree builder balances gated branches only when it builds the whole clock from its source, and
gated registers then came 110 to 130 ps apart from the rest, with slews of up to 408 ps behind
unbuffered gates. Structure C kept one tree from the source and made its latest stages faster. The
low-Vt gate is about 10 ps faster than the regular-Vt one with the same footprint, and a trunk that
ends at the register centroid (117.2, 55.7 um) lets the tree start nearer its sinks.

Single changes on the base, each with its own reason, gave no gain. A slew aim of 45 ps gave 311.1 to
342.7 ps, a tree without BUFx2 and BUFx3 gave 302.8 to 338.9 ps, the RTL wrapper's gates as ICGx3
gave 303.8 to 333.6 ps, a tap at the SRAM foot (t13) gave 303.2 to 335.5 ps, and the tree builder's
rule on all levels left the estimate unchanged. Gate cloning made no copy.

Routed
======

Structure C was then taken through the whole flow with its change round. Without a margin on setup
repair, setup at SS fell to +7.9 ps by the change round's timing, since the repair aims at zero and
the multiplier paths of lanes 1 and 7 were left at that. Repairing setup to 40 ps restored it. With
the kept buffers 170 um apart the tree builder put a buffer of its own halfway along the trunk, a
BUFx12f in one layout and a BUFx8 in the next, so the trunk keeps its three BUFx16f at most 130 um
apart. The last column is the layout of the release flow, spare cells included (commit ed1f670).

===========================================  ======================  ======================  ======================
figure, change round and clock report        base (1.1)              C, kept trunk           C with spare cells
===========================================  ======================  ======================  ======================
setup margin of the repair                   0                       40 ps                   40 ps
setup slack, SS                              +35.0 ps                +80.3 ps                +81.6 ps
hold slack, SS, TT, FF                       +19.3, +16.3, +8.7 ps   +31.5, +19.6, +12.4 ps  +33.1, +22.1, +14.2 ps
clock at SS, min to max, skew                272.3 - 344.0, 71.7 ps  268.8 - 327.9, 59.1 ps  276.4 - 326.7, 50.3 ps
clock at TT                                  205.3 - 257.1, 51.8 ps  not measured            206.2 - 247.7, 41.5 ps
clock at FF                                  166.7 - 207.4, 40.7 ps  not measured            166.2 - 207.2, 40.9 ps
Liberty clk arcs at SS, rise and fall        334.9, 348.9 ps         not measured            317.5, 335.5 ps
SLVT share                                   17.1%                   22.5%                   20.9%
===========================================  ======================  ======================  ======================

The spare cells moved the placement, and with it the tree builder's choices. Its own estimate went
from 296.9 to 330.1 ps without them (t9) to 302.6 to 332.5 ps with them. The routed tree came out
within 2 ps of the one without spares at its latest sink, and its skew fell to 50.3 ps.

The aim of about 315 ps insertion was not reached, and the Liberty view's latest arc, that of the
falling edge, stays 14.5 ps inside 350 ps rather than 35. The tree builder's depth limits both: 9 to
11 stages of about 30 ps each at SS for 15,305 sinks at the slew aim of 30 ps, with 98 ps spent in
the three trunk stages before the tree begins. Structure C is the release's tree.
