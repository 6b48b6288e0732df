===================================
Run r01: lane count after synthesis
===================================

The plan sets LANES after the first full synthesis to 6, 8 or 12, whichever brings the placed cell
count nearest 50,000, provided the throughput bound holds. The full RTL was synthesized at each lane
count with tools/synth.tcl at the slow corner (RTL of commit bb60cac for LANES = 6 and 12, of commit
1989699 for LANES = 8), and the bench's workload run measured the interval between results at each
count with a copy of the top whose default was changed.

The results are listed below.

=======  ==================  ==========  ================  ===============  =========
LANES    standard cells      SLVT        result interval   limit            verdict
=======  ==================  ==========  ================  ===============  =========
6        84,429              5.5%        36,209 cycles     36,192 cycles    misses
8        92,258              6.1%        27,626 cycles     28,000 cycles    meets
12       126,768             9.2%        19,318 cycles     19,808 cycles    meets
=======  ==================  ==========  ================  ===============  =========

LANES = 6 comes nearest 50,000 cells but misses the bound on the non-projection part of a detection
(3,441 cycles against 3,424), so LANES = 8 is chosen. The schedule model had given 3,404 cycles at 6
lanes; it undercounts every detection by 31 to 37 cycles of phase hand-over, which the bench measures.

Every count is far above the plan's 50,000. The weight table alone is about 12,000 cells (97 x 18-bit
registers with one 97-way read port for each lane and one for the ring), and each lane about 5,600
(lane file of 34 x 18-bit registers with three read ports, four 48-bit accumulators, the multiplier and
the two-stage rounder). The specification's ceiling of 100,000 cells holds at LANES = 8.

Not done: a lane count of 6 with a faster matrix-vector product (each entry of R feeding two products),
which would save about 60 cycles a Lanczos step and bring 6 lanes under the bound.
