====================================================
Run r14: sign-off of the fixed design, with --record
====================================================

A clean clone of commit be87f44, placed beside the locked limits so that the lock check compares, ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` with an empty build folder. The RTL is that of run
r13 with the weight table's signs held in packed words (commit 22a8f81). It took 37 min 5 s.
runs/r14/signoff.log holds the verdict list and runs/r14/checks.log the own checks.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 370 s
   PASS  mutants      2 of 2 items passed, 1600 s
   PASS  rtl          7 of 7 items passed, 1990 s
   SIGNOFF PASS kanjira_doa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL: SS: insertion delay 360.2 ps at u_core.u_sequencer.y_real_held[15]$_DFFE_PP_/CLK is over 350.0 ps
   own checks: 5 passed, 1 failed

The sign-off command passed every group and wrote its 21 figures to runs/signoff.csv, which is
committed. The RTL check that failed in run r13 passed with the packed sign registers. The project's
clock report failed: the latest register at SS was clocked 360.2 ps after the clock pin, against the
specification's 350 ps (run r13 had 343.4 ps on a layout that differed only by those registers).

The latest sink sat behind an inferred clock gate (ICGx1) that was fed from a weak leaf buffer (BUFx3,
63 ps of slew) and drove its eight flops through a BUFx2, so the gated branch added about 68 ps below a
leaf of the tree. Three tree settings were tried on the same netlist, each in a fresh build, and two
gate cells with the first of them. The insertion delay at SS is the latest sink of the clock report.

=======================================================  ==========  ========  ==========
trial                                                    latest ps   skew ps   clock report
=======================================================  ==========  ========  ==========
as run r14                                               360.2       58.1      FAIL
slew aim 30 ps                                           354.4       62.2      FAIL
buffers BUFx12f, root BUFx16f                            370.2       58.2      FAIL
slew aim 30 ps, skew 40 ps, clusters of 40 um            359.3       56.8      FAIL
slew aim 30 ps, gates inferred as ICGx3                  344.0       71.7      PASS
slew aim 30 ps, gates inferred as ICGx5                  361.4       50.0      FAIL
=======================================================  ==========  ========  ==========

With ICGx3 a gate drives its flops without a buffer behind it. Commits 1512f5b (gates as ICGx3) and
f026a33 (slew aim 30 ps) took that setting; the layout of the same RTL then gave setup +35.0 ps and
hold +8.7 ps at FF by the change round's timing and 57,338 synthesized cells. The margin to the
insertion limit is 6.0 ps, and the skew of 71.7 ps is 8.3 ps inside its limit of 80 ps.

The figures of the run are listed below beside those of release 1.0.

==================================  ==============  ==============
figure                              r10             r14
==================================  ==============  ==============
setup slack, SS                     +82.5 ps        +54.4 ps
hold slack, FF                      +12.0 ps        +10.8 ps
synthesized cells                   92,536          57,387
placed cells                        103,953         69,388
die area                            44,416.5 um2    37,464.2 um2
static IR drop, VDD and VSS         2.04%, 1.94%    2.33%, 1.95%
power at TT                         62.84 mW        54.64 mW
clock insertion, skew at SS         321.5, 39.0 ps  360.2, 58.1 ps
SLVT share of placed cells          10.3%           18.4%
mutants caught                      27 of 30        26 of 30
line and branch coverage            98.8%, 97.3%    99.0%, 97.6%
==================================  ==============  ==============

What it decided. The fixed design signs off, and runs/signoff.csv holds its figures. The clock gates
and the tree's slew aim changed after it; the release run r15 compares its figures with this record.
