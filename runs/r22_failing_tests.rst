======================================================
Run r22: bench runs failed_pairs and former on 1.2 RTL
======================================================

Two bench runs were added at commit 1863167, whose RTL is that of release 1.2 (commit 290f57e). Run
failed_pairs holds the interval after header-only results to the bound and to the schedule, and it
fails on this RTL. Run former reaches three rounding corners that let mutants 4, 5 and 106 survive
runs r13 to r21, and it passes. The bench group and the mutant group of the sign-off command were run
with ``-j 6``, and ``make bench THREADS=6`` ran every run in the simulator. Coverage, gatesim and the
layout were not run.

1 Interval after header-only results
====================================

Run failed_pairs sends workload_1, a short packet (framing), an order of 0 (TUSER), workload_2 and
workload_3, then three faults in a row (a TUSER change, a long packet and beam 192) and the good
detections resume_8 (d = 8) and order_5. Input is back to back and m_axis_tready is held high. Every
interval is checked against the schedule model, every interval of a good detection against the bound
of 28,000 cycles, and every result beat against the reference model. The run reported the lines below.

.. code-block:: text

   interval: case 3 id 0102 order 8 flags 00, 28395 cycles, schedule model 27626
   BENCH FAIL at 140400.500 ns: case 3: detection interval 28395 cycles, limit 28000
   interval: case 7 id 0306 order 4 flags 02, 771 cycles, schedule model 3
   interval: case 8 id 0801 order 8 flags 00, 28392 cycles, schedule model 27626
   BENCH FAIL at 140400.500 ns: case 8: detection interval 28392 cycles, limit 28000
   intervals: 6 of 9 equal to the schedule model

The misses are listed below. Each good detection after a group waits for its packet, which enters its
bank only once the first header-only result of the group is committed, so its interval adds the 768
input beats less the few cycles of the header-only results. The third header-only result of the
triple waits for its own packet in the same way.

======  ============================  ========  ========  ========  ==========  =============
case    detection                     measured  schedule  bound     over bound  over schedule
======  ============================  ========  ========  ========  ==========  =============
3       workload_2 after two faults   28,395    27,626    28,000    +395        +769
7       beam_192, third fault         771       3         none      n/a         +768
8       resume_8 after three faults   28,392    27,626    28,000    +392        +766
======  ============================  ========  ========  ========  ==========  =============

The results came out in the order of the packets, and every beat, headers included, equalled the
model's. The other six intervals, the header-only ones of the first faults among them (25 and 3
cycles), equalled the schedule. The run is meant to pass once the RTL lets the good packet in while
the header-only results wait, and it stays in the bench as a listed miss until then.

2 Rounding corners and mutants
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

The mutant group (``signoff run signoff/kanjira_doa.toml -j 6 --only mutants``) was run on the same
commit with run failed_pairs taken out of design.json for the run alone, because the group refuses a
bench whose runs fail without a mutant. Its results beside those of runs r20 and r21 are listed below.

========  ==============  =============  ================================================
mutant    r20, r21        r22            run that catches it, or the reason it survives
========  ==============  =============  ================================================
4         survived        caught         former (y_saturated header, e_R)
5         survived        caught         former (lane_lead header, r = 2 for r = 1)
106       survived        caught         former (round_sticky, Psi beat 1)
19        survived        survived       equivalent, below
25        survived        survived       equivalent, below
all       26 of 30        28 of 30       bar 26
control   19 of 20        20 of 20       bar 14
========  ==============  =============  ================================================

Mutant 19 stops the reset-stretch counter at 26 instead of 24. The counter is read only by its own
hold and by the comparison with 23 that ends the reset, and both stopping values lie above 23, so the
reset ends in the same cycle and no output can differ once rst_n has been applied. Mutant 25 clears the
round enable of the covariance. That enable feeds only the lane's saturation flag and a valid output
that nothing reads, and no covariance word can saturate. With b = bitlen(P_Y) a sum of 32 products is
at most 32 (2^b - 1)^2, which leaves the word at most 2^17 - 2^(18 - b) before rounding when e_R > 0
and at most 127,008 when e_R = 0. The solve sequencer also ignores the flag while it is idle, as it is
during the covariance. Both stay survivors.

3 Bench time
============

The times of the bench are listed below. The sign-off command sums the simulators' wall times of the
runs, which it runs side by side, so its figure moved between 4.5 and 8.7 s with the load of the
machine (load average near 18).

===============================  =============  ================  ========
measure                          9 runs (base)  11 runs (r22)     limit
===============================  =============  ================  ========
simulated time, all runs         1,051 us       1,291 us          none
summed run time, bench group     4.4 s          4.5 to 8.7 s      40 s
bench group, wall                26 s           28 s              none
make bench THREADS=6, wall       12.7 s         18.3 s            none
mutant group, wall               315 s          294 s             none
===============================  =============  ================  ========

4 Not covered
=============

The coefficient former's saturation flag of design review finding A3 has no run. The flag is read only
by the solve sequencer, for the A and B entries and for the row multipliers of the elimination. An A or
B entry is a sum of products of two F columns, whose magnitude cannot exceed the largest diagonal sum D
(Cauchy-Schwarz), and D is below 2^(17 + v), so no entry is longer than the former's window. A row
multiplier is M[i][k] q_k, below 2^34, which the former never clamps at f_min = 0 because s_k is at
most 16. The projection can reach the case with an uploaded table, but its flag is not read. Coverage
and gatesim were not run on the new runs.
