=======================================
Run r38: clock tree trials at 1.1 GHz
=======================================

Layout a is the RTL of release 1.5 with the multiplier's half products and the non-restoring divider
(branch int15 at df7aa6b), synthesized and laid out at 909 ps (``make gds THREADS=8``). Its setup at SS
met +27.2 ps in the 1.1 GHz grade (``signoff run signoff/kanjira_doa_1100.toml --only slack``), but the
clock report read an insertion delay of 339.1 ps and a skew of 65.6 ps at SS, over the 60 ps that
release 1.5 aims at. The tree builder had reported 304.9 to 338.3 ps and 33.4 ps of skew on its own
estimate.

The late sinks were registers whose gate stands far from them: u_snapshot_input.pair_max[3] at the west
edge is clocked by a gate at x = 102 um, through a buffer and a 96 um wire to a leaf buffer. The early
sinks were ungated registers near the south-west corner, 16 ps earlier in the extraction than in the
tree builder's estimate. Each trial below rebuilt the tree and everything after it on the placement of
layout a (same netlist). Insertion and skew come from ``make clock-report`` (SS, no derates, the flow's
extraction), setup from the change round's first timing (flow parasitics) or from the sign-off command
where named.

==================================================  =========  ========  ===============================
trial                                               insertion  skew      setup at SS, 909 ps
==================================================  =========  ========  ===============================
a: tree as in release 1.4 (-max_skew 60)            339.1 ps   65.6 ps   +27.2 ps (sign-off)
-max_skew 40                                        339.6 ps   61.6 ps   not timed
-max_skew 30                                        339.6 ps   61.6 ps   +43.5 ps (flow)
-clone_clock_gates                                  339.1 ps   65.6 ps   as a, no gate was copied
routed tree evened out by the layout tool           not kept   61.6 ps   its one round was undone
x: extraction rules in the tree stage's estimates   305.4 ps   42.5 ps   +32.9 ps (sign-off)
==================================================  =========  ========  ===============================

Tighter skew bounds changed nothing, because the tree builder already met them on its own estimate.
Layout x gives the layout tool the kit's extraction rules before the tree is built (tools/estimate.tcl,
sourced by flow/cts_trunk.tcl). Its estimate then put the tree at 282.2 to 302.3 ps with 20.1 ps of
skew, and the extraction of the routed tree agrees within a few picoseconds. The tree keeps 11
levels. Hold at FF is +14.4 ps in x (sign-off).

The tree's cost on the worst paths is about the same in both (``make clock-cost``, 200 worst paths,
runs/r38/clock_cost_a.txt and clock_cost_x.txt): a mean of 21.7 ps in a and 27.5 ps in x, and 28.5 and
29.6 ps on the worst path. The worst paths of x run from the Lanczos sequencer's state into the lanes'
base registers, whose clock paths part six cells above the flops, so the 5% derate on those cells is
most of the cost. Layout x is taken for release 1.5.
