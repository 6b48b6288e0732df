==========================================================
Run r23: the release 1.2 base rebuilt, and the trial on it
==========================================================

Release 1.3 is a change on the layout of release 1.2, and the RTL will differ from that of commit
290f57e, so the base layout now comes from that commit rather than from the block's own ``make gds``.
``make base`` extracts the commit into build/base, builds it there with its own Makefile at 8 threads,
and compares the sums of its 6_final.def and 6_final.v with eco/base.sha256. The runs below were made
at commit 7b18208 on the build machine, with at most 8 threads.

1 Base
======

The first ``make base`` built the tree from nothing in 2 min 22 s (synthesis 28 s) and printed the two
files as matching. A second call, after a ``touch`` of the DEF, was skipped. The DEF was then changed by
one comment line, and ``make base`` built the tree again from the commit in 2 min 9 s and matched again.
The block's own ``make gds THREADS=8`` at this commit, whose RTL is still that of release 1.2, wrote the
same two files.

The sums of the base are listed below. They equal those of clean builds of commit b7dd4b2 on two
machines and that of 290f57e from a clean clone.

===========  ================================================================
file         sha256
===========  ================================================================
6_final.def  5ce9fde384d1af63d34be4d000b799a558d1c0eea58f34d4b713d8cdd3f7a07f
6_final.v    76f82c7b7b91bc33429240a7b791f62016139335095c98d1c81da0ed21e5ea99
===========  ================================================================

The comparison failed on a copy whose DEF had one line more, and ``make base`` with an absent commit
stopped with a message after the content check had failed.

.. code-block:: text

   6_final.def: FAILED
   6_final.v: OK
   FAIL: build/tmp/doctored/build/flow/results/asap7/kanjira_doa/base differs from the release 1.2 layout pinned in eco/base.sha256
   FAIL: commit 0000000000000000000000000000000000000000 of release 1.2 is not in this repository

2 Frozen group of the block
===========================

signoff/kanjira_doa.toml now holds ports, pins, pin_order and outline against the base DEF. On the
block's own layout, which is the base byte for byte, the group stopped with an error, because the
command refuses a start equal to the final layout.

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 7 s
           error run: frozen.start is the final layout itself

With one comment line added to the final DEF the group passed (4 of 4 items, 0 changes each), and with
the pin s_axis_tdata[5] moved 0.192 um north it failed.

.. code-block:: text

   FAIL  frozen       3 of 4 items passed, 101 s
           fail pins: 1 changes: s_axis_tdata[5] (was M4 0.0 74.208 0.084 74.232, is M4 0.0 74.4 0.084 74.424)

The pin order did not change in that case, so pin_order passed. ``signoff validate`` reads the keep
list without judging its entries, and a run with an unknown one stops with the accepted kinds (ports,
logic, netlist, clock_tree, placement, base_layers, pins, pin_order, outline). The block's ports do not
change, so ports is kept as well, which compares the port list that the pin shapes alone would not. The error on an unchanged layout
stands in signoff/pending until the layout of release 1.3 is built.

3 Metal-only trial on the base
==============================

``make eco-metal-trial THREADS=8`` took 11 min 42 s, of which the sign-off groups took about 11 minutes.
The script chose the same gate and spare as in run r18 (u_config._1214_ onto spare_05_OR2x2_1, 1.24 um
apart) and routed the same four nets again. Every group that ran passed, and the equivalence job proved
the changed netlist equal to the RTL of release 1.2.

==========  ==============  ==========================================================
group       result          figures
==========  ==============  ==========================================================
frozen      7 of 7 items    0 cells added, removed, resized or moved, 4 nets rerouted
equiv       6 of 6 items    scan_en at 0
slack       36 of 36 items  setup +67.6 ps (func, SS), hold +11.5 ps (func, FF)
electrical  13 of 13 items
routing     6 of 6 items    0 of 70,918 signal nets open, 0 shorts, 0 violations
lvs         7 of 7 items
drc         3 of 3 items    77 of 384 windows, 39,594 markers of stock rules not judged
antenna     N/A             the kit has no antenna rules
==========  ==============  ==========================================================

``make eco-metal-trial-moved`` (2 min 15 s) moved the old gate one site east, and the frozen group
failed it with exit status 1, as it must.

.. code-block:: text

   FAIL  frozen       6 of 7 items passed, 114 s
           fail base_layers: 2 changes: u_config._1214_ (OR2x2_ASAP7_75t_L gone from 224.748 113.94 MY), u_config._1214_ (OR2x2_ASAP7_75t_L new at 224.802 113.94 MY)
   frozen group on the moved cell: exit 1

4 DRC windows
=============

The DRC deck ran on 77 windows, which tile the die 24 by 16 (9.83 by 9.92 um each). The window clips in
the sign-off folder were mapped to their tiles by the boxes of their cut layers, which overlap a tile by
at most 0.87 um. The changed nets reach the tiles listed below, numbered by column and row from the
south-west corner.

===============  ============  ===================================  =====================================
net              wire, um      tiles in windows that ran            tiles not run
===============  ============  ===================================  =====================================
_3313_           27.9          (22, 12)                             (22, 11), (23, 11)
u_config._0058_  53.8          (22, 8), (22, 10), (22, 12)          (22, 9), (22, 11)
net3059          53.1          (22, 10)                             (22, 9), (22, 11), (23, 11), (23, 12)
spare_05_low_0   8.0           none                                 (22, 11), (23, 11)
===============  ============  ===================================  =====================================

Tile (22, 11) holds the spare, the old gate and every pin that the change moved, and it did not run,
so the deck saw parts of three of the four nets but not the change itself. The command draws other
windows with --seed, which was not tried.

5 Not checked
=============

The whole sign-off was not run at this commit. The trial judges the base with the SDC of the working
tree, which equals that of release 1.2 at this commit.
