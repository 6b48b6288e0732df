=============================================================
Run r13: first sign-off of the area-recovered design, failed
=============================================================

A clean clone of commit 0c61f23, placed beside the locked limits so that the lock check compares, ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` with an empty build folder: synthesis, the layout
flow with the change round, the hand-off views, the whole sign-off run in modes func and shift at SS,
TT and FF, and the project's own checks. It took 34 min 28 s. runs/r13/signoff.log holds the verdict
list and runs/r13/checks.log the own checks.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 270 s
   PASS  mutants      2 of 2 items passed, 1759 s
   FAIL  rtl          5 of 6 items passed, 1859 s
           fail registers: 40 of 15395 registers' next states differ from the RTL:
           u_core.u_weight_table.beam_negate[0][0], u_core.u_weight_table.beam_negate[0][10], ...
   SIGNOFF FAIL kanjira_doa (not signed off): 27 passed; failed: rtl; not applicable: frozen,
   antenna, rebuilt, levels, faults, record
   own checks: 6 passed, 0 failed

Every other group passed, and so did the own checks, the view check's proof of the hand-off netlist
against the RTL among them. The 40 registers are the weight table's eight lane signs (negate) and its
32 beam signs (beam_negate). In the netlist the register named negate[i] drives lane 7 - i: synthesis
numbered the elements of these one-bit unpacked arrays from the other end than the RTL check's reading
did, so the check paired each register with the wrong one. The function was right, since every bench
run passed on the synthesized and the final netlist. Commit 22a8f81 holds the signs in packed words
(negate_bits, and beam_negate as a packed word for each of C and S), whose bit numbers every reading
shares, and the RTL check of the layout of that commit passed (run r14).

The change round found four input endpoints under its 15 ps hold margin and buffered them, and timed
hold at SS, TT and FF.

.. code-block:: text

   eco: before setup slow    worst    31.70 ps,     0 violating endpoints
   eco: before hold  fast    worst     6.94 ps,     0 violating endpoints
   eco: 4 input endpoints with hold under 15.0 ps
   eco: after  hold  fast    worst    12.53 ps,     0 violating endpoints

The figures of the run are listed below beside those of release 1.0. They stand for the layout of
commit 0c61f23, which was not released.

==================================  ==============  ==============
figure                              r10             r13
==================================  ==============  ==============
setup slack, SS                     +82.5 ps        +43.0 ps
hold slack, FF                      +12.0 ps        +12.0 ps
synthesized cells                   92,536          57,228
placed cells                        103,953         70,154
die area                            44,416.5 um2    37,464.2 um2
static IR drop, worse rail          2.04%           2.32%
power at TT                         62.84 mW        54.57 mW
clock insertion, skew at SS         321.5, 39.0 ps  343.4, 58.9 ps
SLVT share of placed cells          10.3%           21.9%
mutants caught                      27 of 30        26 of 30
==================================  ==============  ==============

What it decided. The area-recovered design passed every check but the RTL check, whose failure was a
naming mismatch and is fixed by commit 22a8f81. The figures that this run wrote to runs/signoff.csv in
its clone were not kept; run r14 records those of the fixed design.
