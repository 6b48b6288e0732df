=======================================
Run r42: lane rounding at every shift
=======================================

Release 1.6 fixes the lane's round path at shifts of 49 to 63, where a negative word kept the shifter's
-1 and the rounding rule of section 3.2 of the specification gives 0 (design review, F4). The fix adds
``input_sign & shift_below[48]`` to the round-up term (commit 6d9496c). This run shows the lane unit
bench passing on the fixed lane, failing on the lane of release 1.5 (commit 48911f6), and the fixed lane
equal to release 1.5's wherever the shift is at most 48. All runs were made on commit 6264bbe with
three threads.

1 Lane unit bench
=================

The bench now draws every shift from 0 to 63 in both formats. At each shift and format it rounds zero,
plus and minus one, the accumulator's extremes (2^47 - 1, 2^47 - 2, -2^47 and -2^47 + 1), words one
below, at and one above half a unit over the quotients -3 to 2, words around the largest and smallest
result of the format and one past each, and six random words, wherever the accumulator can hold them.
That gives 4,153 cases, with 17 or more at each of the 128 shift and format pairs. The boundary cases of
release 1.5 and random words of every length fill the rest of the 8,192. A scratch copy of the bench
wrote its cases to a file, and the model's shift_round and saturate gave the same value and saturation
flag for all 8,192, 1,162 of which are exact ties.

``make bench THREADS=3`` passed every run in 70 s. The lane bench's lines are below.

.. code-block:: text

   == kdoa_lane_tb +seed=1
   lane round path: 8192 cases, 4153 of them drawn at every shift from 0 to 63 in both formats, seed 1, clk period 1.000 ns
   lane round path: 8192 cases checked, 2539 of them saturated
   BENCH PASS

The same bench built by Verilator 5.046 (as the sign-off command runs it) also passed, with its own
random stream. Line coverage of kdoa_lane by the lane bench alone, measured with Verilator's line
coverage, is 172 of 199 lines before and after the change. Every line of the shift and round stages is
reached, and the lines missed are operand sources, samples, accumulator saturation, file writes and the
magnitude detector, which the block's own bench covers. The sign-off's coverage figure binds on the
block's bench alone and was not run again.

2 The bench on other lanes
==========================

``make lane-bench-1-5`` takes rtl/kdoa_lane.sv from commit 48911f6 by ``git show`` into build/ and
runs the bench on it with +keep_going. ``make lane-bench-narrow`` runs it on a copy of the fixed lane
whose new term is limited to the narrow format. Each target passes only when the bench fails, its
first failing case lies at a shift of 49 or more, and the lowest failing shift is 49 or more.

.. code-block:: text

   BENCH FAIL at 16813.500 ns: case 3714: word ffffffffffff shift 49 narrow 0 gave -1, expected 0
   lane round path: 313 results wrong, at shifts 49 to 63
   lane-bench-1-5: PASS, the bench fails on the lane of 48911f6 at shifts of 49 and more alone
   BENCH FAIL at 16813.500 ns: case 3714: word ffffffffffff shift 49 narrow 0 gave -1, expected 0
   lane round path: 160 results wrong, at shifts 49 to 63
   lane-bench-narrow: PASS, the bench fails on the narrow-only fix at shifts of 49 and more alone

Given the fixed lane in place of release 1.5's (``LANE_1_5=6d9496c``), the target failed, because the
bench passed.

3 Equivalence below a shift of 49
=================================

``make lane-equiv-48`` reads both lanes into the open synthesis tool, the old one renamed, with the
clock-gate cell modelled as an AND gate. Every register of both lanes is turned into an input for its
value and an output for its next value (112 register groups), and a miter compares the six outputs and
every next value of the two lanes, for equal inputs and equal register values. A wrapper bounds
round_shift_4 and requires round_above_high_4 and round_above_low_4 to hold its thermometer code, as the
lane loads them. The SAT solver then proves that no assignment makes the lanes differ. Values that
synthesis leaves undefined in the load muxes of registers without a load are taken as 0 in both lanes.

.. code-block:: text

   round_shift_4 at most 48: SAT proof finished - no model found: SUCCESS!
   round_shift_4 at most 63: SAT proof finished - model found: FAIL!
     \shift                                                59        3b        111011
     \u_miter.in_round_input.q                             --        --        100000000000000000000011111111111111111111111111
   lane-equiv-48: PASS, equal at shifts up to 48, a difference found up to 63

The proof is of one cycle from any common state in which round_shift_4 is at most 48. It carries over to
a whole run because the three shift registers are loaded together from the broadcast shift
shared.round_shift_3, and the shift stage's registers load only in the cycle after such a load. With
the bound raised to 63 the solver finds a negative word at a shift above 48 (59 in this run) on which
the lanes differ. Both checks together took 30 s. This one-cycle SAT check stands in for the
equivalence checker, which gave no answer on the same claim (section 4).

4 Equivalence from reset
========================

The equivalence checker was then given the same claim from reset, as ``make lane-equiv-48-reset THREADS=3``
runs it, on commit 7f7137a with the new files. The wrapper scripts/lane_bounded.sv holds the broadcast
shift shared.round_shift_3, the only shift that reaches the round path, to a limit of 48, or of 63 to
pass it through, and passes every other input of the lane unchanged. The reference is release 1.5's lane
in the wrapper, its five lane files taken from commit 48911f6 by ``git show`` and read as RTL. The
checker takes RTL on the reference side alone, so the candidate is the synthesized netlist of the fixed
lane in the same wrapper (7,438 cells, 1,225 of them registers). A second job proves that netlist
against the fixed lane, so that the claim does not rest on synthesis, and it runs only after a pass of
the first. Both designs start from two cycles of rst with scan_en held at 0, and their registers pair
by name or behaviour. The job, the commands and the checker's own lines are in the tool notes, sections
4 and 5.

The three runs are listed below. Run B repeated run A with both lanes' unreset registers powering up
alike, which the checker allows only where the candidate must match every value of an x of the
reference.

=====  ===========  ===================================  ============  ========  ==============================
run    shift limit  settings                             exit status   time      outcome
=====  ===========  ===================================  ============  ========  ==============================
A      48           from reset, search limit 1,200 s     2, no answer  758 s     no relation found, no run from
                                                                                 reset on which the lanes part
B      48           as A, unreset registers alike,       2, no answer  1,378 s   as A
                    search limit 1,800 s
C      63           as A                                 1, differ     24 s      round_value[0] differs, in a
                                                                                 run of 16 cycles from reset
=====  ===========  ===================================  ============  ========  ==============================

In runs A and B the checker paired the registers of the two lanes and left two compare points open,
the next values of shifted_up and saturate_low. They differ exactly where round_above_high_4 and
round_above_low_4 encode a shift above 48. These registers have no reset and load only together with
the shift, so the lanes agree through an invariant: a shift stage that rounds always follows a load of a
bounded shift. That invariant ties a control register to the thermometer code, and is no relation
between paired registers, which is what the checker searches for. Its search from reset found no run
on which the lanes part, and without the bound (run C) it found a difference at once, so the bound alone
decides the two open points.

The checker gave no proof, so the SAT check of section 3 stays the evidence for this step.
``make lane-equiv-48-reset`` stays in as a listed miss, failing while the bounded job ends without an
answer. Run from the committed target (commit da31b7d), it gave exit status 2 after 811 s at a limit of
48 and 1 after 32 s at 63, and failed. The second job was not reached.

.. code-block:: text

   round_shift_3 at most 48: exit 2
   round_shift_3 at most 63: exit 1
   make: *** [Makefile:182: lane-equiv-48-reset] Error 1

5 The former at large shifts
============================

A scratch testbench, not part of the repository, gave the coefficient former a total of -1 at right
shifts of 50 to 56, 100 and 115 (scale set to minus the shift, f_min = f_max = 0). The former gave 0 up
to 52 and -1 from 53, where the rule gives 0, and -8192 at 115, where its 7-bit window shift wraps.
The design review lists this as G1. No sequence gives the former a shift above 51.

.. code-block:: text

   total -1 right 52 -> mantissa 0 saturated 0
   total -1 right 53 -> mantissa -1 saturated 0
   total -1125899906842624 right 53 -> mantissa -1 saturated 0
   total -1 right 115 -> mantissa -8192 saturated 0

6 Results
=========

The results of the run are below.

===============================  ==========================  ==========================
check                            release 1.5 lane            fixed lane
===============================  ==========================  ==========================
lane bench, shifts 0 to 63       313 of 8,192 wrong, at      8,192 of 8,192 right
                                 shifts 49 to 63
equal to release 1.5, shift      proved                      proved
at most 48
equal to release 1.5, shift      n/a                         difference found
at most 63
same from reset, equivalence     no answer (runs A, B)       no answer (runs A, B)
checker, shift at most 48
same from reset, shift at most   n/a                         difference found (run C)
63
===============================  ==========================  ==========================

``make bench`` ran the block's bench runs beside the unit benches, and all passed. Gate-level runs,
the layout and the sign-off's coverage and mutant groups were not run here.

7 Repeated on the second form of the fix
========================================

Commit f8a46dd moved the new term from round_up to the round register alone (design review, section
11; run r44). On that RTL ``make bench`` passed every run and both unit benches, ``make
lane-bench-1-5`` and ``make lane-bench-narrow`` (its edit now made on the line of the new term) each
saw the bench fail at shifts of 49 to 63 alone, with 313 and 160 results wrong, and ``make
lane-equiv-48`` gave the same verdicts as before:

.. code-block:: text

   lane-bench-1-5: PASS, the bench fails on the lane of 48911f6 at shifts of 49 and more alone
   lane-bench-narrow: PASS, the bench fails on the narrow-only fix at shifts of 49 and more alone
   lane-equiv-48: PASS, equal at shifts up to 48, a difference found up to 63

The attempt of section 4 with the team's equivalence checker was made on the first form and was not
repeated; its cause, the shift stage's register states that no bounded shift loads, is the same in
both forms.
