==========================================
Run r43: the unused shift and round module
==========================================

Since the coefficient former moved to one window shift (commit bf426df), no module has instantiated
kdoa_shift_round, yet design.json still listed rtl/kdoa_shift_round.sv, so lint and synthesis read it,
and the specification's unit table still named it. The lanes round in their own shift stage and the
former in its own second stage. Commit 3645f53 deletes the file and its design.json entry, and commit
1e5d840 drops its row from the unit table. A search of the repository (RTL, bench and unit-bench file
lists, scripts, tools, CI, sign-off configurations and documents) found no other file that lists or
includes it. The remaining matches are the reference model's ``shift_round`` function and its caller
in the case generator, which are not the module.

The block was synthesized twice with ``make synth``, at the flow's grade (909 ps), each run in its own
build folder and pinned to two cores with ``taskset -c 2,3``:

.. code-block:: text

   commit 6d9496c (26 files):  make synth BUILD=build/with
   commit 3645f53 (25 files):  make synth BUILD=build/without

The two netlists are byte-identical, so the module added nothing to the design and no equivalence run
is needed. The cell mix, cell area, path and estimate reports are identical too. The only difference
in the reports is the processor time and peak memory of each run.

=========================  ================================================================
build                      sha256 of build/BUILD/synth/kanjira_doa.v
=========================  ================================================================
with (6d9496c)             a8bb569dd7e72f5cf77c6797f349a868b114307676e3c320f25ce1edd9d82a2c
without (3645f53)          a8bb569dd7e72f5cf77c6797f349a868b114307676e3c320f25ce1edd9d82a2c
=========================  ================================================================

The figures of both runs are listed below.

=========================  ===============  ===============
figure                     with             without
=========================  ===============  ===============
RTL files read             26               25
standard cells             60,720           60,720
LVT cells                  52,682           52,682
SLVT cells                 6,724            6,724
RVT cells                  1,314            1,314
SLVT share                 11.1%            11.1%
registers                  15,817           15,817
SRAM macros                9                9
standard-cell area         9,920.1 um2      9,920.1 um2
worst slack (estimate)     -76.2 ps         -76.2 ps
wall time of make synth    1 min 22 s       1 min 32 s
processor time             125.9 s          135.0 s
=========================  ===============  ===============

The last lines of the cell mix report (scripts/cell_mix.py), equal in both builds, are shown below.

.. code-block:: text

   total                               60720   52682    6724    1314
   macro fakeram7_128x64                   1
   macro fakeram7_256x34                   2
   macro fakeram_256x128                   6
   SLVT share 11.1% of 60720 standard cells
   standard-cell area 9920.1 um2

``make rtl-lint`` passes at commit 3645f53, and its check that design.json lists every file of rtl/
finds nothing left over. The worst slack is the synthesis estimate with ideal clocks, before any
repair, and is not a sign-off figure.

At commit 3645f53, ``make bench BUILD=build/without THREADS=2`` passed all 11 runs of the testbench and
both unit benches in 1 min 13 s, with a coefficient latency of 5 cycles and 27,993 cycles a detection
in the restarts run. The layout and the sign-off command were not run, because the netlist that they
start from is unchanged.
