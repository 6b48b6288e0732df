=====================================
Run r46: release 1.6, release bars
=====================================

Release 1.6 had passed the whole sign-off with --record (run r45), but from commit f8a46dd, while the
release commit also changed the Makefile, scripts/integration_figures.py and the documents. Run r46
is the release run of the release commit 8fe1541: a clean clone beside the locked limits, with an
empty build folder, runs ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` for both grades in turn,
with nothing else of that size on the machine.

1 First attempt, stopped
========================

The first attempt started at 16:14 UTC. At 16:25 UTC, while the 1.0 GHz grade was being signed off, a
``make -q final`` in the run's own clone, meant to ask whether the final layout was built, ran the
base's recipe. Make runs a recipe line that calls make even under -q, the base's own check failed
under the inherited -q, and the recipe removed build/base and built it again from commit 48911f6. The
new base matched its sums in eco/base.sha256 at 16:31 UTC, and the frozen group passed at 596 s, but
the run's inputs had been rewritten under it. It was stopped at 16:32 UTC and started again from a new
clone. The hazard is listed in the known weaknesses (section 6.3), and the later measurements of this
run read its files directly.

2 Second attempt
================

A new clean clone of 8fe1541 ran the same command from 16:32 to 19:33 UTC. It rebuilt the base of
release 1.5 to its sums by 16:38, made the change stage, wrote the views by 16:41, then signed off
the 1.0 GHz grade (4,989 s) and the 1.1 GHz grade, each followed by the own checks. The verdict lines
are in r46/signoff_GRADE.log and the own checks' tables in r46/checks_GRADE.log.

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS kanjira_doa: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks of kanjira_doa: 6 passed, 0 failed
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS kanjira_doa_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks of kanjira_doa_1100: 6 passed, 0 failed

Both reports give release true and no group left unrun. The record group compared each grade with
run r45's row of runs/signoff.csv and passed 23 of 23 items. Of the 109 figures of each report, 106
equal run r45's. The other three are the simulation time and the line and branch coverage, since a
release binds the block's own bench alone, as run r45's coverage notes also state.

=====================  ==============  ==============
coverage               r45, --record   r46, --release
=====================  ==============  ==============
lines                  99.3%           99.2%
branches               98.3%           97.9%
=====================  ==============  ==============

The mutant group passed with the survivors of run r45 (3 and 19) and every control mutant caught. The
rtl group again left 442 of 48,534 compare points to random cycles.

3 Files
=======

The run's files are listed below with the first digits of their sha256, beside the runs that built
the same file.

======================  ========  =====================================
file                    sha256    equal to
======================  ========  =====================================
final DEF               96fef9d3  runs r44 and r45
final netlist           f9efe32d  run r45
LEF abstract            ac3e2620  release 1.5 (run r41) and run r45
Liberty SS, TT, FF      46b5cdff  run r45 (SS; TT c5905ebe, FF 8f9bc64d
                                  also equal)
hand-off netlist        a97a82f0  run r45
======================  ========  =====================================

4 Own checks
============

The own checks passed 6 of 6 in each grade with the figures of run r45, which the table below gives.

=================================  ======================  ======================
check                              1.0 GHz                 1.1 GHz
=================================  ======================  ======================
accumulator loops, least slack     282.3 ps (lane 4)       191.3 ps (lane 4)
coefficient broadcast, least       334.5 ps (lane 3)       243.5 ps (lane 3)
clock insertion and skew at SS     301.7 ps, 53.5 ps       301.7 ps, 53.5 ps
SLVT share, forbidden cells        16.1%, none             16.1%, none
scan chains                        17, 15,817 flops        17, 15,817 flops
four-state check, view check       pass, pass              pass, pass
=================================  ======================  ======================

5 Figures read from the run's layout
====================================

After the run, the commands of ``make clock-cost`` (both grades) and ``make clock-breakdown`` were
run on the run's final database and SPEF, and ``make integration-figures FIGURES_RUN=r46`` on its
views and 1.0 GHz report (r46/clock_cost.txt, r46/clock_breakdown.txt).

- Clock cost on the worst setup path at SS: 10.9 ps in both grades (release 1.5 at 1.1 GHz: 10.9 ps).
  Over the 200 worst paths the mean is 21.9 ps and the largest 78.8 ps.
- SRAM clock pins at SS: 257.3 to 301.7 ps, against 271.5 to 297.4 ps for the registers. Snapshot
  SRAMs 1 and 3 are clocked 14.2 and 10.8 ps before the earliest register, as in release 1.5.
- SS Liberty, latest clk arc: 301.9 ps (limit 350 ps). The integration notes' tables written from
  this run equal those of run r45 in all 16 tables, so doc/integration_figures.rst now carries the
  label r46.

.. code-block:: text

   clock cost of kanjira_doa at 909 ps: 200 worst paths, mean 21.9 ps, median 20.2 ps, largest 78.8 ps, worst path 10.9 ps
   clock breakdown: SS insertion 257.3 to 301.7 ps late, 248.3 ps early, skew 53.5 ps

6 Not covered
=============

The run does not include the project's own targets outside ``make signoff``: the lane unit bench's
miss targets and the lane's equivalence (run r42), whose bounded check by the equivalence checker
still gives no answer and stays a listed miss.

After the run, .ci/run on a fresh clone of 8fe1541 with an empty HOME, alone on the machine, passed 6
of 6 steps, the new document check among them, in 16 min 52 s (r46/ci.txt).
