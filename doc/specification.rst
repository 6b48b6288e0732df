=========================
Kanjira-DOA specification
=========================

1 Design
========

Kanjira-DOA estimates the directions of arrival of the targets in one radar detection by beamspace
ESPRIT. It is the angle-of-arrival solver of the 4D imaging radar SoC and is hardened as one flat ASAP7
block with a 1.0 GHz compute clock, a 250 MHz configuration ring clock and nine SRAM macros. One layout
also serves a 1.1 GHz speed grade of the same function (section 7). The plan
sizes it at about 57,000 synthesized standard cells at LANES = 8, of which the eight lanes take about
33,000, most of them flops, and the layout adds about 11,000 cells of clock tree, repair buffers and
spare cells. The first estimate of about 50,000 placed cells was corrected after release 1.1 had shown
what 8 lanes need. Section 9 gives the figures of the synthesis.

For each flagged detection the detection stage sends 16 snapshots of 192 virtual channels on a 128-bit
AXI4-Stream, together with the detection ID, the coarse beam index c and the model order d (1 to 8). The
block projects the snapshots onto the 16 adjacent DFT beams c - 8 to c + 7, forms the real 16 x 16
beamspace covariance, builds a d-dimensional signal subspace by Lanczos iteration with full
reorthogonalization, and solves the real invariance equation for the d x d matrix Psi by normal
equations. Psi leaves on a 64-bit AXI4-Stream to the DSP cluster, which extracts its eigenvalues and the
angles.

All phases share one row of LANES multiply-accumulate lanes. LANES = 8 is the only value accepted,
because the projection shares each weight table read among four lanes and fits its bank reads into a
group of four cycles only at 8 lanes (section 4). Two snapshot banks let the next detection arrive while
the current one is projected, and the basis macro holds one complete result while the lanes start the
next detection. Under back-to-back input at d = 8 and LANES = 8 the results leave at intervals of at
most 28,000 cycles, about 35,700 detections per second at 1.0 GHz and 39,300 at 1.1 GHz. Configuration and status travel on a
daisy-chained register ring in the ring clock domain. The ports, packets and registers are specified in
the interface document.

The arithmetic is defined bit for bit by the reference model (model/kanjira_model.py). Section 3 states
it in words and formulas, and the RTL output must equal the model's for any input.

2 Units
=======

Each unit is one module in a file of the same name under rtl/. SRAMs, clock gates and synchronizers are
instantiated only through their wrappers (kdoa_sram_256x128, kdoa_sram_256x34, kdoa_sram_128x64,
kdoa_clock_gate and kdoa_sync). The units are listed below.

==================  ===================  ==============================================================
unit                module               function
==================  ===================  ==============================================================
top                 kanjira_doa          ports and wiring, LANES check
reset control       kdoa_reset_ctrl      reset registration, the 24-cycle stretch, cross-domain resets
snapshot input      kdoa_snapshot_input  accepts beats into the free bank, checks framing and TUSER,
                                         records the peak sample magnitude, holds the fault records
snapshot banks      kdoa_snapshot_banks  two banks of three 256 x 128 macros, ping-pong
core                kdoa_core            lanes and spine, Y, R and basis macros
main sequencer      kdoa_sequencer       projection and covariance, then hands the lanes to the phase
                                         sequencers
Lanczos sequencer   kdoa_seq_lanczos     basis with reorthogonalization and restarts
solve sequencer     kdoa_seq_solve       invariance rows, normal equations, elimination, back
                                         substitution, result words
lane (x LANES)      kdoa_lane            multiplier, four 48-bit saturating accumulators, magnitude
                                         detector, two-stage shift and round
multiplier          kdoa_multiplier      18 x 18 signed product as two 18 x 9 halves in one stage,
                                         their sum with its sign in the next
lane file           kdoa_lane_file       clock-gated lane registers holding Y rows, then the lane's
                                         slice of the basis, two read ports
weight table        kdoa_weight_table    97 x 18-bit registers, one read port for the projection and
                                         one for the register ring, the 16 beam weight pairs of the
                                         solve
reduction           kdoa_reduction       carry-save tree over the lanes' partial sums, one carry chain
coefficient former  kdoa_coefficient     leading-zero count, normalizing shift, rounding
broadcast           kdoa_broadcast       register stages from the spine to all lanes, the lanes' common
                                         instruction fields
reciprocal unit     kdoa_reciprocal      one divider of three non-restoring steps a cycle, used by the
                                         basis and the solve
result output       kdoa_result_output   m_axis, beats read from the result words in the basis macro
ring node           kdoa_ring_node       ring protocol, ring-domain registers, handshake ring half
configuration       kdoa_config          compute-domain registers, handshake compute half
==================  ===================  ==============================================================

The weight table, reduction, coefficient former, broadcast, reciprocal unit and the three sequencers
form the spine at the centre of the lane row. The lane pipeline latencies are collected in the package
kdoa_core_pkg. Element k of a 16-element vector is held by lane k mod LANES.

Each lane file has two read ports. An instruction that loads a base (w 2^f or b 2^13 before a
subtraction) reads the base word in cycle LANE_BASE_READ through the port that the instruction then on
the bus leaves unused, and it takes the slot and shift of the base from its own write slot and round
shift. This relies on two rules that the sequencers keep: no instruction that reads both ports is
issued two cycles after a base load, and every base load rounds by its base shift and writes its
result back to its base slot. The fields that all lanes receive alike travel through one pipeline in
the broadcast unit, and each lane registers a field once more in the cycle in which it reads it.

3 Number formats and rounding
=============================

3.1 Formats
-----------

All words are two's complement. The formats are listed below. Exponents that leave the block are in the
result header, and the others live only inside the sequencer.

==========================  ======  ==================================  ==========================
quantity                    bits    scale                               exponent
==========================  ======  ==================================  ==========================
input sample I, Q           16      integer                             none
weight table entry T[k]     18      16 fraction bits                    none
product                     36      exact                               none
accumulator                 48      exact, saturating                   none
reduction sum               52      exact                               none
beamspace snapshot Y        17      Re and Im, one 34-bit word          e_Y, header bits 46:41
covariance R                18      symmetric, 136 distinct entries     e_R, header bits 52:47
basis vector p_t            18      largest magnitude 2^16 to 2^17      dropped (section 3.10)
weighted basis p~_t         18      p~_t 2^a_t near p_t / norm(p_t)^2   a_t, internal
coefficient h, l            18      f fraction bits                     f, internal
reciprocal q                18      1/m approximates q 2^(s-33)         s in 0 to 16, internal
F1, F2                      18      (G p) / 2^17                        none
normal matrix [A, B]        18      (F^T F) / 2^v                       v, internal
Psi                         18      13 fraction bits                    -13, header bits 33:28
==========================  ======  ==================================  ==========================

3.2 Rounding
------------

All rounding points use one operator. For an integer x, a shift k and a width b,

::

    W_b(x, k) = sat_b( rne(x / 2^k) )     for k > 0
    W_b(x, k) = sat_b( x * 2^-k )          for k <= 0

where rne rounds to nearest with ties to even and sat_b clamps to [-2^(b-1), 2^(b-1) - 1]. W without a
subscript is W_18. bitlen(x) is the number of bits of ``|x|`` (bitlen(0) = 0). Sums and products before
a rounding point are exact, because no accumulator or reduction sum reaches 2^47 for any input. The
results therefore do not depend on LANES.

The lane's round path follows this rule at every shift that its field carries, 0 to 63, and not only
at the shifts that the sequencers issue. At a shift of 49 to 63 the rule gives 0 for every 48-bit word,
negative words included, since no such word exceeds 2^47 in magnitude. The coefficient former follows
it at right shifts up to 52; at 53 and more it gives -1 for a negative total, and its window wraps
above 110. The widths of its inputs allow at most 51 and the sequences give at most 35, so no
sequence reaches that range (design review, section 11, finding G1). The same section lists each
rounding point with the range of its shift field.

3.3 Weights and phases
----------------------

The weight table holds T[k] = round(65536 cos(2 pi k / 384)) for k = 0 to 96 after reset (the values are
listed with the register map in the interface document). A phase phi is taken modulo 384, and the pair
(C, S), which stands for 65536 (cos, sin) of 2 pi phi / 384, is read from the quarter wave as follows.

=================  ===============  ===============
phi mod 384        C                S
=================  ===============  ===============
0 to 96            T[phi]           T[96 - phi]
97 to 192          -T[192 - phi]    T[phi - 96]
193 to 288         -T[phi - 192]    -T[288 - phi]
289 to 383         T[384 - phi]     -T[phi - 288]
=================  ===============  ===============

Beam indices are the integers m = c - 8 + i for i = 0 to 15 and are not wrapped at 0 or 191. Only the
phase is reduced modulo 384, so a beam m below 0 or above 191 has the weights of beam m + 192 or m - 192
negated.

3.4 Projection and e_Y
----------------------

The snapshot input records the peak magnitude P, the largest ``max(|I|, |Q|)`` over the 3,072 samples of
the packet (0 to 32,768). The Y exponent is fixed before the first Y word is rounded.

::

    e_Y = bitlen(272 P)
    phi(m, n) = m (2n - 191) mod 384,  (C, S) = table pair of phi
    Yr[i][s] = W_17( sum over n of ( I[s][n] C + Q[s][n] S ), e_Y )
    Yi[i][s] = W_17( sum over n of ( Q[s][n] C - I[s][n] S ), e_Y )

for beam i = 0 to 15 (m = c - 8 + i), snapshot s = 0 to 15 and channel n = 0 to 191. This is the product
of the sample with the phase-centred weight exp(-j pi m (2n - 191) / 192), which makes the beamspace
manifold real. The factor 272 is 192 sqrt(2) rounded up, the projection's gain bound, so with the
nominal table ``|Y|`` stays below 2^16 and the Y words do not saturate. In input units
``Y = (Yr + j Yi) 2^(e_Y - 16)``.

3.5 Covariance and e_R
----------------------

The R exponent is derived from the peak Y mantissa P_Y, the largest ``|Yr|`` or ``|Yi|`` of the
detection.

::

    e_R = max(0, 2 bitlen(P_Y) - 12)
    R[i][j] = R[j][i] = W( sum over s of ( Yr[i][s] Yr[j][s] + Yi[i][s] Yi[j][s] ), e_R )

for i >= j. A sum of 32 products is at most 32 P_Y^2, below 2^(2 bitlen(P_Y) + 5), and R does not
saturate. R represents Re(Y Y^H) = R 2^(e_R + 2 e_Y - 32) in input units, summed over the 16 snapshots.

3.6 Coefficient former
----------------------

The spine turns an exact sum g with a binary scale e (the value g 2^e) into an 18-bit coefficient with f
fraction bits, where f is held within [f_min, f_max].

::

    former(g, e, f_min, f_max):
        g = 0:   h = 0, f = f_max
        else:    f = min(f_max, max(f_min, 17 - bitlen(g) - e))
                 h = W(g, -(e + f))

h 2^-f then approximates g 2^e. The basis uses f_min = 15 and f_max = 29, and the elimination of the
solve uses f_min = 0 and f_max = 29. The back substitution calls it with e = -13 and f_min = f_max = 13,
which returns its 18-bit input unchanged with f = 13.

3.7 Reciprocal unit
-------------------

The reciprocal unit takes an 18-bit mantissa m and returns (q, s) with 1/m close to q 2^(s - 33).

::

    m = 0:   q = 0, s = 0
    else:    M = min(|m|, 2^17 - 1)
             s = 17 - bitlen(M)                      (0 to 16)
             N = M 2^s                                (2^16 to 2^17 - 1)
             q = sign(m) min( rne(2^33 / N), 2^17 - 1 )

Note that m = -2^17 is taken as -(2^17 - 1), and N = 2^16 gives the clamped q = 2^17 - 1.

3.8 Lanczos basis with full reorthogonalization
-----------------------------------------------

The basis holds d vectors p_0 to p_(d-1) of 16 elements. Its starting vectors come from the columns of R
in the fixed order 8, 9, 7, 10, 6, 11, 5, 12, 4, 13, 3, 14, 2, 15, 1, 0, taken by one pointer that
advances over the whole detection and uses no column twice. Step t forms a source vector v, where v is
the next column (t = 0) or the exact product v_k = sum over j of R[k][j] p_(t-1)[j] (t >= 1). The source
is reorthogonalized by modified Gram-Schmidt against all vectors accepted so far, in the order of
acceptance.

::

    L   = bitlen(max |v_k|),  sigma = max(0, L - 15)
    w_k = W(v_k, sigma),       b0 = L - sigma
    for each accepted vector i:
        g      = sum over k of p~_i[k] w_k
        (h, f) = former(g, a_i, 15, 29)
        w_k    = W(w_k 2^f - h p_i[k], f)
    accepted if max |w_k| > 0 and bitlen(max |w_k|) >= b0 - 8

The loss threshold of 8 bits is the restart rule. A rejected w sets the restart flag. Each detection has
a restart budget of U = 26 units, and a restart made at step t (t vectors accepted) charges t + 2 units,
in proportion to its cycles (section 4). A rejected w is followed by a restart only if the units charged
so far plus t + 2 do not exceed U. The next column in the order then becomes the source, and the
reorthogonalization is repeated against the same accepted vectors. Because every restart charges at
least 2 units, a detection makes at most 13 restarts, and the 15 columns after column 8 never run out.
Otherwise the basis ends with the r vectors accepted so far, the rank flag is set and the missing vectors
p_r to p_(d-1) are zero. Step t + 1 always multiplies R by the vector accepted at step t, whether it came
from a product or from a column. Because the budget counts units and not cycles, the result does not
depend on LANES.

An accepted w is normalized by a left shift (none when its largest magnitude is already 2^17), and each
vector except the last gets its weighted copy with the reciprocal unit.

::

    p_t[k]  = w_k 2^max(0, 17 - bitlen(max |w_k|))
    N_t     = sum over k of p_t[k]^2,   nu = max(0, bitlen(N_t) - 17)
    (q, s)  = reciprocal( W(N_t, nu) )
    p~_t[k] = W(p_t[k] q, 17),           a_t = s - 16 - nu

so that ``p~_t 2^a_t`` approximates ``p_t / |p_t|^2`` and ``g 2^a_i`` is the Gram-Schmidt coefficient
``(p_i . w) / |p_i|^2``. The coefficient lies within +-2, because ``|w|`` is at most 4 times 2^15 and
``|p_i|`` is at least 2^16. Step t makes t dot products, and each restart repeats them.

A basis that ends short keeps the targets that were found. Its zero vectors give zero columns i >= r in
F1 and F2 and zero rows and columns r to d - 1 in A and B, and they change neither D nor v (section 3.9).
In the elimination the steps k < r find M[i][k] = 0 in every row i >= r, so those rows stay zero, and the
leading r x r blocks of A and B are reduced exactly as in a solve over the r accepted vectors. The pivots
k >= r are zero, so the singular flag is set whenever the rank flag is. In the back substitution the rows
k >= r of Psi are zero, and for k < r the terms with j >= r subtract nothing. The leading r x r block of
Psi is therefore word for word the solve over the r accepted vectors, the other entries are zero, and r
is given in the result header (interface document, section 4.2).

3.9 Solve
---------

The invariance rows come from the same table. For r = 0 to 14 and m = c - 8 + r, G1 has the entries C(m)
and C(m + 1) in columns r and r + 1 of row r, and G2 has S(m) and S(m + 1), where (C(m), S(m)) is the
table pair of phase m, which stands for 65536 (cos, sin) of m pi / 192. For 48 <= c < 144 the two are
exchanged (form flag X = 1). With the basis mantissas as columns,

::

    F1[r][i] = W( G1[r][r] p_i[r] + G1[r][r+1] p_i[r+1], 17 )        F2 likewise with G2
    D        = max over i of ( sum_r F1[r][i]^2, sum_r F2[r][i]^2 )
    v        = max(0, bitlen(D) - 17)
    M[i][j]     = W( sum_r F1[r][i] F1[r][j], v )        A, j = 0 to d-1
    M[i][d + j] = W( sum_r F1[r][i] F2[r][j], v )        B, j = 0 to d-1

The augmented matrix ``[A | B]`` is reduced without pivoting, and Psi follows by back substitution.

::

    for k = 0 to d-1:
        (q_k, s_k) = reciprocal(M[k][k])          q_k = 0 sets the singular flag
        for i = k+1 to d-1:
            (l, f) = former(M[i][k] q_k, s_k - 33, 0, 29)
            M[i][j] = W(M[i][j] 2^f - l M[k][j], f)            j = k+1 to 2d-1
    for k = d-1 down to 0:
        b[x] = M[k][d + x]                                     x = 0 to d-1
        b[x] = W(b[x] 2^13 - M[k][j] Psi[j][x], 13)            j = k+1 to d-1, in order
        Psi[k][x] = W(b[x] q_k, 20 - s_k)

A zero pivot leaves the rows below it unchanged and its own row of Psi zero. The saturated flag is set
when any rounding of the solve saturates (F1, F2, M, l, the updates and Psi). Roundings of the
projection, covariance and basis are not reported.

3.10 Form of Psi and the scaling S
----------------------------------

Psi 2^-13 is the least-squares solution of G1 P Psi = G2 P (of G2 P Psi = G1 P when X = 1), where P =
[p_0 ... p_(d-1)] holds the basis mantissas. A target whose phase advances by mu radians per channel
gives an eigenvalue near tan(mu / 2), or cot(mu / 2) when X = 1. The exchange keeps the entries bounded
near the endfire beam c = 96, where column 8 of G1 is zero.

Because each basis step drops the exponents of R and of the previous vector, the columns of P carry
arbitrary scales. Let P = Q S with Q orthonormal and S upper triangular (the QR factorization of P).
Then Psi = S^-1 Psi0 S, where Psi0 is the solution for the orthonormal basis Q, and Psi has the same
eigenvalues as Psi0. Because the basis is fully reorthogonalized, S is diagonal up to rounding,
``S = diag(|p_0|, ..., |p_(d-1)|)``, so ``Psi[i][j] = Psi0[i][j] |p_j| / |p_i|``. Eigenvectors of Psi
are those of Psi0 scaled by S^-1. The exponents e_Y and e_R in the header describe the signal level and
do not enter Psi.

3.11 Result flags
-----------------

The header carries six flags, listed below with the condition that sets each.

=========  ====  ========================================================================
flag       bit   set when
=========  ====  ========================================================================
framing    35    the packet length was not 768 beats, or tlast was not on beat 768 alone
tuser      36    order outside 1 to 8, beam above 191, or TUSER not equal on all beats
restart    37    at least one w was rejected by the restart rule
rank       38    the basis ended with r < d vectors, when the restart budget ran out
singular   39    a pivot M[k][k] of the elimination was zero
saturated  40    a rounding of the solve saturated
=========  ====  ========================================================================

A packet with framing or tuser set yields the header alone, as described in section 5. An all-zero
detection sets restart, rank and singular (header flags 0x1C), gives r = 0 and Psi = 0, and spends the
whole budget on 13 restarts at t = 0.

4 Phases and cycle schedule
===========================

The phases of one detection run in order on the shared lanes, and the result drains from the output
while the next detection runs. The figures below are the output of the cycle schedule
(``python3 model/kanjira_schedule.py``) at LANES = 8 and d = 8 without restarts, beside the plan's
budget for each phase.

=============  ==============================================================  ==============  ========
phase          work                                                            budget          schedule
=============  ==============================================================  ==============  ========
start          bank taken, family phases of the first beam formed              fill            11
projection     16 x 16 x 192 complex products, lanes 4j to 4j + 3 take one     24,576 + fill   24,576
               channel family, partial sums meet in the reduction
covariance     projection drain, then 136 entries of 32 real products, lane    784 + 72        810
               j holds beam row j, R written into both macros as it is formed
Lanczos        column 8, then d - 1 steps of R p and reorthogonalization,      1,250           1,525
               last vector written to the basis macro
solve          F1, F2, A and B, elimination and back substitution, result      650             704
               committed to the output
rest           all phases but the projection                                   3,424           3,050
detection      steady-state interval between results                           28,000          27,626
=============  ==============================================================  ==============  ========

In the projection each group of four cycles takes eight channels of one snapshot. The channels a,
95 - a, a + 96 and 191 - a (a = 0 to 47) form a family. With phi = phi(m, a) their phases are phi,
-phi - 192 m, phi + 192 m and -phi, which read the same table entry. Group g takes the families 2g and
2g + 1, and lane 4j + k takes member k of family 2g + j in the order above. Each lane gives the entry its
own sign. The odd members negate S, and for odd m members 1 and 2 negate both C and S. At entry 96 the
fold of section 3.3 is not symmetric, because a written T[96] need not be zero, so there C is negated by
the odd members and, for odd m, by members 1 and 2, and S keeps the sign of the read in every lane.

A group thus needs four table reads, C and S of each family, and the table is read once a cycle. The
lanes use C in the first and third cycle of a group and S in the second and fourth, so the reads are
held in one register for each of the four and run ahead of the lanes. In the cycles of group h the
table gives S of family 0 for group h, then S of family 1 and C of families 0 and 1 for group h + 1. S of
family 1 waits in a staging register until its register is free in the first cycle of group h + 1. The
reads for group 0 are made in the last three cycles of the start phase.

The members of both families of group g lie in the beats g / 2, 23 - g / 2, 24 + g / 2 and 47 - g / 2
of the snapshot (integer division). Counted from the first cycle of the projection, the beats of group
h are read in cycles 4h - 6 to 4h - 3, one a cycle in the order of the members, and reach the lanes two
cycles later. Each lane takes its sample from the beat of its member into a next-sample register, which
moves to the operand's sample register when the previous group ends.

The solve needs the pairs (C(m), S(m)) of the 16 beams in eight lanes at once (section 3.9), which one
read port cannot give. Channel 96 has the phase m, so the weight table keeps the weight and sign of its
lane (lane 2) from group 0 of snapshot 0 of each beam, and the solve reads the 16 pairs from there. A
weight write cannot fall between a projection and its solve, because it is done only while the datapath
is idle.

The requirement bounds the steady-state interval between results under back-to-back input at d = 8,
which must not exceed 196,608 / LANES + 3,424 cycles. The schedule meets it with 374 cycles to spare.
The latency from a detection's first input beat to its last result beat adds the 768 input beats,
because the projection waits for the bank's peak magnitude, and is reported separately.

The interval is counted from the transfer of one result's header beat to the transfer of the next while
m_axis_tready is held high, and it equals DETECTION_CYCLES + 2. The schedule's interval() gives it
exactly for any d and any basis trace of the reference model, restarts and zero vectors included, when
the packet is complete in its bank by the time the previous result is committed. Back-to-back input
meets that condition after up to three header-only results in a row, because a failed packet gives its
bank up to the bank's fault record (section 5). After four or more in a row behind a good detection the
packet enters its bank only once the first of them is committed, so its interval also holds most of its
768 input beats. The schedule's in_bank() states the condition. No finite number of records removes
the case, because every failed packet waiting behind a detection needs one. The interval before a header-only result is the previous
result's number of beats plus 2 while packets wait for the core. A failed packet that reaches an idle
core can take one cycle more, since its result then follows the input. A BASIS_DATA read that the ring makes while the previous result drains
adds one cycle to it (section 8).

The testbench's workload run (test=workload) measured an interval of 27,626 cycles, equal to the
schedule's count and within the bound of 28,000, 28,421 cycles from the first input beat to the last
result beat, and a coefficient latency of 5.

A restart repeats one reorthogonalization from a new column. At LANES = 8 a restart at step t takes
28 + 14 t = 14 (t + 2) cycles, so one unit of the restart budget (section 3.8) is 14 cycles. A trial
simulation of the RTL, outside the committed bench runs, measured exactly this from one judgement of w
to the next at t = 0, 1, 3, 5, 6 and 7. When the budget ends the basis at its last step, the zero vector
takes 3 cycles more than an accepted last vector would. A basis that ends at an earlier step skips the
matrix-vector products of the remaining steps and is shorter than one that ends at the last step.

The interval between result headers at LANES = 8 without restarts is listed below for each d, as the
schedule counts it and the bench runs measure it (back-to-back input, result stream always ready). It
does not depend on the data.

======  ======  ======  ======  ======  ======  ======  ======  ======
d       1       2       3       4       5       6       7       8
======  ======  ======  ======  ======  ======  ======  ======  ======
cycles  25,513  25,730  25,980  26,261  26,571  26,901  27,255  27,626
======  ======  ======  ======  ======  ======  ======  ======  ======

The worst detection is at d = 8 with the whole budget spent and the basis ended at its last step. U is
the largest budget that keeps it within the bound, with the margin that is left.

::

    27,626 + 14 U + 3 <= 28,000          U = 26,  worst interval 27,993 cycles,  margin 7 cycles

At d < 8 the worst interval is at least 371 cycles shorter. The intervals of the scenes below are the
schedule's counts at d = 8 and LANES = 8. Bench run test=restarts holds the all-zero, one-target,
alternate-beam and columns-7-to-10 scenes back to back, with a second rank-7 scene (27,881 cycles), and
checks each measured interval against the count and the bound. The seven
targets of the second scene stand on integer beams and leave columns 8, 9, 7 and 10 of R empty, so it
makes four restarts at t = 0 and two at t = 7, which spend exactly 26 units, and its third rejection at
t = 7 ends the basis. The alternate-beam scene has a covariance of rank 7 at high SNR and would make 14
restarts at t = 7 without the budget.

======================================  ======================  =====  =  ========
scene                                   restarts                units  r  interval
======================================  ======================  =====  =  ========
eight targets, noise 30                 none                    0      8  27,626
seven targets, columns 7 to 10 empty    4 at t = 0, 2 at t = 7  26     7  27,993
seven targets on alternate beams        1 at t = 0, 2 at t = 7  20     7  27,909
five targets, noise 30                  3 at t = 6              24     6  27,739
two targets, noise 30                   5 at t = 3              25     3  27,159
one target, noise 30                    8 at t = 1              24     1  26,819
all-zero snapshots                      13 at t = 0             26     0  26,705
======================================  ======================  =====  =  ========

Restarts come from inputs with fewer than d independent targets or with a target that is not coupled to
beam c, and the header reports them. The reference model counts them for some ordinary scenes below
(python3 model/kanjira_restarts.py), with restarts/units/r for each d, first as the column order alone
would allow and then with the budget. Without the budget a scene with fewer targets than d spends its
restarts at the step where its signal subspace is exhausted, up to 128 units (1,792 cycles) here. Seven
targets spread over the beams at fractional positions give no restart at d = 8, because the Lanczos
residual at step 7 stays above the loss threshold, and only a well-conditioned rank-7 scene such as the
alternate-beam one is rejected at t = 7.

===========================  ======  ========  ========  ========  ========  ========  ========  ========  ========
scene                        rule    d = 1     d = 2     d = 3     d = 4     d = 5     d = 6     d = 7     d = 8
===========================  ======  ========  ========  ========  ========  ========  ========  ========  ========
all-zero snapshots           order   15/30/0   15/30/0   15/30/0   15/30/0   15/30/0   15/30/0   15/30/0   15/30/0
                             budget  13/26/0   13/26/0   13/26/0   13/26/0   13/26/0   13/26/0   13/26/0   13/26/0
one target, noise 30         order   0/0/1     15/45/1   15/45/1   15/45/1   15/45/1   15/45/1   15/45/1   15/45/1
                             budget  0/0/1     8/24/1    8/24/1    8/24/1    8/24/1    8/24/1    8/24/1    8/24/1
7 targets, alternate beams   order   1/2/1     1/2/2     1/2/3     1/2/4     1/2/5     1/2/6     1/2/7     15/128/7
                             budget  1/2/1     1/2/2     1/2/3     1/2/4     1/2/5     1/2/6     1/2/7     3/20/7
7 targets spread             order   0/0/1     0/0/2     0/0/3     0/0/4     0/0/5     0/0/6     0/0/7     0/0/8
                             budget  0/0/1     0/0/2     0/0/3     0/0/4     0/0/5     0/0/6     0/0/7     0/0/8
2 targets, noise 30          order   0/0/1     0/0/2     0/0/3     15/75/3   15/75/3   15/75/3   15/75/3   15/75/3
                             budget  0/0/1     0/0/2     0/0/3     5/25/3    5/25/3    5/25/3    5/25/3    5/25/3
2 uncoupled, beams c, c + 6  order   0/0/1     11/33/2   15/49/2   15/49/2   15/49/2   15/49/2   15/49/2   15/49/2
                             budget  0/0/1     8/24/1    8/24/1    8/24/1    8/24/1    8/24/1    8/24/1    8/24/1
4 targets, noise 30          order   0/0/1     0/0/2     0/0/3     0/0/4     0/0/5     15/105/5  15/105/5  15/105/5
                             budget  0/0/1     0/0/2     0/0/3     0/0/4     0/0/5     3/21/5    3/21/5    3/21/5
8 targets, noise 30          order   0/0/1     0/0/2     0/0/3     0/0/4     0/0/5     0/0/6     0/0/7     0/0/8
                             budget  0/0/1     0/0/2     0/0/3     0/0/4     0/0/5     0/0/6     0/0/7     0/0/8
===========================  ======  ========  ========  ========  ========  ========  ========  ========  ========

The budget limits how far the restarts reach. At t = 0 a restart costs 2 units, so the 13 restarts that
the budget allows try the columns of beams c - 6 to c + 7. A lone target on beam c + 7 without noise
leaves every other column of R zero and is found with the last unit of the budget (r = 1), and one on
beam c - 7 is not (r = 0). At t = 1 a restart costs 3 units. After k restarts at t = 0 the budget
allows floor((26 - 2 k) / 3) restarts at t = 1, which try that many of the next columns in the order,
the columns of beams c - 4 to c + 4 when p_0 came from column 8. A second target that is not coupled to
the column of p_0 (design review, finding S2) is therefore found only within about 4 beams of c. The
uncoupled pair above, with
the second target on beam c + 6, ends with r = 1 and the rank flag, where the column order alone would
have found both targets.

The coefficient latency is the number of cycles from the cycle in which the lanes make the last
accumulate of a reorthogonalization dot product to the cycle in which its rounded coefficient h is in
the multiplier input register of all lanes. It must not exceed 5, and the stages are given below. The
sequencer measures it for every coefficient h and records the largest and the last value (register
COEF_LATENCY). The row multipliers and back-substitution coefficients of the solve reach the lanes on
the data bus and are not counted.

=====  ==============================================================
cycle  stage
=====  ==============================================================
1      partial sums reach the spine, carry-save levels to two words
2      carry chain, 52-bit sum register
3      leading-zero count and normalizing shift
4      round to nearest even, coefficient register at the spine
5      broadcast to the multiplier input register of all lanes
=====  ==============================================================

5 Error behaviour
=================

The snapshot input checks the framing and TUSER of each packet by the rules of the interface document,
section 3.3. A packet with tlast before beat 768 ends there, and one without tlast on beat 768 is
accepted and discarded up to its tlast. A failed packet's result is the header beat alone, with the
flags and the TUSER fields of the packet's first beat (interface document, section 4.2), so none of its
beats is needed. Each bank has a fault record for one packet. A failed packet that is complete in its
bank moves to that bank's fault record whenever the record is free, and the bank is then free for the
packet after next. The fault record stands in for its bank towards the core and always holds the older
packet of the two, so results keep the order of the packets, and the core frees it when it commits the
result. A failed packet that ends while its bank's record is taken keeps the bank until the record is
free or the core commits its result. ERRORS counts framing and TUSER errors separately.

Numerical conditions do not stop a detection. A rejected basis vector restarts from the next column
while the restart budget lasts, a basis that ends with r < d vectors is padded with zero vectors and
gives the solve over the r accepted vectors, and a zero pivot gives a zero row of Psi. Each is reported
by its flag (section 3.11), r is given in the header, and the result always has its full length.

A weight write while the datapath is not held idle is refused and counted. Section 6 gives the effect of
each reset.

6 Resets
========

The compute domain has the synchronous reset rst_n and the ring domain ring_rst_n, both active low and
registered at the edge of their own clock. The internal compute reset stays asserted until rst_n has
been high for 24 consecutive clk cycles, and the stream ports follow it in the same cycle. The stretch
makes even a one-cycle compute reset last at least 24 clk cycles (21.8 ns in the 1.1 GHz grade), longer
than the ring domain's two-flop synchronizer needs to see it, and a ring access in flight is therefore
not replayed after a short reset. Each domain's reset is synchronized into the other domain by
kdoa_sync.

A ring access to a compute-domain register crosses by a four-phase handshake. The ring node holds the
address, data and write bundle and lowers request_n, the compute half captures the bundle, performs the
access, registers the response and lowers acknowledge_n, and both lines return high before the next
access. Either reset clears both halves. Each synchronizer resets to 0, which reads as the other line
still low, so after a reset each half waits until it has seen the other idle, and a request raised
before a reset is not served after it. The ring node ends an access with status 1 as soon as it sees the
compute reset, also when the acknowledge arrives in the same cycle, because the reset undoes the access.
An access acknowledged before the ring node sees the reset is answered normally, and its response
registers are not reset for that reason. A write is performed only while the compute half does not see
the ring reset. The effect of each reset alone is listed below.

==========================  ====================================  ====================================
port or unit                compute reset alone                   ring reset alone
==========================  ====================================  ====================================
s_axis_tready               low                                   unaffected
snapshot input and banks    partial packet dropped, both banks    unaffected
                            empty, the next packet fills bank A
m_axis_tvalid               low, a result in the output is        unaffected
                            discarded and its packet cut short
core                        detection abandoned, all registers    unaffected
                            at reset values
compute registers           CONTROL, counters and weight table    unaffected, HOLD and the table keep
                            at reset values                       their values
ring_out_frame,             forwarding and responses continue     low
ring_out_data
ring input                  ring-domain registers served,         ignored
                            compute accesses answered status 1
ring registers              unaffected                            REFUSED and SCRATCH at reset values
compute access in flight    status 1, or status 0 if it was       no response, the write done or not
                            acknowledged first, the register at   done
                            its reset value in both cases
==========================  ====================================  ====================================

After the compute reset ends, the first accepted beat is beat 1 of a new detection, and a ring access to
a compute register is served normally once the ring node has seen the reset end, 2 to 3 ring_clk cycles
later. After the ring reset ends, the first frame pulse starts a new packet. The exact cycles at the
ports are given in the interface document.

7 Clocks and modes
==================

The compute clock clk runs at 1.0 GHz and the ring clock ring_clk at 250 MHz. They are asynchronous.
Only configuration reads and writes and the two resets cross between them, through the handshake and
synchronizers of section 6. Every path between the two clocks is bounded to one compute period without
clock latency, so the held bundle and the response settle long before their request or acknowledge
leaves its synchronizer, and hold is not checked on these asynchronous paths. The sign-off modes are
listed below.

=====  =======  ==========  ===============  ========================================
mode   scan_en  clk period  ring_clk period  use
=====  =======  ==========  ===============  ========================================
func   0        1.0 ns      4.0 ns           operation
shift  1        10 ns       10 ns            scan shift at 100 MHz, resets held inactive
=====  =======  ==========  ===============  ========================================

The same layout is signed off in two speed grades, which differ only in the compute clock's period in
mode func. The constraints take that period from the variable KDOA_CLK_PERIOD_PS, in ps, and each
grade's sign-off configuration sets it. Function, cycle counts, ports and pins are the same in both, so
the 1.1 GHz part delivers 10% more detections per second. The layout is closed at the faster grade's
period and is signed off unchanged at the slower one.

=======  ================  ==========  ==============  ==============================
grade    sign-off          clk period  crossing bound  detections per second
=======  ================  ==========  ==============  ==============================
1.0 GHz  kanjira_doa       1.000 ns    1.000 ns        36,198 at 27,626 cycles
1.1 GHz  kanjira_doa_1100  0.909 ns    0.909 ns        39,818 at 27,626 cycles
=======  ================  ==========  ==============  ==============================

Timing is closed at the SS corner (0.63 V, 100 C) with 5% OCV, and hold at SS and FF, with 30 ps setup
and 8 ps hold uncertainty. The clock enters at the southwest corner with at most 350 ps insertion delay
and 80 ps skew, the SRAM clock pins included. The port budgets are 400 ps on the s_axis ports, 500 ps on
the m_axis ports and 1.6 ns on the ring ports, each way. Each accumulator loop completes its add and
saturation in one cycle, with no multicycle path.

The clock tree of clk is one tree, built by tree synthesis from the clock pin through a kept trunk, so
that the branches behind the clock gates are balanced against the rest. The trunk runs east along the
south edge and then north, and ends at the centroid of the registers, about (120, 55) um in the lane
band. Its BUFx16f stand at most 130 um apart and its wires take double spacing. Three of four registers
sit behind a clock gate, so every gate is swapped to the low-Vt twin of its cell before the tree is
built. The tree aims at a slew of 30 ps at the register pins and a skew of 60 ps. The structures that
were tried and the reasons for this one are in run r17. The tree builder makes 9 to 11 stages from the
pin (run r30), and it balances them on wire estimates that follow the kit's extraction rules. On the
wire setting alone its estimate fell 28 ps short of the routed skew (run r38). The insertion delay at SS
is then near 300 ps.

The gated clocks are listed below. Every gate is an ICG with scan_en on its test enable, so that every
gated register and SRAM is clocked in scan shift.

=========================  ======  ===========================================  ================
gate                       count   enable                                       clocks
=========================  ======  ===========================================  ================
SRAM wrapper               9       the SRAM's ce                                one SRAM
lane file                  8       the lane's file write enable                 the lane file
weight table               1       a table write                                the weight table
synthesis, enables of 12   1,296   the register group's load enable             one group
bits or more                                                                    (run r39)
=========================  ======  ===========================================  ================

Each SRAM is clocked only in the cycles that access it. Its gate is taken off the clock before the tree
is built and, once the tree stands, is fed like a gated group of registers: a buffer on a tree net,
the gate beside the leaf buffer nearest to the SRAM, and a BUFx12f at the SRAM's 25 fF clock pin. The
feeding net is the one on that leaf's chain of buffers at which the SRAM clock arrives nearest to the
registers' mean arrival, so the SRAM clock pins count in the insertion delay and skew like the
registers (run r30).

8 Memories
==========

The nine macros are listed below. Each is single-ported through its wrapper and returns read data in the
cycle after the address. The wrapper clocks its macro through a clock gate enabled by ce, so the macro
sees a clock edge only in a cycle that reads or writes it. Every user of read data takes it in the
cycle after the access, as the bench's SRAM models require, since they return an unknown word after an
idle cycle. Behind the gate the macro's rd_out in fact holds the last word read until the next access,
but no logic relies on that.

==================  =================  ==========  ================================  ===============
role                macro              words       content                           read by
==================  =================  ==========  ================================  ===============
snapshot bank A, B  fakeram_256x128,   256 x 128   one detection of 768 beats        projection
                    three each
beamspace Y         fakeram7_256x34    256 x 34    16 beams x 16 snapshots,          covariance
                                                   {17-bit Yi, 17-bit Yr}
covariance R        fakeram7_256x34    256 x 34    R, 18 bits a word                 basis products
Lanczos basis       fakeram7_128x64    128 x 64    8 vectors x 16 elements, 18 bits  ring, result
                                                   two a word, then 22 result words  output
==================  =================  ==========  ================================  ===============

The covariance writes each entry of R into the R macro and, transposed, into words of the Y macro that
it has already read, so the matrix-vector products read two entries of R a cycle and no copy phase is
needed. The lane files hold the basis as well, because the reorthogonalization needs LANES elements a
cycle, and the basis macro keeps a record of it, with elements 2j and 2j + 1 of vector t in bits 17:0
and 35:18 of word 8 t + j. Words 64 to 85 hold the result words of the last solve, three entries of Psi
each in the layout of a result beat (interface document, section 4.3). The result output reads them
while the next detection runs and takes the macro in any cycle that the Lanczos phase and the ring leave
free, so a long wait on m_axis can meet the next basis record and a beat then waits a cycle. The solve
writes the next result words only once the last beat of the previous result is in the output register.
Beat b of a snapshot bank is held in macro b div 256 of the bank at word b mod 256. The banks are taken
in the order A, B, A, B, and the core releases a bank as soon as its projection has read it. A failed
packet's bank is freed when the bank's fault record takes its fields (section 5). The SRAM
Liberty views are typical only, and timing figures on SRAM paths are estimates.

9 Floorplan
===========

The core area is derived from the synthesized standard-cell area A_cells and the 9,538 um2 of macros at
a starting utilization of 53%, with a width 1.5 times the height. The height is rounded to the 0.27 um
cell rows and the width to the 0.054 um sites, and the die adds a margin of 2.16 um on each side.

::

    A_core = (A_cells + 9,538 um2) / 0.53
    H      = sqrt(A_core / 1.5),   W = 1.5 H

The outline is derived once, from the release netlist, by ``make outline`` (flow/floorplan.py --derive),
which writes the core size and the span of every pin row to flow/outline.toml. That file is committed,
and the floorplan reads it as fixed numbers and derives only the macro places from it, so the block's
LEF stays put when a later synthesis moves the cell area. The outlines for the plan's estimate, for
release 1.0 and for release 1.1 are listed below.

====================  ==========  ===============  ==========  ==========
case                  A_cells     core W x H       north band  south band
====================  ==========  ===============  ==========  ==========
plan estimate         8,500 um2   226.0 x 150.7    178.0 um    62.6 um
release 1.0, r10      13,009 um2  252.7 x 168.5    178.0 um    80.2 um
release 1.1, fixed    9,409 um2   231.7 x 154.4    178.0 um    67.0 um
====================  ==========  ===============  ==========  ==========

The outline of release 1.1 comes from the synthesis of commit d3c3c44 (57,252 standard cells). The die
is 235.98 x 158.76 um (37,464 um2).

All macros have their pins on the west edge on M4, which only a horizontal wire can reach. Every macro
therefore stands upright (R0, or MY to face east). The six snapshot macros are 16.7 x 84 um, and two of
them stacked (168 um) would exceed H, so they stand in one row along the north edge. From west to east
the row holds A0, A1, A2, the centre column, B0, B1 and B2. A1 and A2, and B0 and B1, face each other
across pin channels of 12 um, A0 faces west and B2 east, and the backs of the others are 4 um apart. In
the centre column Y and R face each other across a third 12 um channel that leads down to the spine, and
the basis macro stands over Y facing the same channel. The row is 6 x 16.7 + 3 x 12 + 4 x 4 + 16.7 +
8.9 = 178 um wide and is centred. Each macro has a halo of 6.48 um in x and 2.16 um in y and stands on a
2.16 um grid in y, so its pins lie on M4 tracks and its halo ends on a row edge.

The south band below the macros holds the datapath in the order of the data flow from west to east:
LANES / 2 lanes, the spine, the other LANES / 2 lanes, and the result output at the east end next to the
result pins. A strip of 6 um under the macros is kept for hold buffers. When lane fences are made (``make FLOORPLAN_REGIONS=lanes`` or
``all``), each lane and the spine with the configuration unit get a column as wide as the unit's
synthesized area divided by the fence height and by a common density of 0.60 to 0.80, with 3 um between
columns, and they start 4 um above the south edge to leave a channel for the clock trunk. For release
1.1 they fill 0.79 of their columns, and at placement they cost 109 ps of setup
slack against a placement without them (run r12), because the spine's broadcast fields and base reads
and the lanes' magnitudes cross the gaps between the columns. No fences are made, and the placement is
guided by the macros and pins alone.

In the layout of release 1.1 (runs/layout_units.png, drawn by scripts/layout_pictures.py from run r15)
the lanes stand in a row across the south band and up the west edge, with the weight table's projection
read, the sequencers, the reduction and the coefficient former between them. The weight table's
registers form a column along the east edge beside the configuration unit, which reads them for the
ring. The result output is placed at the east edge next to the result pins, the ring node in the
north-east corner below the ring pins, and the snapshot input at the west pins in the north-west corner.

The layout holds 713 spare cells for fixes in the metal layers, about 1% of the placed cells, in 23
clusters of 31. One cluster stands beside each of the nine control units (the three sequencers, the
coefficient former, the result output, the configuration unit, the snapshot input, the reset control
and the ring node), and 14 are spread over the remaining rows, clear of the SRAM halos and of the strip
kept for hold buffers below the SRAM band. Each cluster holds the gates that the control units use
most, two flops and its tie cells. The spares are added after the first global placement, once the
chains are stitched, with every input tied. The gates and ties are kept from repair. The flops are
left to the tree builder and take the clock of the unit beside them, ring_clk in the cluster beside the
ring node and clk in every other. The integration notes list the mix and the cluster positions.

The pins are listed below by edge.

=====  =====  ==============================================================
edge   layer  pins
=====  =====  ==============================================================
west   M4     s_axis ports, along the north band
east   M4     m_axis ports, along the south band
north  M5     ring ports, east of the snapshot macros
south  M5     clk, rst_n and scan_en at the southwest corner, each scan_in
              and scan_out pair above its chain's strip
=====  =====  ==============================================================

10 Power grid and IR drop
=========================

The grid is listed below. The block's supply pins are its M9 straps, and signals stay on M1 to M7.

=========  ========  ========  ==========  =============================================
layer      width um  pitch um  direction   use
=========  ========  ========  ==========  =============================================
M1, M2     0.018     0.54      horizontal  cell rails
M5         0.12      5.4       vertical    straps, joined to the SRAMs' M4 supply pins
M6         0.288     5.4       horizontal  straps
M7         0.544     21.6      vertical    straps joining M6 to M8
M8         1.6       21.6      horizontal  straps
M9         1.6       21.6      vertical    straps and supply pins
=========  ========  ========  ==========  =============================================

The static IR drop must stay within 3% of the supply on each rail at the workload's power, which is
21 mV on VDD and 21 mV on VSS at 0.7 V. The macros draw 1.2 mW for each snapshot macro and 0.8 mW for
each other macro, 9.6 mW together, and the standard cells draw the power of the workload run. Because
the block is one flat level, the whole 3% belongs to it and is not shared with a parent level. The
lateral paths are short, because no cell is more than 10.8 um from an M9 strap or 2.7 um from an M5
strap, and most of the drop is expected in the via stacks. The sign-off IR check measures the drop on
the routed database, and its figure is recorded with the run.

11 Design for test
==================

All flops of the design are on scan chains, and only the 46 spare flops of section 9 are not. The 17
chains stay within one clock domain each and need no lockup latch.
Chains 0 to 15 share the flops of the clk domain, 953 or 954 each at the 15,395 flops of run r15, and
chain 16 holds the 145 flops of the ring_clk domain. Plain flops are swapped for the scan flops of the
same drive and Vt after the floorplan, and the chains are stitched by location after the first global
placement, each clk chain in one sixteenth of the core width. Within a chain the flops behind one clock
gate follow each other, so that a hop between branches of the clock tree, which costs a hold buffer in
shift, occurs about once for each gate rather than at nearly every flop. No chain ends on the first
stage of a synchronizer. Because the chains exist only in the layout, scan_out is tied low in the RTL,
and scan_in and scan_out are listed as inserted.

The lane files, the weight table and the nine SRAMs sit behind the library's ICG (ICGx1_ASAP7_75t_R)
in kdoa_clock_gate, and synthesis adds a gate for every other enable of 12 bits or more, as
ICGx3_ASAP7_75t_R (section 7). The layout swaps every gate for the low-Vt twin of its cell before the clock tree
is built (section 7), and the tree builder puts a buffer behind most gates. The gate's test enable is scan_en, which
lets gated registers shift: synthesis ties it low on the gates that it adds, and the scan swap joins
each of them to scan_en and stops on a gate whose enable is tied, whose flops could only be loaded by a
shift. The enable of kdoa_clock_gate is ORed with its reset input, which the lane files and the
weight table tie to the domain's reset, so that a synchronous reset reaches gated registers. The SRAM
wrappers tie it low, since a macro has nothing to reset. scan_en is not registered and drives a buffer tree. In shift mode both clocks run
at 100 MHz and both resets are held inactive.

12 Threshold voltage
====================

One Vt policy holds for every stage: flops and clock gates may be regular Vt, every other cell is LVT
or SLVT, and SLVT stays at or below 32% of the cells. Fill, decap and tap cells take every implant. The
flow's don't-use list carries the policy as the 185 regular-Vt cells that it forbids, found in the kit's
abstract, and every stage from the floorplan repair to the change round is given the list. Synthesis
maps to LVT and SLVT only, with the regular-Vt ICG of kdoa_clock_gate and of its own gates, the one
ICG with a simulation model in the kit. The clock-tree stage swaps every gate to its low-Vt twin
(section 7).

Regular Vt is allowed for flops because they leak less than the LVT ones, and the repairs choose it
only where a flop's paths have slack. The floorplan repair swapped most flops of releases 1.2 and 1.3
to regular Vt in the pass that mended a setup miss, and a trial that forbade that (run r26) lost 36 ps
of setup at SS and drew 0.34 mW more at TT. In releases 1.4 and 1.5 the floorplan repair found no setup
miss and swapped nothing, so the flops stay LVT, and only the 46 spare flops end at regular Vt. The
layout holds no cell that the list forbids, with SLVT at the share given in the README (run r39). The own
check vt_mix.py holds the placed design in CI and the final layout to the policy.

13 Derivations
==============

13.1 FO4 delay
--------------

The FO4 delay is the delay of INVx1_ASAP7_75t_L driving four copies of itself in the slow LVT Liberty
(SS, 0.63 V, 100 C). The load is four times the 0.599 fF of pin A, 2.40 fF. The input transition of each
edge is the output transition of the opposite edge of an identical stage, found by iteration to a fixed
point. The delay and transition tables are interpolated bilinearly in input transition and load, as the
timer does, and the FO4 is the mean of the rise and fall delays. The figures below come from
scripts/fo4.py.

====================  ========
quantity              value
====================  ========
rise transition       34.7 ps
fall transition       27.8 ps
rise delay            23.4 ps
fall delay            21.1 ps
FO4                   22.3 ps
1.0 ns clock          44.9 FO4
0.909 ns clock        40.8 FO4
====================  ========

Following "Architecture Evaluator's Work Bench and its Application to Microprocessor Floating Point
Units" (Fu, Quach and Flynn), section 2.2, delays are normalized to FO4, which makes them comparable
across technologies. The accumulator loop, estimated at about 660 ps in the design review, is about
30 FO4 of the 44.9 FO4 cycle, and of the 40.8 FO4 cycle of the 1.1 GHz grade.

13.2 Repeated wires
-------------------

"The Future of Wires" (Ho, Mai and Horowitz), section III, treats the delay of a repeated wire as linear
in its length, at a delay per unit length proportional to the geometric mean of the wire's RC product
and the FO1 gate delay. The first-order repeater model that the section builds on gives 2.13 sqrt(r c
FO1) per unit length, with FO1 = FO4 / 3, for segments long enough that their distributed delay 0.4 r c
l^2 equals a repeater stage, taken here as one FO1. With the per-layer resistance and capacitance of the
ASAP7 platform, which the flow also uses to estimate parasitics, this gives the figures below
(scripts/fo4.py).

=====  ==========  =========  =====  ==========
layer  r (ohm/um)  c (fF/um)  ps/um  segment um
=====  ==========  =========  =====  ==========
M4     20.3        0.189      0.360  69
M5     19.3        0.172      0.334  75
M6     11.9        0.176      0.265  94
M7     12.5        0.147      0.249  100
=====  ==========  =========  =====  ==========

The plan puts the farthest lane about 100 um from the spine, so the coefficient broadcast spans about
one segment and takes 27 ps (1.2 FO4) on M6 or 36 ps on M4, well inside its cycle (stage 5 of section
4). At the fixed outline of release 1.1 (section 9) the outermost lane can reach about 112 um from the
centre, 40 ps on M4. The plan puts the farthest clock sink about 350 um from the clock pin, and a trunk
on M6 of that length takes about 93 ps (4.2 FO4), which leaves about 257 ps of the 350 ps insertion
budget for the tree below the trunk tap. At the fixed outline the farthest sink, in the north-east
corner, is W + H = 386 um away, 102 ps on M6, which leaves 248 ps.

13.3 Flat timing
----------------

The block is hardened as one flat level, so flat timing across a hierarchy does not apply. Its timing is
signed off on the one routed database with extracted parasitics.
