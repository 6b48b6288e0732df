============================
Kanjira-DOA known weaknesses
============================

1 State of the design
=====================

Release 1.6 is the layout of release 1.5 (commit 48911f6) with the lanes' rounding fix made in the metal
layers alone, and is signed off at 1.0 GHz and at 1.1 GHz. Run r45 built it with --record from a clean
clone for each grade and passed every group of the sign-off command in both modes at every corner in
each grade, the frozen group against the layout of release 1.5, the lock check and the locked goals
included. The project's own checks passed at each grade's period: lane report, clock insertion and skew,
Vt policy and SLVT share, scan shift through all 17 chains, four-state reset check and view check with
each grade's constraints. ``make checks-test`` has seen each of these checks fail on a bad input, and
``make doc-check-test`` has seen the document check fail on a malformed table and a lost include.
signoff/pending is empty. Release 1.5 passed its release bars in run r41, and release 1.6 (commit
8fe1541) passed them in both grades in run r46, with the figures of run r45, and commit 822745a, which
adds the change stage's stops, passed them in run r48 with the same layout and figures. The sign-off DRC
deck has run on every window that the change of release 1.6 touches, over the 16 draws of run r47
(section 5.5).

The changes of release 1.6 and their review are in the design review, section 11, those of release
1.5 in section 9, and those of earlier releases in sections 4 to 8.

The items below are known and stated rather than hidden. Each names the run or the review finding that
shows it.

2 Equivalence
=============

Four kinds of equivalence run judge the netlists of the layout. Every one of them holds scan_en at 0
and leaves the 17 scan outputs uncompared, since the chains are stitched in the layout, so scan shift
rests on the scan-shift simulation through every chain (``make scan-shift``). The SRAM macros are
compared at their pins. The table below gives what each run compares, what it proves in full and what
it leaves to simulation or does not judge.

==========================  ============================  ==============================  ============================
run                         compares                      proves in full                  rests on simulation or is
                                                                                          not judged
==========================  ============================  ==============================  ============================
sign-off, equiv group       the final netlist with the    every compare point, register   nothing in functional mode.
                            synthesized netlist,          by register (run r39, 6 of 6    An undecided point fails
                            register by register from     items in each grade). On the    the group
                            matching start states         changed layout of release 1.6
                                                          against the synthesis of the
                                                          fixed RTL, 6 of 6 in the 1.0
                                                          GHz grade (run r44)
sign-off, rtl group         the final netlist with the    48,094 of 48,534 compare        440 compare points
                            RTL of design.json,           points in each grade (run       (u_config.response_data[10],
                            register by register from     r39, 7 of 7 items)              [11], [12] and 437 more) on
                            matching start states                                         random simulation
view check, own check       the hand-off netlist with     the whole netlist from reset,   glitches and clock-domain
(``make view-check``)       the RTL                       which passes only on a full     crossings, which the
                                                          proof (run r39, both grades).   crossings group covers in
                                                          The same job on the final       structure
                                                          netlist of release 1.6 ended
                                                          EQUIVALENT (run r44)
CI (``make ci-equiv``)      the placed netlist with the   as the view check (CI of        as the view check
                            RTL                           commit 1309db6)
==========================  ============================  ==============================  ============================

The note of the rtl group in the release run r46 reads as follows, the same in both grades (runs/r46).

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 4989 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 12 more
           note: not a full proof: 442 of 48534 compare points rest on 20000 random cycles (u_config.response_data[10], u_config.response_data[11], u_config.response_data[12] and 439 more)

The command states that such points rest on 64 random runs of 20,000 cycles. It lists them all in
points.txt in the check's folder, which runs/r46 does not keep, so only the three named in the note are
known by name. The rtl group has left such a remainder at every release, as the table below shows from
each release run's log.

=======  =====  ===========  ==============
release  run    points left  compare points
=======  =====  ===========  ==============
1.0      r11    447          52,329
1.1      r15    322          47,259
1.2      r21    348          47,259
1.3      r28    336          47,445
1.4      r36    351          47,493
1.5      r39    440          48,534
1.6      r46    442          48,534
=======  =====  ===========  ==============

The points that the rtl group leaves are proved from reset by the view check, which compares the
hand-off netlist, written from the same final database, with the RTL and leaves no remainder. The equiv
group proves the final netlist equal to the synthesized one, also with no remainder. No equivalence run
judges scan mode, glitches or the clock-domain crossings, which rest on the scan-shift simulation and
the crossings group. The tool notes (tools/README.rst, section 4) give the settings of the project's
own job.

3 Verification
==============

3.1 Mutants
-----------

The mutant draw of release 1.5 catches 28 of 30 and 20 of 20 (run r39), one fewer than release 1.4's 29
of 30, so that target is missed. The new survivor, mutant 3, holds bit 42 of a lane's beyond_wide mask
at 0 in the new shift stage. It changes the saturation only for a negative accumulator whose complement
is exactly 43 bits long, rounded in the wide format at a shift of at most 24 with its 17-bit window all
ones and the round bit set, which no locked vector gives. The review proved the new stage's logic equal
to release 1.4's by a SAT check, so the design is right and the locked bench cannot be given the case.

A unit bench of the lane's round path (tests/benches/lane/kdoa_lane_tb.sv, added after the release
commit and run by ``make bench`` and as an extra bench of both grades) catches the same change by hand.
Its directed cases at that boundary fail on a copy of kdoa_lane.sv with the bit held at 0. The sign-off
command's mutant run still lists mutant 3 as a survivor with that bench (CI on commit 1309db6), because
its mutant lies in the instance g_lane[3] of the block and the unit bench runs a lane of its own, so the
figure stays 28 of 30.

Mutant 19 survives as in earlier releases. It stops the reset-stretch counter at 26 in place of 24, and
no output differs once rst_n has been applied.

3.2 Mutants of earlier releases
-------------------------------

The bench runs former and failed_pairs of release 1.3 catch mutants 4, 5 and 106, which survived every
earlier release (run r22).

3.3 Power-only enables
----------------------

Each enable of run r33 can be widened, or given back a dropped term, without any change at the ports,
so a mutant of that kind survives the locked bench by nature. The sign-off draw of run r39 held none of
them, but a later draw may. A simulation assertion in kdoa_lane.sv checks that every lane write also
rounds, on which the round path's enable relies.

3.4 Sequencer evidence
----------------------

The sequencers' registered operand fields rest on the locked bench, on an induction over matched
points, a bounded check of 32 cycles that never leaves setup, and the review's lockstep runs of old and
new RTL under the bench with injected resets (design review, F3). No formal proof of the sequencers
covers a whole detection.

3.5 Unit bench of the coefficient former
----------------------------------------

The coefficient former's saturation flag (design review, A3) is fixed and checked by a unit bench of the
former (tb/kdoa_coefficient_tb.sv), since no port shows the flag. The sign-off command counts that bench
for coverage and mutants alone, and not at a release, so its bench and gatesim groups do not run it.
``make bench`` runs it after the block's runs.

3.6 Front ends of the mutant runs
---------------------------------

The mutant runs read the RTL through another front end, which read two lines of the solve otherwise than
the simulators until commit 0c61f23. Synthesis numbered the elements of one-bit unpacked arrays otherwise
than the RTL check until commit 22a8f81 (runs r12 and r13). Other constructs of that kind may remain
where no check reaches them.

3.7 Duration of the checks' bad inputs
--------------------------------------

``make checks-test`` takes about 25 minutes (25 min 15 s on the layout of run r20), because the
equivalence of the netlist with two swapped outputs ends only at its time-out, as undecided. A netlist
with an inverted output now ends with a difference found, about 5 minutes in.

3.8 Lane equivalence below a shift of 49
----------------------------------------

That the fixed lane equals release 1.5's at shifts up to 48 is proved for one cycle from any common
register state with the shift and its thermometer registers bounded (``make lane-equiv-48``, a SAT
check of the open synthesis tool). The team's equivalence checker was tried from reset with the shift
input bounded and gave no answer within 758 s and 1,378 s (``make lane-equiv-48-reset``, which stays
in as a failing check), because the lanes agree only through the bound on registers that have no
reset. That the shift stage only ever reads registers loaded from a bounded shift rests on the
written argument of run r42, not on a proof.

4 Function
==========

4.1 Former's rounding at large shifts
-------------------------------------

The coefficient former rounds a negative total to -1 at a right shift of 53 or more, where the rule of
specification section 3.2 gives 0, because its round bit is masked there. Above a shift of 110 its
7-bit window shift wraps (-8192 for a total of -1 at 115). Its shift field carries -256 to 255, but no
sequence gives it a right shift above 51, so no detection reaches the fault (run r42, design review,
section 11, G1). Release 1.6 leaves the former as it is, since its change is made in the lanes' metal
layers alone.

4.2 Reciprocal at m = 0
-----------------------

The divider's first step reads its registered multiples before they are loaded when the mantissa is 0.
Its quotient and shift are forced to 0 and stay exact, and the four-state check passes, but the unit's
own remainder holds a stale or unknown word (design review, F1).

4.3 Lane count
--------------

The projection shares each weight table read among four lanes, so the RTL accepts LANES = 8 alone. Run
r01 chose 8, which the requirement's range of 6 to 12 admits, but the lane count can no longer be
changed by the parameter. The reference model and the case generator still compute the schedule at 6
and 12 lanes.

4.4 Restart budget
------------------

Every detection stays within 28,000 cycles because restarts are bounded by a budget of 26 units
(specification, section 3.8), which leaves 7 cycles of margin. The budget limits how far restarts reach.
A target not coupled to the column of p_0 is found only within about 4 beams of c, so some inputs that
the column order alone would have resolved now end with the rank flag. The faster matrix-vector product
that would widen the margin (each entry of R read once for two products) was not built. The 8-bit loss
rule is not a rank test. Seven well-separated targets at d = 8 accept an eighth, nearly dependent vector
and restart only when clustered.

4.5 Input-bound interval
------------------------

Each bank has a fault record, so up to three failed packets in a row behind a detection leave the next
good packet complete in its bank. After four or more in a row it enters its bank only once the first of
them is committed, and its interval then includes most of its 768 input beats (28,394 cycles in a trial
simulation of the design review, finding D2). No finite number of records removes the case. A
header-only result that follows failed packets into an idle core can come one cycle later than the
previous result's beats plus 2 (finding D6).

4.6 Result words in the basis macro
-----------------------------------

A BASIS_DATA read during a drain, or an m_axis stall long enough to meet the next basis record, delays
the remaining beats by one cycle per collision (specification, sections 4 and 8). The result output
reads the macro again in every cycle that m_axis stalls.

4.7 Coefficient latency
-----------------------

The coefficient latency counts the reorthogonalization coefficients of the Lanczos phase (5 cycles).
The solve's own coefficients reach the lanes over the data bus in 7 cycles.

5 Layout and timing
===================

5.1 SRAM clock pins
-------------------

The tree is earlier than in release 1.4 by about 40 ps, and the SRAM branch's feeds, chosen at the tree
stage on the registers' mean arrival, put the SRAM clock pins at 257.3 to 301.7 ps at SS against the
registers' 271.5 to 297.4 ps (run r39). They count in the insertion delay and skew, which meet their
targets (301.7 ps and 53.5 ps), and hold into the SRAMs passes, but two snapshot SRAMs are clocked up
to 14 ps before the earliest register.

5.2 Layout spread
-----------------

Small RTL changes move synthesis' choices across the design, and the slack of one class moved by about
30 ps between netlists of equal structure (the multiplier's trials). The margin of +49.9 ps at 1.1 GHz
(run r39) is about twice the +20 ps kept for late changes.

5.3 Size
--------

Release 1.5 has 60,730 synthesized and 73,588 placed cells, against the first estimate of 50,000 that
the planned size of about 57,000 replaced (runs r12 and r39). The 347 new flops and the synthesis for
909 ps added 2,333 synthesized cells.

5.4 Threshold voltage
---------------------

The policy allows flops at regular Vt, but the floorplan repair made no Vt pass in releases 1.4 and 1.5,
so the flops are LVT (15,595) and SLVT (222), except the 46 spare flops, which a later repair swapped to
regular Vt (integration notes, section 8.1).

5.5 Spare cells
---------------

Release 1.6 takes 24 of the 598 free spare gates into use, an INV, an OAI21 and an AO22 for each lane
(run r44), which leaves 574 gates and all 46 spare flops free. Larger fixes do not fit. Those of release
1.3 needed 62 flops and 182 multiplexers, and 106 cells found no free spare of their function and 189
more stood beyond 40 um (run r24), so releases 1.3 to 1.5 were new layouts. A fix that takes a spare
flop into use must also put it on a scan chain, or the floorplan check fails it as a flop without scan.
The two flops of the cluster beside the ring node (08) are clocked by ring_clk.

The sign-off DRC deck runs on a fifth of the die's windows in each run, and the draw of every sign-off
run reaches only 23 of the 49 windows that the change of release 1.6 touches. Run r47 ran the drc group
in 16 draws and so reached all 49, with no marker outside the rules that stock blocks break, but a later
change needs its own draws (``make drc-windows``, integration notes, section 8.5). The windows are found
from the deck's inputs while the run works, since the run removes them and its report gives only their
count. The change stage's wiring stop was seen to fail only on a wire of type FIXED, which the router
leaves alone: every other wiring fault tried in run r47 was mended by the router first.

5.6 Floorplan finding B1
------------------------

Floorplan finding B1 is not fixed as planned. The lanes and spine are placed without fences, which cost
109 ps of placed slack when tried again (run r12).

5.7 SRAM timing
---------------

SRAM timing uses typical-only views with a 10% derate, so paths through the SRAMs are estimates.

5.8 Margins of the change round and the view check
--------------------------------------------------

The change round times hold at SS, TT and FF on its own extraction, whose reference for input ports
differed from the sign-off command's by 14 ps (run r12), so it holds inputs to a 20 ps margin (15 ps
until run r25, where an input read 10.9 ps at sign-off). The view check allows the Liberty's
clock-to-output up to 0.5% later than the layout's own timing, which the layout tool writes at nominal
delay.

6 Hand-off, power and build
===========================

6.1 One Liberty set
-------------------

The hand-off has one Liberty set, written with the 1.1 GHz grade's constraints. Its arcs do not depend
on the period, but its minimum-period figure is that grade's. The views hold the constraints of each
grade and mode.

6.2 Power sources
-----------------

The [power] sources are the project's assumed bump grid (43.2 x 54 um a rail, a 16 um pad over one
strap, written by scripts/bump_grid.py from the fixed outline), not a bump plan from the SoC. Macro power
is only what the SRAM views state.

6.3 Dry runs
------------

``make -n signoff`` runs the sign-off command, because its recipe holds a recursive make call, so a dry
run of it is not one. The same holds for ``make -n`` and ``make -q`` of any target that needs the base
(final, gds, views, checks and the clock targets): the base's recipe calls make, and under -q its own
check fails, so it removes build/base and builds it again. In run r46 such a call in the run's clone
rebuilt the base during the sign-off, and the run was started again (runs/r46_release.rst). A query of
the build's state must use ``make base-check`` or read the files, and never -n or -q.

7 Closed in release 1.6
=======================

Releases 1.4 and 1.5 rounded a negative word to -1 where a lane's shift was 49 to 63 and the rule gives 0
(design review, F4). Release 1.6 fixes the lane's round path in the RTL and in the metal layers of the
layout of release 1.5. The lane unit bench passes at every shift from 0 to 63 in both formats and fails
on the lane of release 1.5, and the fixed lane equals that of release 1.5 at every shift up to 48 (run
r42). The changed layout's netlist passed the equivalence group against the synthesis of the fixed RTL
(run r44).
