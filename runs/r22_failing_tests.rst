=====================================================
Run r22: failed packets, fault records and the former
=====================================================

Two bench runs were added at commit 1863167, whose RTL is that of release 1.2 (commit 290f57e). Run
failed_pairs holds the interval after header-only results to the bound and to the schedule, and it
fails on this RTL. Run former reaches three rounding corners that let mutants 4, 5 and 106 survive
runs r13 to r21, and it passes.

The snapshot input then received a fault record for each bank (commit 34d2f52, after a first version
with one record at commit 67d31e5), and the bench grew at commits 612f647 to 3b449c9. Run
failed_pairs now also sends the design review's good, failed, good, failed, failed, good and checks
the fault records at the ports under HOLD. Run compute_reset applies a reset while a record holds a
failed packet. A unit testbench checks the coefficient former against the reference model. Every
addition was run on three RTL versions: release 1.2 (commit b7dd4b2), the single record (commit
67d31e5) and the record for each bank (commit 34d2f52). The older two were scratch copies of rtl/
beside the bench of this commit. ``make bench THREADS=4`` and
``signoff run signoff/kanjira_doa.toml -j 4 --only design,bench,coverage,mutants`` were run on
commit 3b449c9 with the RTL of 34d2f52. Gatesim and the layout were not run.

1 Interval after header-only results
====================================

Run failed_pairs sends workload_1, a short packet (framing), an order of 0 (TUSER), workload_2 and
workload_3, then three faults in a row (a TUSER change, a long packet and beam 192) and the good
detections resume_8 (d = 8) and order_5. Cases 10 to 14 follow order_5 with tuser_last (failed),
workload_2, order_9 and order_0 (both failed) and workload_3, so that order_5 to workload_3 form the
review's good, failed, good, failed, failed, good. Input is back to back and m_axis_tready is held
high. Every interval is checked against the schedule model, every interval of a good detection
against the bound of 28,000 cycles, and every result beat against the reference model. On the RTL of
release 1.2 the run reported the lines below.

.. code-block:: text

   BENCH FAIL at 196474.500 ns: case 3: detection interval 28395 cycles, limit 28000
   BENCH FAIL at 196474.500 ns: case 7: detection interval 771 cycles, schedule model 3
   BENCH FAIL at 196474.500 ns: case 8: detection interval 28392 cycles, limit 28000
   BENCH FAIL at 196474.500 ns: case 14: detection interval 28395 cycles, limit 28000
   intervals: 10 of 14 equal to the schedule model

Release 1.2 has no fault record. Each good detection after a group waits for its packet, which enters
its bank only once the first header-only result of the group is committed, so its interval adds the
768 input beats less the few cycles of the header-only results. The third header-only result of the
triple waits for its own packet in the same way.

The single record of commit 67d31e5 takes a failed packet only at the packet's end. In the review's
sequence tuser_last moves to the record, but order_9 ends while tuser_last is still there, because the
core commits tuser_last only after order_5. order_9 then keeps its bank until it is committed itself,
after workload_2, and workload_3 waits for that bank. The triple of cases 5 to 7 fails in the same way.
With a record for each bank order_9 moves to its bank's record as soon as tuser_last is committed,
and workload_3 is complete in its bank in time. The intervals that miss are listed below.

======  ============================  ========  ========  ========  ========  ========
case    detection                     schedule  bound     1.2       67d31e5   34d2f52
======  ============================  ========  ========  ========  ========  ========
3       workload_2 after two faults   27,626    28,000    28,395    27,626    27,626
7       beam_192, third fault         3         none      771       3         3
8       resume_8 after three faults   27,626    28,000    28,392    28,395    27,626
14      workload_3, review's case     27,626    28,000    28,395    28,395    27,626
======  ============================  ========  ========  ========  ========  ========

Every result beat equalled the model's on all three versions, headers included. On commit 34d2f52 all
14 intervals equal the schedule model.

2 Fault records at the ports
============================

Once cases 0 to 14 have drained, run failed_pairs sets HOLD and sends tuser_change (768 beats, failed),
the one-beat packet single and order_1. The last beat of tuser_change is transferred at edge a. Its
record is free, so by the interface document (section 3.2) the bank is free from edge a + 4,
s_axis_tready rises at edge a + 5, and order_1, which waits for that bank behind single, has its first
beat transferred at edge a + 6. The run checks that edge exactly. With both packets in their records
and order_1 complete, STATUS must read IDLE, HOLD and both bank bits (one of them for its record
alone, section 6 of the interface document). Once HOLD is cleared and both header-only results are
committed, STATUS must read the bank bit of order_1 alone. The results are listed below.

========================  ===============================  =========================================
RTL                       first beat of order_1            STATUS
========================  ===============================  =========================================
34d2f52                   a + 6                            as stated
67d31e5                   a + 5, one edge early            as stated
1.2                       none while HOLD is set           000001 instead of 000008 after the records
========================  ===============================  =========================================

On commit 67d31e5 the record takes the packet at edge a + 3 and tready rises at a + 4. On release 1.2 the failed packet keeps its bank until
the core commits it, which HOLD prevents, and the run reports ``input stalled at beat 11853``.

3 Compute reset with a held record
==================================

Run compute_reset ends with order_1 in its projection, tuser_change in the other bank's record and
single waiting for order_1's bank. STATUS must then show both bank bits, and ERRORS the TUSER error.
After a reset of 10 cycles STATUS must read IDLE alone and ERRORS and DETECTIONS 0, as the
specification's reset section states (both banks empty, counters at reset values). single and order_2
are sent next, and they must give exactly their own results. The step passes on all three versions,
because none keeps a record over a reset. It was seen to fail on a scratch copy of commit 34d2f52
whose fault records had no reset, run in Verilator, which starts the records at zero: the stale record
gave the header-only result of tuser_change (``unexpected result beat 0000001334280303``) ahead of
single, and no earlier step of the run failed.

4 Rounding corners and mutants
==============================

Run former sends round_sticky and lane_lead on the nominal table, then holds the datapath, uploads the
table of run weights and sends y_saturated. The case generator asserts that each scene reaches its
corner, and each assertion failed on a scene moved off it.

- round_sticky: beam 0 has the weight pair (65536, 0) on every channel, so a Yr word is 2^16 times the
  sum of the I samples of a snapshot, which is set to 192 modulo 512. At e_Y = 24 the total lies 0.75
  above an even word with its lowest one on bit 22, which only the former's sticky bit rounds up.
- lane_lead: one target 4.1 beams above c makes element 12, in lane 4, the longest of every column of
  R. One restart from a column at t = 1 is rejected with 1 bit left in w, and only the source length
  of lane 4 keeps it rejected.
- y_saturated: on the uploaded table beam 0 has the weight 2^17 - 1, and a target there saturates 13
  Y words.

The mutant tallies of runs r20 and r21, of the first draft of this record and of the sign-off command
on commit 3b449c9 are listed below. The draft ran the mutant group on commit 1863167 with run
failed_pairs taken out of design.json, because the group refuses a bench whose runs fail without a
mutant.

========  ==============  =============  =============  ========================================
mutant    r20, r21        draft          3b449c9        run that catches it, or the reason
========  ==============  =============  =============  ========================================
4         survived        caught         caught         former (y_saturated header, e_R)
5         survived        caught         caught         former (lane_lead header, r = 2 for r = 1)
106       survived        caught         caught         former (round_sticky, Psi beat 1)
19        survived        survived       survived       equivalent, below
25        survived        survived       survived       equivalent, below
all       26 of 30        28 of 30       28 of 30       bar 26
control   19 of 20        20 of 20       20 of 20       bar 14
========  ==============  =============  =============  ========================================

Mutant 19 stops the reset-stretch counter at 26 instead of 24. The counter is read only by its own
hold and by the comparison with 23 that ends the reset, and both stopping values lie above 23, so the
reset ends in the same cycle and no output can differ once rst_n has been applied. Mutant 25 clears the
round enable of the covariance. That enable feeds only the lane's saturation flag and a valid output
that nothing reads, and no covariance word can saturate. With b = bitlen(P_Y) a sum of 32 products is
at most 32 (2^b - 1)^2, which leaves the word at most 2^17 - 2^(18 - b) before rounding when e_R > 0
and at most 127,008 when e_R = 0. The solve sequencer also ignores the flag while it is idle, as it is
during the covariance. Both stay survivors.

5 Unit testbench of the coefficient former
==========================================

The former's saturation flag of design review finding A3 is read only by the solve sequencer, for the
A and B entries and for the row multipliers of the elimination, and no input at the ports reaches it
there. An A or B entry is a sum of products of two F columns, whose magnitude cannot exceed the largest
diagonal sum D (Cauchy-Schwarz), and D is below 2^(17 + v), so no entry is longer than the former's
window. A row multiplier is M[i][k] q_k, below 2^34, which the former never clamps at f_min = 0
because s_k is at most 16.

The unit testbench (tb/kdoa_coefficient_tb.sv) therefore drives the former alone. tests/gen_cases.py
writes 6,550 vectors from the model's coefficient(), with 17-bit words in the narrow mode of the
projection, at the settings of scale, f_min and f_max that the sequencers use. For every length of
the total the quotient is aimed at both ends of the word and the remainder at each rounding case, and
the A3 total -262,145 (scale -1, f_min = f_max = 0) is among them. The generator asserts that each end
of the narrow and of the wide word is reached at least 20 times exactly and 20 times by saturation,
and the assertion failed on a first sample that had only 15 exact largest narrow words. The testbench
checks mantissa, fraction, length and flag, and that the coefficient register holds in idle cycles,
which failed on a copy of the former without its hold. The results are listed below.

==========  ===================================================================================
former      result
==========  ===================================================================================
34d2f52     BENCH PASS, 6,550 vectors, 2,709 of them saturated, in the simulator and in Verilator
1.2         33 vectors fail: the smallest word reached by rounding is flagged as saturated
==========  ===================================================================================

The 33 vectors are 17 wide ones (10 of the solve's products, 4 of the elimination and 3 of the
Lanczos dot products) and 16 narrow ones of the projection. The first of them and the A3 vector read as
below.

.. code-block:: text

   vector 111: total -17179869185 scale -17 f_min 0 f_max 0 narrow 0 gave -131072/0/35/1,
               expected -131072/0/35/0 (mantissa/fraction/length/saturated)
   vector 1344: total -262145 scale -1 f_min 0 f_max 0 narrow 0 gave -131072/0/19/1,
               expected -131072/0/19/0 (mantissa/fraction/length/saturated)

The sign-off command runs such a testbench only as an ``[[extra_bench]]`` of its configuration. A copy
of signoff/kanjira_doa.toml with the unit testbench as an extra bench passed ``signoff validate`` and
``--only bench,coverage,mutants``. The bench group ran the eleven runs of design.json alone. The
coverage and mutant groups built and ran the unit testbench beside them, and counted it, but each
stated that its figure by the design's own bench alone is what binds at a release. With the 1.2 former
in a scratch copy of the project, the coverage group failed on the unit testbench's BENCH FAIL. Gatesim
was not run, and the command's help counts an extra bench for coverage and mutants only. The unit
testbench adds lines 137 to 139 of kdoa_coefficient.sv to the coverage (the largest word reached by
rounding up), which the design's bench does not reach, and the mutant draw of this commit holds no
mutant that only the unit testbench catches. The configuration in the repository does not list it yet.

6 Bench time and coverage
=========================

The times of the bench are listed below. The sign-off command sums the simulators' wall times of the
runs, which it runs side by side, so its figure moves with the load of the machine.

===============================  =============  ================  ================  ========
measure                          9 runs (base)  11 runs (draft)   11 runs, 3b449c9  limit
===============================  =============  ================  ================  ========
simulated time, all runs         1,051 us       1,291 us          1,399 us          none
summed run time, bench group     4.4 s          4.5 to 8.7 s      5.7 s             40 s
bench group, wall                26 s           28 s              83 s              none
make bench, wall                 12.7 s         18.3 s            17.8 s            none
mutant group, wall               315 s          294 s             402 s             none
===============================  =============  ================  ================  ========

The draft ran with 6 threads and commit 3b449c9 with 4. Runs failed_pairs (221 us) and compute_reset
(120 us) grew by the cases above. The unit testbench simulates 7 us and runs in 0.02 s. Coverage on
commit 3b449c9 was 99.05% of lines (2,504 of 2,528) and 97.76% of branches (1,048 of 1,072), against
bars of 90%, without the unit testbench.

7 Not covered
=============

The exact edge a + 3 at which a bank bit of STATUS rises cannot be seen through the ring, and only
stable values are read. The move of a failed packet whose record is taken, which the interface
document times only as "then", is checked only through the intervals. The saturation flag of A3 is
checked on the former alone, and no run at the ports reaches it. Gatesim was not run on the new cases.
