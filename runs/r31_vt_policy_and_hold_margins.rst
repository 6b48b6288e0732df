==========================================
Run r31: Vt policy and hold margins
==========================================

Run r31 built the layout of the SRAM clock gates (commit 8d154d7) again with the threshold-voltage
policy of release 1.4 and the change round's hold margin (layout b), with ``make gds THREADS=8`` from
the floorplan on, and judged it against layout a of run r30 with ``signoff run --only power,ir`` and
``--only timing`` and with ``make vt-mix``.

1 Vt policy
===========

Up to release 1.3 the don't-use list named every regular-Vt cell, but the flow's floorplan stage
repairs timing before any stage sets the list, and its Vt swap left about 14,000 flops at regular Vt.
The trial of run r26 gave that stage the whole list and lost 36 ps of setup at SS and 0.34 mW. Release
1.4 states one policy instead, and every stage is given it: regular Vt is allowed for flops and clock
gates, and every other regular-Vt cell of the kit (185 cells, found in its abstract by the Makefile)
stays on the list. A hook before the floorplan stage sets the list there too (flow/dont_use.tcl).
Regular-Vt flops leak less than their LVT twins and stand on paths that the floorplan repair found
with slack to spare. vt_mix.py checks the placed design in CI and the final layout in the own checks,
and fails on any cell that the list forbids.

===========================  ==============  ==============
figure                       layout a        layout b
===========================  ==============  ==============
regular-Vt cells             13,814          13,849
cells the list forbids       0               0
SLVT share                   18.9%           20.0%
setup slack, SS              +73.3 ps        +108.2 ps
hold slack, FF               +9.2 ps         +9.9 ps
power at TT                  32.63 mW        32.74 mW
===========================  ==============  ==============

Every regular-Vt cell of layout a was already a flop, so the list changed the floorplan repair's
choice of the other cells only, and the layouts differ within the spread of one layout to the next.

.. code-block:: text

   vt_mix: PASS, SLVT 20.0% of 68340 cells (limit 32%), none of the 185 cells that the Vt policy forbids

2 Hold margin
=============

Layout a passed hold at FF by 9.2 ps at sign-off, on a scan input in the weight table, and the change
round had aimed only at zero. The round now repairs hold at the fast corner to 12 ps. In layout b it
added 689 cells and read +13.3 ps, but sign-off read +9.9 ps on an SRAM data pin:

.. code-block:: text

   eco: after  hold  fast    worst    13.32 ps,     0 violating endpoints
   hold/func/FF 0.009855 ns (at least 0), u_snapshot_input.beat_data[27]$_DFFE_PP_/QN to u_snapshot_banks.g_macro[1].u_sram.u_macro/wd_in[27]

Sign-off reads the SRAM paths 3.5 ps below the round's own timing there, against 0.4 ps on other
paths (run r30, layout g). The round therefore holds SRAM data and address pins to 17 ps with a buffer
at the pin, as it holds input ports to 20 ps (flow/eco.tcl). On layout g that added 9 buffers and left
every other figure as it was.
