========================================================
Run r09: layout of the restart budget and the ECO stage
========================================================

The restart budget, the basis rank in the header and the masking of the basis record (commit 19d02ba)
were built to GDS with ``make gds THREADS=6`` in a scratch checkout, before the ECO stage had joined the
flow, and the sign-off command judged its timing and size (``--only slack,size,goals``). Setup passed
at every corner with +93.6 ps at SS. Hold missed at TT and FF on two input ports of the snapshot
stream.

.. code-block:: text

   FAIL  slack        32 of 36 items passed, 839 s
         fail hold/func/TT: -0.005144 ns (at least 0), s_axis_tuser[19] to u_snapshot_input.beat_user[19]$_DFFE_PP_/D; 1 of 35105 endpoints miss
         fail hold/func/FF: -0.006874 ns (at least 0), s_axis_tuser[19] to u_snapshot_input.beat_user[19]$_DFFE_PP_/D; 2 of 35105 endpoints miss

The port budgets refer to the mean clock arrival of the routed tree (170.8 ps at FF), and the capturing
flop's clock arrives 38.4 ps later (209.2 ps). The input path of 45.7 ps through the port buffer and one
AO32 then falls 6.9 ps short of the hold requirement with its 8 ps uncertainty. The clock-tree stage had
repaired hold with a 15 ps margin on its own parasitic estimate, so the extracted routing moved these two
endpoints by more than the margin.

The same RTL with the ECO stage between detailed routing and finish (commit 3f153ff, which also drops
the unreachable column-order term of the restart decision) was built the same way. The ECO stage found
one hold miss at FF on its own extraction and repaired it.

.. code-block:: text

   eco: before hold  fast worst    -0.48 ps,     1 violating endpoints
   eco: 151 cells added, 0 removed, 65 resized and 0 moved by the edits
   eco: 408 nets routed again
   eco: after  hold  fast worst    12.24 ps,     0 violating endpoints
   eco: database written with the edits, 0 setup and 0 hold endpoints still violating

The sign-off command then passed slack, size, placement and routing.

===========================  ===============  ==============
figure                       19d02ba, no ECO  3f153ff, ECO
===========================  ===============  ==============
setup slack, SS              +93.6 ps         +82.5 ps
hold slack, FF               -6.9 ps          +12.0 ps
hold slack, TT               -5.1 ps          +21.2 ps
synthesized cells            91,913           92,536
die area                     44,273 um2       44,417 um2
===========================  ===============  ==============

What it decided. The ECO stage stays in the flow as the last repair of the routed database, and its hold
figure at FF (12.24 ps) agreed with the sign-off command's (11.95 ps) within 0.3 ps. The stage times SS
and FF only, so a miss at TT alone would reach the sign-off command unrepaired. This was not seen.
