===================================================
Run r47: sign-off DRC on every window of the change
===================================================

Release 1.6 differs from release 1.5 only by its change stage: 24 spares taken into use at eight lane
sites and 76 nets routed again (run r44). The sign-off command's drc group runs the deck on 77 of the
die's 384 windows, drawn from the design's name and the run's seed, and every sign-off run so far had
taken the draw of no seed. Run r47 gives the change stage and the flow's ECO stage stops on their own
routing faults, and runs the drc group with further seeds until every window that the change touches
has been run. It ran on the checkout's main with the base of release 1.5 rebuilt to its sums, and its
changes are commits 27b5ca8 and 4182b34 and the commit that adds this record.

1 Stops of the change and ECO stages
====================================

The change stage (eco/metal_fix.tcl) now fails on any wiring fault that the layout tool's wiring check
counts in the block (opens, dead ends, rings and joints, by metal alone), and on any violation in the
router's report of the violations left at the end of the route. The ECO stage (flow/eco.tcl) fails on
any violation in that report. A missing report, or one that holds text but names no violation, fails
both (flow/router_drc.tcl). Each stop was seen to fail once on a bad copy of the base's routed
database, made by a one-off script that is not committed. The stages' own lines are in r47/stops.txt.

==============================================  ================  ======================================
bad input                                       stage             result
==============================================  ================  ======================================
M2 and M3 obstructions over the AO22x1 spare    change            0 wiring faults, 8 router violations
that lane 4 takes (spare_12_AO22x1_1)                             (shorts with the obstruction); stops
                                                                  at the router stop, exit 1
a lone piece of M6, wire type FIXED, on the     change            1 wiring fault (a dead end), 2 router
tie net spare_01_low_0                                            violations; stops at the wiring stop,
                                                                  exit 1
M2 and M3 obstructions around the input buffer  ECO, with an      79 router violations; stops, exit 1
input1556 of the base's filled database         edit that swaps
                                                the buffer's
                                                master
==============================================  ================  ======================================

Inputs that the router mended before the wiring check were tried first: the tie net spare_01_low_0
without its wire, a lone ROUTED piece of M6 on it, a lone piece on a new net without pins, the tie net
typed ANALOG without its wire, and M1 to M5 obstructions caging lane 4's AO22x1 spare (26 router
violations, no wiring fault). The router routes or removes any such wire, and leaves a FIXED wire
alone, so the wiring stop guards against a fault that the router does not touch.

On the layout of release 1.6 the stage counts 0 wiring faults and 0 router violations, and ``make
final`` with the new stage gave the final DEF 96fef9d3 and netlist f9efe32d of runs r44 to r46. ``make
views`` then gave the LEF ac3e2620, the SS Liberty 46b5cdff and the hand-off netlist a97a82f0 of run
r46.

2 Windows of the change
=======================

The deck's inputs show the windows as the die cut into 24 columns of 9.8325 um and 16 rows of
9.9225 um, each input holding the shapes of its window and about 0.6 um around it.
``scripts/drc_windows.py capture`` reads the window of each input from the median of its shapes'
centres while the run works, and its ``cover`` lists every window that a wire, via or patch of the 76
nets, or a spare's outline, touches or comes within 0.1 um of, from the final DEF and the change
stage's list of nets and spares (r47/metal_fix_changes.txt). The change touches 49 windows, in columns
2 to 18 and rows 1 to 6 of the lane band. In each draw the 77 captured windows were distinct and equal
in number to the count in the run's report, and each input found on a window of the change had at least
76% of its shapes centred inside that window.

The drc group of the 1.0 GHz grade ran alone (``--only drc``) with no seed and with seeds 1 to 15.
Every draw passed the group: 3 of 3 items, no marker in a rule outside those that stock blocks break,
and 39,225 to 45,156 markers in those rules (r47/drc_draws.txt). The table below gives how many of the
change's 49 windows each draw ran.

=======  ==========  =======  ==========  =======  ==========  =======  ==========
draw     windows     draw     windows     draw     windows     draw     windows
=======  ==========  =======  ==========  =======  ==========  =======  ==========
none     23          4        21          8        20          12       16
1        16          5        19          9        18          13       23
2        17          6        18          10       20          14       20
3        20          7        15          11       15          15       27
=======  ==========  =======  ==========  =======  ==========  =======  ==========

The 16 draws ran all 49 windows, each one to eleven times. The draw of every sign-off run ran 23 of them,
and ``make drc-windows-test``, its listing alone, fails on the other 26. The windows that hold little
logic are drawn less often: window (5, 6), at x 49.2 to 59.0 um and y 59.5 to 69.5 um, where two
nets of lane 6 run along y = 60.6 to 60.8 um, ran first in draw 14. The draw of no seed with seeds 1,
8, 10 and 14 covers all 49, and ``make drc-windows`` runs those five (DRC_DRAWS). Every window with
the draws that ran it and the markers by rule that the first of them found there is in
r47/drc_windows.txt.

Draws 1 and 2 were run twice, on GDS files merged from two builds of the same final DEF, and gave the
same windows and marker counts both times. Draws 6 to 15 ran on the GDS of the build that checked the
final DEF above.

3 CI
====

After the draws, .ci/run on a fresh clone of commit 822745a, with an empty HOME and alone on the
machine, passed 6 of 6 steps in 6 min 45 s (r47/ci.txt), against 16 min 52 s on the release commit in
run r46. The bench group took 313 s and the early sign-off of both grades 307 s, against 616 s and 763
s in run r46.

4 Verdict
=========

Every window that the change of release 1.6 touches has been checked by the sign-off DRC deck, with no
marker outside the rules that stock blocks break. No change to the layout was needed, and the release
stays the layout of release 1.6 (commit 8fe1541, run r46). The run did not rerun the other sign-off
groups, whose inputs are unchanged.
