======================================================
Run r12: area recovery at 8 lanes, synthesis to layout
======================================================

Release 1.0 synthesized to 92,536 cells and placed 103,953 against the plan's 50,000 (run r10). This
record covers the changes that took the block to 57,252 synthesized cells at the same function, the
same 8 lanes and the same schedule, and the layout trials that judged them. Every table comes from
``make unit-table`` (scripts/unit_table.py) or from the synthesis of the commit named, on the build
machine, and the sign-off of the result is run r13.

1 Synthesized cells by unit
===========================

The table gives the cells of each unit after each step. Counts of one RTL are exact from build to
build, but a change in one unit moves up to about 1,000 cells between the weight table, the
configuration and the top, so a step is judged by the units that it touched.

====================  =========  ===========  =========  =========  =========
unit                  1.0 (r10)  clock gates  + weights  + lanes    + control
====================  =========  ===========  =========  =========  =========
lanes, all 8          50,986     37,770       37,930     32,992     32,942
each lane (mean)      6,373      4,721        4,741      4,124      4,118
weight table          13,153     9,757        5,356      5,360      5,472
core (own cells)      4,611      4,729        4,548      4,741      5,222
solve sequencer       3,720      3,443        3,197      3,197      2,595
result output         4,901      2,601        2,598      2,586      544
main sequencer        3,352      2,683        1,883      1,850      1,823
configuration         1,313      2,632        1,364      1,246      1,237
snapshot input        2,013      1,557        1,536      1,561      1,241
Lanczos sequencer     1,918      1,302        1,322      1,305      1,155
reduction             1,729      1,762        1,674      1,095      1,094
coefficient former    1,707      1,699        1,700      1,671      1,133
reciprocal unit       866        754          781        758        746
ring node             592        581          575        575        576
broadcast             381        365          370        519        509
other units           1,294      906          885        845        963
total                 92,536     72,541       65,719     60,301     57,252
====================  =========  ===========  =========  =========  =========

The steps are the commits cef2227 (clock gates), 0277b84 (weight table), 2520376 (lanes) and d3c3c44
(control units). Commit 0c61f23 then rewrote two lines of the solve sequencer (section 5), commit
22a8f81 the weight table's sign registers (run r13), and commit 1512f5b infers the gates as ICGx3 (run
r14); the synthesis of the release, run r15, counts 57,338 cells.

- Clock gates. Every enabled flop held its value through an AO32 multiplexer and an inverter at its
  output, so a flop cost about three cells. Synthesis now turns each enable of 12 bits or more into a
  clock gate (1,240 gates for 11,950 bits at cef2227), which removed 20,000 cells without an RTL change.
- Weight table. Each projection read is shared by the four lanes of a channel family (a, 95 - a,
  a + 96, 191 - a), and one read a cycle serves both families of a group, so the table has one
  projection read port in place of eight. The solve's 16 beam weight pairs are kept from the
  projection. LANES = 8 is now the only value accepted.
- Lanes. Resets that nothing observes were dropped, the lane file reads the base word through a free
  port (two read ports in place of three), saturation and the magnitude share one length measurement,
  the fields that all lanes receive alike go through one pipeline in the broadcast unit, the reduction
  forms a carry-save sum, and the multiplier forms the product in one stage and its sign in the next.
- Control units. The result words are held in the basis macro in place of a buffer of 1,188 flops,
  the solve fills them one entry a cycle, and the coefficient former, the snapshot input and the
  Lanczos sequencer were narrowed. The bench's intervals are unchanged: 27,626 cycles in the workload
  run and 27,993 at worst in the restarts run.

2 Placed and final cells
========================

The layout adds a scan multiplexer to every flop (the scan flop is one cell), a clock tree, timing
repair and hold buffers. Release 1.0 against the first layout with clock gates and the released layout
of this job (run r15) are listed below, in cells of the layout (taps and fill left out).

====================  ==============  ================  ===============
item                  1.0 (r10)       clock gates, r12  1.1 (r15)
====================  ==============  ================  ===============
synthesized cells     92,536          72,541            57,338
flops                 17,097          17,097            15,395
hold buffers          3,983           4,252             4,135
timing repair         6,407           6,675             5,006
clock tree            683             1,838             1,890
placed cells          103,953         86,967            69,761
====================  ==============  ================  ===============

The first layout with clock gates stitched the scan chains by location alone. Neighbours in a chain
then sat on different gates or on the free clock, and shift hold took 7,649 buffers on scan inputs
(9,957 hold buffers in all, 91,981 placed cells, setup +19.4 ps at SS by the change round's timing).
The chains now keep each gate's flops together (commit 074efae), which left 1,898 buffers on scan
inputs, 4,252 hold buffers in all, and setup +36.3 ps.

3 Fences
========

Design review finding B1 planned a fence for each lane and one for the spine in the south band. At
release 1.0 they would have filled 0.81 of their columns and were not made. With the smaller units they
were tried again at placement on a trial merge of the three RTL branches (lanes at commit 5df938c,
control units at commit 4d0a8f5), in the outline derived for it, at a density of 0.79 with the
configuration unit in the spine's fence (left outside, in a trial on the netlist of commit cef2227, its
reads of the spine's registers were 244 ps short).

==================  ================  ==============
placement (SS)      worst slack       total negative
==================  ================  ==============
no fences           -2.1 ps           -5.3 ps
lane and spine      -111.0 ps         -26,650 ps
fences
==================  ================  ==============

The worst paths with fences ran from the spine across the fence gaps to the lanes' base registers and
from the lanes to the Lanczos sequencer. No fences are made, and the placer, guided by the macros and
pins, now puts the lanes in a row across the south band with the spine's sequencers between them
(runs/layout_units.png).

4 Sign-off trials on the way
============================

A sign-off run of every group but the bench, coverage, mutants and record on the layout of commit
cef2227 with the flow changes (build of 22:00) passed 23 groups and failed one.

.. code-block:: text

   FAIL  constrained  17 of 19 items passed, 1596 s
           fail endpoints/func: 5 endpoints are unconstrained: u_result_output.buffer[13][1][11]$_DFFE_PP_/SI, ...

Synthesis had put the unused words of the result buffer behind clock gates whose enable was tied low,
flops that only a scan shift could load, and the scan inputs that they drive were timed in no mode.
The scan swap now stops on such a gate (FLW-104, seen to stop on u_result_output.clockgate$_104), and
the RTL that holds the result words in the basis macro has none. The same run measured setup +43.9 ps
and hold +7.6 ps at FF, IR drop 1.87%, and 57.26 mW at TT.

A run of the timing groups on the layout of commit c53df8b then failed hold on one input.

.. code-block:: text

   fail hold/func/SS: -0.007755 ns (at least 0), s_axis_tuser[21] to u_snapshot_input.beat_user[21]$_DFFE_PP_/D

Input ports are timed against the clock's mean arrival, and the sign-off command took its reference at
304.5 ps where the change round took it at 318.6 ps, so the input had passed the round by 5.35 ps.
The change round now gives every input endpoint 15 ps of hold at each corner (commit 0be7837). On that
layout it added two buffers, and the timing groups then passed.

5 The mutant runs' reading of the RTL
=====================================

The sign-off's mutant runs simulate the RTL as another front end reads it. On the merged RTL the
workload run failed there with no mutant on, while both simulators passed.

.. code-block:: text

   error run: with no mutant on, run test=workload of kanjira_doa_tb does not pass on the RTL as Yosys
   reads it: BENCH FAIL at 28660.500 ns: result beat 1: got 003e467000001ec3 last 0, expected
   003fecd001bc1ec3 last 0

Runs of the mutant group on single commits of the control branch placed the cause in commit cb163df,
whose solve wrote a result word's slot by a part-select at a run-time offset and indexed the row by a
size cast of a 5-bit difference. Commit 0c61f23 writes both plainly (a case on the slot, a 3-bit sum
for the index); the workload run then passed in that reading. Which of the two forms was read
differently was not isolated.

6 Not run here
==============

Equivalence of each step's netlist was not run step by step; the sign-off of run r13 proves the final
one. Placement of the intermediate steps with their own outlines stopped at the tied-enable check of
section 4, so section 2 gives placed counts only for release 1.0, the first layout with clock gates
and the final layout.
