=====================================
Run r33: standard-cell power causes
=====================================

Run r33 looked for standard cells that burn power without need, from the instance table and the
per-pin activity of the power group of layout a (run r30), and fixed each cause in the RTL, one
commit at a time (commits b56285e to a50a184). Each step was built with ``make gds THREADS=4`` and
judged by ``signoff run --only power`` and ``--only slack`` with their own output folders. Every step
passed ``make bench`` with output equal line for line to that of commit 8d154d7 (workload 27,624
cycles from the bench's counter, restarts 27,993, coefficient latency 5, results bit-exact) and
``make rtl-lint``.

1 Causes and fixes
==================

The figures of each cause are from layout a (TT, workload run). Lane figures are for all eight lanes.

=============================================  =========  =============================================
cause                                          power      fix
=============================================  =========  =============================================
round path (round_input, shifted, round_value   1.16 mW    load only for an instruction that rounds,
and raw_length) loaded after every accumulate              feeds the tree or measures (about 3% of
                                                           cycles)
base register with its slot and shift loaded    0.59 mW    load only for an ACC_BASE instruction
every cycle
reduction sums and the former's first stage     0.37 mW    load only with a valid total (about 2% of
loaded every cycle                                         cycles)
operands and product registers loaded when      about      load only when the lane accumulates
the product is dropped                          0.3 mW
solve sequencer outputs (about 230 bits)        0.25 mW    load only while the register or its next
loading zeros outside the solve                            value is non-zero
covariance row tags shifting every cycle        0.07 mW    shift only while a result is on its way
result output holding register loading          0.06 mW    load only with an arriving word
whenever free
=============================================  =========  =============================================

Every sequence that writes a lane result also rounds it, so the write term was dropped from the round
path's enable (commit efcf6d5), and a simulation assertion in kdoa_lane.sv checks the rule. A mutant
that dropped that term had survived the bench.

2 Layouts
=========

The table lists the power group's total and the slack that ``--only slack`` gave at each step.

=====  ========  ======================================  ========  =========  ==========
step   commit    change                                  power     lanes      setup, SS
=====  ========  ======================================  ========  =========  ==========
a      8d154d7   SRAM clock gates (run r30)              32.63     10.45      +73 ps
p1     b56285e   round path                              30.98     8.96       +87.7 ps
p2     d4cf1f1   base register                           30.50     8.39       +71.9 ps
p3     fd8be7a   reduction and former                    29.68     8.56       +57.4 ps
p4     c40059d   operands and products                   29.71     8.32       +67.9 ps
p5     a50a184   write term, solve, row tags, output     29.53     8.29       +86.3 ps
=====  ========  ======================================  ========  =========  ==========

Operand isolation (p4) saved 0.24 mW in the lanes, but repair buffers and the clock network of that
layout took as much, because the lanes accumulate in about 90% of the cycles. The last four commits
were judged together on p5. These layouts lack the change round's hold margins (run r31), so their
hold figures are not comparable and are not listed.

3 Not fixed
===========

- Weight registers of the weight table (0.31 mW): projection runs 87% of the cycles and the cosine
  and sine values alternate every cycle.
- Multiplier arrays and accumulator adders (about 0.4 mW a lane): needed work in about 90% of cycles.
- Broadcast spine stage (0.08 mW) and pair data (0.04 mW): the spine's clear must be exact in every
  cycle, so an enable needs a valid bit carried along it. Left for a later release.
- Register groups under the clock-gate minimum of 12 bits (524 bits) stay ungated (run r32).

4 What the bench cannot see
===========================

Each new enable can be widened, forced to one or given back a dropped term without any change at the
ports, since it changes power only. A mutant of that kind survives the locked bench by nature, for
example in operand_load, the base enable, the reduction and former enables, the arrival term of the
result output and the round path's stage enables. Narrowing mutants of the magnitude terms, the solve
output load and the row-tag enable failed the bench when tried by hand. The sign-off command's mutant
draw of run r35 is the count that binds.
