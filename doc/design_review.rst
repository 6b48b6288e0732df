=========================
Kanjira-DOA design review
=========================

1 Review
========

Before any design work the plan was reviewed from the requirements and the plan alone. The review worked
concrete cases through it (area and pin counts against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the design's own hazards), recomputed its budgets, and
reported only faults that a failing case shows.
Findings O1 to O5 concern ordinary operation, L1 to L5 limits, errors and mode changes, and B1 to B5 the
budgets. A second review, of the numerical definition and the reset rules, found S1 to S3. Every fix is
in the specification, and the findings are listed below with the test or run that covers each.

===  ========  ========================================  ========================================  ========================
id   severity  failing case                              fix                                       covered by
===  ========  ========================================  ========================================  ========================
O1   serious   With exponents carried through the        Each basis step multiplies mantissas and  bench run test=signals
               basis, a full-scale detection at d = 8    drops the exponents, which only scales    (full_scale, minimum)
               reaches w = R p_1 near 2^110 in the       the basis columns. The solve uses the
               first step, beyond a 6-bit exponent, and  mantissa columns, so Psi = S^-1 Psi0 S
               one exponent for Psi flushes all but one  (specification, section 3.10).
               entry.
O2   serious   The next Gram-Schmidt dot product needs   Each lane has a magnitude detector and a  cycle schedule, bench
               w as 18-bit words with one exponent.      shift-and-round stage driven by a         run test=workload
               Rounding w at the spine one element a     broadcast shift. The exponent of w is     (detection_cycles)
               cycle costs about 924 cycles and takes a  held over one step's updates with two
               detection to about 28,370 cycles.         guard bits (w rounded to 15 bits).
O3   minor     The covariance mapping took the wrong     Lane j holds beam row j of Y and forms    bench runs
               dimension of Y and formed (Y Y)(i, s)     R(i, j) for i >= j as the rows stream     test=workload,
               instead of R(i, j).                       past.                                     test=orders and
                                                                                                   test=signals, Psi and
                                                                                                   e_R bit for bit
O4   minor     LANES of 7, 9, 10 or 11 does not divide   LANES was 6, 8 or 12, checked at          elaboration check in the
               192, so the projection no longer scales   elaboration. Run r01 chose 8, and since   top and the core
               as 196,608 / LANES.                       release 1.1 the shared weight reads
                                                         accept LANES = 8 alone (section 4, A1).
O5   minor     The coarse beam, order, ID and peak stay  The sequencer latches them when the       bench run test=orders (a
               with the bank, which is refilled before   projection starts, and holds the header   different beam and order
               the detection ends.                       until the next result is committed.       in each detection)
L1   serious   With ring_rst_n released and rst_n low,   Each reset is synchronized into the       bench runs
               a ring write is held, the next is         other domain, the ring node refuses and   test=compute_reset and
               dropped, and the first is written after   counts compute-domain accesses during     test=ring_reset
               the compute reset ends. A compute reset   the compute reset, and either reset
               inside the acknowledge window writes an   clears both halves of the handshake.
               entry twice or not at all.
L2   minor     A weight upload of 97 writes (about       CONTROL.HOLD stops the next detection     bench run test=weights
               1,552 compute cycles) cannot finish       from starting, STATUS.IDLE shows that
               between two detections, and an upload     the datapath has stopped, and weight
               split across a detection mixes two        writes at other times are refused and
               tables.                                   counted.
L3   minor     At the endfire beam c = 96 column 8 of    For 48 <= c < 144 the sequencer           bench run test=orders
               G1 is zero, so a full-scale single        exchanges G1 and G2, Psi carries          (beams 0, 95, 96, 97,
               target gives a zero pivot, and targets    cot(mu/2), and header bit 34 says so.     191, 3 and 188)
               nearby leave about 4 bits of A.
L4   minor     A synchronous reset cannot reach          The clock-gate wrapper ORs its domain's   four-state simulation
               registers behind a clock gate whose       reset into the enable.                    after reset, first
               enable is low during reset, so the                                                  detection of every bench
               weight table would keep its power-up                                                run
               contents.
L5   minor     Registering every input would register    Clocks and scan_en are not registered,    scan shift simulation
               scan_en, which breaks the first shift     and scan_en drives a buffer tree.         through every chain
               and the capture edge.
B1   serious   With 25 um lane columns the spine gets    Not fixed as planned. Fenced lane and     floorplan check, runs r04,
               about 1,720 um2 for about 2,230 um2 of    spine columns cost 52 to 93 ps of setup   r05 and r12 (utilization
               logic, and the result output has no       slack in placement trials, and at the     and setup slack)
               room.                                     built size (spine 4,382 um2) they would
                                                         need 81% density, so the flow places
                                                         the south band without fences. Tried
                                                         again for release 1.1 at 79% density,
                                                         they cost 109 ps (run r12).
B2   serious   The lane-count rule could pick 7, 9, 10   As O4.                                    as O4
               or 11 lanes, each adding 559 to 819
               projection cycles.
B3   serious   Counted from the first beat, one          The bound is the steady-state interval    bench run test=workload
               detection takes 768 + 27,600 + 23         between results under back-to-back input  (detection_cycles,
               cycles, over 28,000, and the plan did     at d = 8. The first-beat latency is       detection_latency)
               not say which figure is bounded.          reported separately.
B4   serious   The solve was undercounted (about 775     The solve reads the basis from the lane   cycle schedule by phase
               cycles with the basis read from its       files, and the matrix-vector products
               macro), and keeping R in the lane files   read R from the covariance macro and
               would add 4,608 flops, about 5,500        from the freed Y macro. No flops are
               cells.                                    added.
B5   minor     M7 is vertical, so the east-west clock    The trunk runs on M6, and the SRAM clock  clock tree report, sign-
     (layer),  trunk cannot run on it. SRAM clock pins   pins are balanced sinks of the tree that  off timing over flops
     serious   (about 25 fF each) joined after tree      count in the skew.                        and SRAM clock pins
     (skew)    synthesis arrive 45 to 70 ps late.
S1   serious   R had no exponent derived from the data.  The covariance exponent is derived from   bench run test=signals
               A weak target (amplitude 50 on coarse     the peak Y mantissa, e_R = max(0, 2       (reflector)
               beam 20) beside a strong reflector        bitlen(P_Y) - 12).
               (20,000 on beam 100) sets e_Y from the
               reflector, and its Y words are too small
               for a fixed R scale to keep.
S2   serious   Starting the basis from column 8 alone    A reorthogonalized vector that loses      bench run test=signals
               loses a target uncoupled from beam c.     more than 8 bits of magnitude is          (restart)
               Two targets on beams c and c + 3 whose    rejected, and the basis restarts from
               cross products cancel over the 16         the next column in the order 8, 9, 7,
               snapshots leave column 8 without the      10, ...
               second target, and no later product
               reaches it.
S3   serious   A compute reset of two cycles is shorter  The internal compute reset is stretched   bench run
               than the ring domain can sample, so a     until rst_n has been high for 24 clk      test=compute_reset
               ring write in flight keeps its request    cycles, longer than the ring-side         (short reset during a
               and is done again after the reset (a      synchronizer needs.                       HOLD write)
               write that sets HOLD leaves HOLD set).
===  ========  ========================================  ========================================  ========================


2 Review of the restart budget
==============================

The restart budget of the Lanczos phase (specification, sections 3.8 and 4) changed the plan after the
design was built, so it was reviewed the same way, from the requirements and the changed sections alone.
The review worked cases through the reference model, read the RTL, reported only faults that a failing
case shows, and found R1 to R5.

===  ========  ========================================  ========================================  ========================
id   severity  failing case                              fix                                       covered by
===  ========  ========================================  ========================================  ========================
R1   serious   No bench run checked the bound on a       A run of back-to-back detections that     bench run test=restarts
               detection that restarts. A restart path   restart (all-zero, one strong target,     (every interval against
               one cycle slower a unit (28,019 cycles    rank 7, S2, the budget's worst case),     the bound and the
               at the worst case) would have passed.     each interval checked against the bound   schedule model)
                                                         and the schedule model.
R2   minor     The stated reach of restarts at t = 1     The reach is stated as floor((26 - 2 k)   reference model, restart
               (beams c - 4 to c + 4) is wrong after     / 3) columns after k restarts at t = 0.   table of specification
               restarts at t = 0: targets on beams 41                                              section 4
               and 45 with c = 40 give r = 2.
R3   minor     The column-order term of the restart      The term is removed from the RTL, and     bench runs test=restarts
               decision can never act, because the       the specification states that at most     and test=signals
               budget allows at most 13 restarts.        13 restarts are made.
R4   minor     The worst interval at LANES = 6 is        Stated as 36,599 cycles (LANES = 6 is     cycle schedule
               36,599 cycles, not 36,596.                not the design's lane count).             (worst_restarts)
R5   minor     The bench read only 16 d words of each    The bench reads all 128 words of each     bench runs
               basis record, so the masking of words     record, and the whole record after a      test=workload and
               t >= d went unjudged.                     compute reset.                            test=weights
===  ========  ========================================  ========================================  ========================

3 Changes after the sign-off of run r08
=======================================

The design changed after run r08 for the reasons listed below. Each change is in the specification or
the interface document, and the table gives the test that covers it.

================================  ============================================  ==========================================
change                            reason                                        covered by
================================  ============================================  ==========================================
restart budget of 26 units        every detection within 28,000 cycles at       bench run test=restarts, worst 27,993
                                  LANES = 8 (all-column restarts took up to     cycles against the schedule model
                                  29,519)
basis rank r in header bits       a short basis keeps the targets that were     every bench run, header bit for bit
56:53                             found, in the leading r x r block of Psi
basis-record words t >= d read 0  the words were undefined                      bench runs test=workload, test=restarts,
                                                                                test=weights
read views padded to 128 and 32   two reads that lint reported could leave      rtl-lint (no warning), every bench run,
entries                           their arrays (SV-276)                         equivalence in sign-off
ECO stage between routing and     the stage had never run                       make eco-test (nine hold misses repaired)
finish
================================  ============================================  ==========================================

4 Review of the area changes
============================

Release 1.1 changed the architecture to save area: the projection shares each weight table read among
four lanes, the result words are held in the basis macro, the lane file has two read ports and the
lanes' common fields come through one pipeline, and synthesis infers clock gates. These changes were
reviewed as the plan was, from the requirements and the changed sections alone, working cases through
the bench, the reference model and scratch simulations, and reporting only faults that a failing case
shows. The review found A1 to A3.

===  ========  ========================================  ========================================  ========================
id   severity  failing case                              fix                                       covered by
===  ========  ========================================  ========================================  ========================
A1   minor     A top with LANES = 12 or 6 no longer      LANES = 8 was chosen in run r01, which    elaboration check in the
               elaborates, while the README, finding O4  the requirement's 6 to 12 admits. The     top and the core
               and the case generator still gave the     README, O4 and the specification now
               old range.                                say that 8 is the only value accepted.
A2   minor     The documents and run records still       Runs r14 and r15 signed off release 1.1,  runs r12 to r15
               described release 1.0, so no figure of    and the README, the specification, the
               the README belonged to the design.        integration notes and this review give
                                                         their figures.
A3   minor     The coefficient former with total         Fixed in release 1.3 (commit 67d31e5):    unit bench of the former
               -262,145, scale -1 and f_min = f_max = 0  the shift stage excludes a quotient one   (kdoa_coefficient_tb),
               returns -131,072 correctly but flags      below the smallest word that rounds up    which fails on release
               saturation, which the specification's     to it. No port shows the flag, so a unit  1.2 (run r22)
               former does not. The lane had the same    bench checks it.
               flag fixed in commit 5df938c.
===  ========  ========================================  ========================================  ========================

The review found the following sound. The sign rule of the shared weight reads, with its special case
at table entry 96, was bit-exact against the model for uploaded tables with T[96] = 20,000 at ten
coarse beams (beams below 0 and above 191 included), and for random full-range tables at d = 8, 5 and 2;
a table whose T[96] disagreed with the rule failed on 149 beats. The result words in the basis macro lost,
duplicated or corrupted no beat in 219 runs that held the first result for 25,000 to 27,700 cycles at
ready rates of 100%, 30% and 7%, nor with BASIS_DATA reads streaming the record during a drain, nor in
the stalls run at seeds 1 and 3 to 11. Forty detections with restarts at t = 0 to 6 and d = 1 to 8 were
bit-exact with the two-port lane file. Not reviewed: the layout, resets at chosen cycles of the new
drain beyond the bench's compute_reset run, and lane round shifts of 49 or more.

5 Changes of release 1.1
========================

The changes of release 1.1 are listed below with the test that covers each. Run r12 gives the cells
that each saved.

================================  ============================================  ==========================================
change                            reason                                        covered by
================================  ============================================  ==========================================
clock gates inferred by           each enabled flop held its value through a    equivalence in sign-off, scan shift
synthesis, joined to scan_en      multiplexer and an inverter                   through every chain (runs r14, r15)
one projection read of the        eight 97-way read ports were 8,000 cells      bench runs test=workload, test=weights
weight table for all lanes                                                      (T[96] = -37), test=orders
result words in the basis macro   a buffer of 1,188 flops                       bench runs test=workload, test=stalls,
                                                                                test=ring
two lane file read ports,         three 34-way read ports and per-lane          every bench run; the base read's port
shared lane pipeline fields       copies of common fields                       rule by a simulation check
lane saturation flag when         the flag was raised for an exact word         equivalence of the lane's shift and
rounding reaches the smallest                                                   round with the former's (commit 5df938c);
word                                                                            no bench run reaches the case
scan chains grouped by clock      shift hold took 7,649 buffers                 scan shift through every chain (r15)
gate
change round holds input ports    sign-off's input reference differed by        sign-off hold at every corner (r15)
to 15 ps                          14 ps
gates inferred as ICGx3, clock    insertion delay 360.2 ps at SS (run r14)      clock report at SS, TT and FF (r15)
tree aimed at 30 ps slew
================================  ============================================  ==========================================

6 Changes of release 1.2
========================

Release 1.2 changes only the layout: the clock tree, spare cells and a setup margin in timing repair.
The RTL and the bench are those of release 1.1. The changes are listed below with the test that covers
each.

================================  ============================================  ==========================================
change                            reason                                        covered by
================================  ============================================  ==========================================
clock gates swapped to low Vt     three of four registers sit behind a gate,    clock report at SS, TT and FF, sign-off
before the tree                   the latest stage but one (run r17)            equiv and rtl (runs r19, r20)
trunk to the register centroid,   the tree began at the middle of the south     clock report, clock breakdown (run r17)
kept BUFx16f at most 130 um       edge and spent a level on its way north
apart, double spacing
setup repaired to a 40 ps margin  setup at SS fell to +7.9 ps with the new      sign-off slack at every corner (r19, r20)
                                  tree, since repair aimed at zero
713 spare cells in 23 clusters    a late fix needed a new placement             sign-off of the layout with spares (r16,
                                                                                r19, r20); metal-only trial (r18)
================================  ============================================  ==========================================

The changes were reviewed from the requirements, the specification and the scripts, and the review
worked cases through the routed layout of commit ed1f670. It found the faults listed below, all minor.

===  ========  ========================================  ========================================  ========================
id   severity  failing case                              fix                                       covered by
===  ========  ========================================  ========================================  ========================
C1   minor     The trunk's rule of double width and      The rule widens only the spacing, which   route log of run r20,
               spacing was written by the router as      the router keeps (commit f89a645). The    clock report
               default-width taper on all 357.6 um of    specification no longer names a trunk
               the four trunk nets, and the 4 um trunk   channel, which exists only with lane
               channel exists only with lane fences      fences.
               (3,094 cells stood in it).
C2   minor     The spare flops of cluster 08 are on      The specification and the integration     document review
               ring_clk, not clk. A compute-domain fix   notes name the clock of each cluster's
               that took them would add a crossing.      flops.
C3   minor     A spare flop taken into use by a fix      The floorplan check passes a spare flop   ci-floorplan, seen
               would be on no chain, and the floorplan   only while its D is on a tie cell and     failing on a DEF with a
               check skipped every flop named spare_*.   its output is open.                       used spare flop
C4   minor     The integration notes still gave the      Sections 4 and 5.2 were rewritten from    integration notes
               clock figures and views of release 1.1.   the release run.
===  ========  ========================================  ========================================  ========================

The review also worked through the following and found them sound: the tree and route are the same at
4 and 8 threads, every scan flop lies within 35.1 um of a spare cluster, no timed path starts or ends
at a spare flop, the shift mode's hold with the low-Vt gates (+33.6 ps at SS), the 69 tie nets through
repair, and the SLVT share (20.9%).

7 Changes of release 1.3
========================

Release 1.3 changes the RTL in two places and lays the block out again in the outline and pins of
release 1.2. The changes are listed below with the test that covers each.

================================  ============================================  ==========================================
change                            reason                                        covered by
================================  ============================================  ==========================================
a fault record for each bank in   two failed packets in a row held both banks,  bench run failed_pairs, which fails on
the snapshot input                so the next good packet's interval held its   release 1.2 (28,395 cycles, run r22);
                                  768 input beats                               compute_reset with a record held
former's saturation flag          design review A3                              unit bench of the former (run r22)
new layout, outline and pins of   the fix needs 62 flops and 182 multiplexers,  metal-only attempt (run r24); frozen
release 1.2                       more than the spares hold                     group against the base (runs r27, r28)
input hold margin 20 ps           an input held to 15 ps read 10.9 ps at FF     sign-off slack (runs r25, r26)
================================  ============================================  ==========================================

The change was reviewed from the requirements, the specification and the RTL diff, working cases cycle
by cycle through the RTL and scratch simulations of the bench. It found the faults listed below.

===  ========  ========================================  ========================================  ========================
id   severity  failing case                              fix                                       covered by
===  ========  ========================================  ========================================  ========================
D1   serious   With one fault record taken only at a     Each bank has a fault record, and a       failed_pairs, which
               failed packet's end, good, failed, good,  failed packet complete in its bank moves  sends the sequence
               failed, failed, good at back-to-back      to it whenever it is free (commit         (27,626 cycles on
               input still gave 28,395 cycles, since     34d2f52).                                 release 1.3)
               the record held the first failed packet
               when the second one ended.
D2   minor     The documents gave the wrong packet for   The specification, the interface          document review; a
               four or more failed packets in a row.     document and in_bank() state the limit    trial simulation of
                                                         of the record per bank: four in a row     four in a row (28,394
                                                         wait for the first one's commit.          cycles), not a bench run
D3   minor     No bench run covered the change, STATUS   failed_pairs checks every interval, the   failed_pairs,
               with a record held or the timing of a     bank bits under HOLD and the first beat   compute_reset
               freed bank.                               at a + 6; compute_reset resets with a
                                                         record held.
D4   minor     The README still described the exception  README section 4 rewritten.               document review
               of release 1.2.
D5   minor     The interface document did not say when   It states that the packet moves two       document review
               a failed packet that waits for its        edges after the core releases the
               record moves to it.                       record.
D6   minor     A header-only result that follows one-    Not changed. The core was idle, so the    listed in the README,
               beat failed packets into an idle core     interval follows the input, as the        section 4
               can come one cycle later than the         specification's interval rule allows.
               previous result's beats plus 2, on
               release 1.2 as well.
===  ========  ========================================  ========================================  ========================

The review also worked through the following and found them sound: results in the order of the
packets with failed and good packets mixed (4,100 one-beat failed packets in the ring run included), a
compute reset while a record is held, a weight write and a hold request meeting a held record, the
TUSER check of a packet that fills a freed bank, and the former against the reference model on 120,000
narrow and wide vectors. A bit-level model of the former differs from the reference model for right
shifts of 53 or more, in release 1.2 as well, but no use of the former reaches them (at most 51 in
the Lanczos phase and 33 in the solve).

8 Changes of release 1.4
========================

Release 1.4 recovers power with the same function, clock, outline and pins. The changes are listed
below with the run that covers each.

================================  ============================================  ==========================================
change                            reason                                        covered by
================================  ============================================  ==========================================
a clock gate in each SRAM         the SRAM views charge clock energy on every   power group (runs r30, r35); bench,
wrapper, enabled by ce            edge, 24.2 of the 54.26 mW of release 1.3     gate-level runs and equivalence (r35)
SRAM clock branch: buffer, gate   the gate alone drove the SRAM clock pin 68    clock report and breakdown (run r30)
and BUFx12f, fed by arrival       ps late
enables on the lane round path,   registers that loaded in cycles whose value   bench, power group (run r33)
base, operands, reduction,        is never read, 3.1 mW
former, solve outputs, row tags
and result holding register
one Vt policy in the don't-use    the floorplan repair ran without the list,    vt_mix in CI and the own checks (run r31)
list, given to every stage        and the layout disagreed with it
hold margins of the change        hold at FF was 9.2 ps at sign-off, 3.5 ps     sign-off slack (runs r31, r35)
round, 12 ps and 17 ps at SRAM    below the round's timing on an SRAM pin
pins
================================  ============================================  ==========================================

The change was reviewed from the requirements and the diff, working cases through the RTL, the bench's
SRAM models, the constraints and the flow scripts, with scratch simulations and timing runs on the
layouts of the time. It found the faults listed below.

===  ========  ========================================  ========================================  ========================
id   severity  failing case                              fix                                       covered by
===  ========  ========================================  ========================================  ========================
E1   serious   The BUFx12f behind each SRAM gate stood   The BUFx12f stands at the SRAM pin and    clock report and SRAM
               beside the nearest leaf, which was 81.7   the ICGx5 gate drives the wire (commit    pin slews of layout n:
               um from g_macro[0]. Its clock edge at     05e6aa4).                                 at most 36.0 ps at TT
               the pin rose in 71.2 ps at TT, over the                                             (run r30)
               60 ps that the clock pins are held to.
E2   minor     The spare flops of flow/spares.tcl are    Not changed. The Vt policy allows flops   integration notes,
               placed as LVT, and a later repair swaps   at regular Vt, and a spare flop must      section 8.1
               all 46 to regular Vt, since the policy    stay free for the tree builder. The
               allows flops there. The integration       integration notes give the flavour as
               notes called them LVT.                    either.
E3   minor     The specification (sections 7, 8, 11,     Rewritten for release 1.4.                document review
               and 12), the integration notes and the
               README still described the SRAM clock
               buffer, the reset OR of every gate and
               the disagreement of list and layout.
E4   minor     Commit messages named runs r30 and r31    The records were committed with the       runs table
               before their records existed.             release.
===  ========  ========================================  ========================================  ========================

The review also worked through the following and found them sound: every consumer of each SRAM's read
data samples it in the cycle after the access (a scratch copy with the ungated clock, whose models
return an unknown word after an idle cycle, passed all bench runs), ce comes from rising-edge flops of
the compute clock so the gate's latch sees no glitch, ce is low through a reset and the first access
after it opens the gate in its own cycle, the gates' enables have at least 115 ps of setup at SS and
137 ps of hold at FF, the four-state check and the scan-shift check pass, the netlist is equivalent to
the RTL with the macros compared at their pins, the tree under the SRAM feeds holds no inverter, and no
cell that the flow, the spares or the change round places falls on the Vt list.

9 Changes of release 1.5
========================

Release 1.5 closes the same block at 1.1 GHz, with the same function, cycle counts, outline and pins,
and signs the one layout off at both 1.0 and 1.1 GHz. The changes are listed below with the run that
covers each.

================================  ============================================  ==========================================
change                            reason                                        covered by
================================  ============================================  ==========================================
the compute clock period is a     both grades read one SDC, and the layout      sdc, constrained and exceptions groups
variable of the constraints       closes at 909 ps                              of both grades (runs r37, r39)
multiplier: two 18 x 9 half       operand into product missed by 28.3 ps at     bench, mutants, equivalence, sign-off
products, their sum with the      909 ps, with five full adders in series       slack (runs r37, r39)
sign in the second stage
reciprocal: one sum a cycle of    three restoring steps in series missed by     bench, sign-off slack (runs r37, r39)
non-restoring division            5.7 ps
lane shift stage: masks from a    the saturation flags waited for the shifter   bench, sign-off slack (runs r37, r39)
registered code of the shift      and the length count, -5.9 ps
sequencers: lane operand fields   state decode, the instruction mux and the     bench, sign-off slack (runs r37, r39)
and the weight table's read       fan-out to eight lanes took about 550 ps of
select leave registers, decided   the paths into the lanes' base registers
from the next state
extraction rules in the clock     the tree was balanced on an estimate 28 ps    clock report, clock group (runs r38, r39)
tree stage's estimates            short of the routed skew (65.6 ps at SS)
================================  ============================================  ==========================================

The RTL change was reviewed from the requirements, the specification and the diff, working cases
through the RTL, with scratch simulations that are not part of the repository. Old and new RTL ran in
lockstep under the locked testbench, comparing the ports, the lane instruction fields, the weight
table request, the reciprocal outputs and each lane's round value, partial sum, magnitude, product and
base in every cycle. All eleven bench runs, one-cycle compute resets injected in every phase of the main
sequencer, scan_en pulses and random start values gave no difference after reset. The multiplier ran
against the old one for 2,000,000 cycles with every pair of extreme operands, the reciprocal over all
262,144 mantissas, and the lane shift stage's logic was proven equal to the old one by a SAT check.
Each of these checks failed on a deliberately broken copy. A unit bench of the lane's round path
(tests/benches/lane/kdoa_lane_tb.sv, after release 1.5) builds words through the lane's own ports,
rounds them in both formats and checks the results against the rounding rule, with directed cases at
the boundary of sign-off mutant 3, and fails on a copy of the lane with that mutant's change. The
sign-off command's mutant run still lists mutant 3, whose change lies in the block's lane 3 and not in
the unit bench's own lane. The review found the faults listed below.

===  ========  ========================================  ========================================  ========================
id   severity  failing case                              fix                                       covered by
===  ========  ========================================  ========================================  ========================
F1   minor     A mantissa of 0 gives the reciprocal a    Not changed in release 1.5. The zero      review run over all
               divisor of 0, so its first step reads     flag forces the outputs, which stay       262,144 mantissas,
               the registered multiples before they are  exact, and the four-state check passes.   four-state check (run
               loaded. The unit's remainder then holds   A later change can load a nonzero         r39)
               an unknown or stale value while the       divisor for m = 0.
               quotient and shift come out 0 and 0.
F2   minor     Lint finds six new warnings: unused bus   Not changed. Synthesis removes the        lint (review run)
               fields of the Lanczos sequencer, unused   unread logic, and the names are local.
               bits of the divider's steps, and a lane
               signal hidden by a function's local
               variable.
F3   minor     The change's own formal evidence for the  The lockstep run of the review stands     review run (scratch)
               sequencers stops short: a bounded check   for it. A formal proof of the
               of 32 cycles never leaves setup, and the  sequencers is not done.
               induction matches no new register.
F4   minor     A negative word rounded at a shift of 49  Not changed. Release 1.4 gives the same   lane unit bench
               to 63 comes out -1 where the rounding     result. Read from the sequencers' RTL,    (tests/benches/lane),
               rule of section 3.2 gives 0. The new      their shifts stay far below 49, but the   which draws shifts up
               lane unit bench found it; shift 48 is     specification does not bound k, and no    to 48 alone
               right.                                    proof covers every sequence.
===  ========  ========================================  ========================================  ========================

10 Checked and held
===================

The first review also recomputed the following and found them sound. The accumulator headroom holds at
every lane count (projection sums about 2^39.6, covariance sums about 2^37, against 2^47). The 17-bit Y
word, the macro area of 9,538 um2 with the six snapshot macros in one row, the 12 um pin channels (about
70% of their vertical tracks), the pins on each edge, the accumulator loop (about 660 ps at SS) and each
coefficient stage hold. So do the macro ports in every phase, the result lengths, an IR drop of a few mV
against 21 mV, and about 11,000 flops in 16 chains of about 700.

Two of these figures do not hold for the built design. It has 17,097 flops, so its 16 compute chains
hold 1,059 or 1,060 flops each (run r10), and its placed cell count is about twice the plan's (run
r01). The IR drop is the sign-off run's figure, 2.04% or 14.3 mV (run r10).

11 Release 1.6: rounding at every shift
=======================================

Release 1.6 changes the lane's round path alone. At a shift of 49 to 63 no guard bit is left in the
48-bit word, and a negative word kept the shifter's -1 where the rounding rule of section 3.2 of the
specification gives 0. The round register shifted_up now also loads 1 for a negative word at those
shifts, which fixes finding F4 of section 9. The new term, input_sign and shift_below[48], reaches that
register alone. A first form put it into round_up, which the saturation terms read as well; at a
shift past 48 they cannot fire, but the sign-off's equivalence group compares next states from every
register state, and where the thermometer registers disagree the saturation of the first form
differed from the metal fix (run r44). The change is listed below with the run that covers it.

================================  ============================================  ==========================================
change                            reason                                        covered by
================================  ============================================  ==========================================
shifted_up also loads             a negative word rounded at a shift of 49 to   lane unit bench at every shift from 0 to
input_sign and shift_below[48]    63 came out -1 (F4)                           63 in both formats, its failure on the
                                                                                lane of release 1.5, and the equivalence
                                                                                below 49 (run r42)
================================  ============================================  ==========================================

The fixed lane gives the same outputs and the same next value in every register as the lane of release
1.5 whenever round_shift_4 is at most 48 and round_above_high_4 and round_above_low_4 hold its code
(run r42). The three registers are loaded together from the broadcast shift, and the registers after
them load only in the cycle that follows such a load. A block whose shifts stay at 48 or below
therefore behaves exactly as release 1.5, which is why the locked bench cannot see the change.

Every other place where the RTL shifts a value and rounds it was checked against the same rule at the
shifts that its field can carry. The table below gives those shifts, with the shifts that the sequences
issue in parentheses, derived from the field widths and the formulas of the specification. The rule
column says whether the rule holds at every shift that the field can carry.

========================  =======================  ========================  =======  ==================================
rounding point            field and width          shifts carried (issued)   rule     evidence
========================  =======================  ========================  =======  ==================================
lane round path           round_shift, 6 bits,     0 to 63 (covariance 0 to  yes      lane unit bench, 8,192 cases at
(kdoa_lane)               through the broadcast    22, Lanczos 0 to 33, 17,           every shift in both formats;
                          pipeline                 15 to 29, solve 17, 0 to           equivalence below 49 (run r42)
                                                   29, 13, 4 to 20)
lane base operand         round_shift_2, 6 bits,   0 to 63 (13, 0 to 29)     exact    an 18-bit word shifted by at most
(kdoa_lane)               left shift, no rounding                                     30 fits in 48 bits; f is at most
                                                                                      29 by section 3.6
coefficient former        right, 9 bits signed,    -256 to 255 (at most 51)  no       former unit bench, 6,550 vectors
(kdoa_coefficient)        from scale, f_min and                                       against the model; probe at 50 to
                          f_max, 8 bits each                                          56, 100 and 115 (run r42); G1
Y words, through the      right = e_Y, 6 bits      0 to 63 (0 to 25)         yes      as above, and the block bench,
former                                                                                bit-exact against the model
reciprocal                one round bit below the  fixed                     yes      a set round bit never meets a
(kdoa_reciprocal)         18-bit quotient                                             tie, since 2^34 / N is never an
                                                                                      odd integer for N from 2^16 to
                                                                                      2^17 - 1; block bench
peak magnitude            (key + 1) >> 1           fixed                     exact    decodes the sort key of a sample
(kdoa_snapshot_input)                                                                 back to its magnitude exactly
reduction, broadcast,     none; the broadcast      n/a                       n/a      the reduction sum is exact, and
result output, c_shift    carries round_shift,                                        c_shift is carried on the bus and
                          c_shift is unread                                           read by no unit
========================  =======================  ========================  =======  ==================================

The former's shift is the right shift of the total that its clamp gives. Inside the clamp it is
bitlen(g) - 17, at most 35 for a 52-bit total, and at the lower clamp it is smaller still. At the upper
clamp it is -(e + f_max), at most 25 for the Y words, 35 for the M words and 4 for the elimination,
and zero or below for the norms and the back substitution. For the Lanczos dot products e is a_i, whose
fields allow -80 and so a shift of 51, while the norm's own bound of 2^38 keeps a_i at -38 or above and
the shift at 9 or below. The lane's shift for the Psi words is 20 - s_k with s_k at most 16, so the
wrap of the 6-bit field at s_k above 20 is never reached.

The review of the change found the fault listed below.

===  ========  ========================================  ========================================  ========================
id   severity  failing case                              fix                                       covered by
===  ========  ========================================  ========================================  ========================
G1   minor     The coefficient former rounds a negative  Not changed in release 1.6, which is a    probe of run r42, former
               total at a right shift of 53 or more to   fix in the metal layers of the lane       unit bench (shifts up
               -1 where the rule gives 0, because its    alone. No sequence gives the former a     to 35)
               round bit is masked there, and above 110  shift above 51.
               its 7-bit window shift wraps. Shift 52
               is right.
===  ========  ========================================  ========================================  ========================
