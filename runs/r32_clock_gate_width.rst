================================
Run r32: clock-gate width trial
================================

Synthesis puts a clock gate in front of every register enable of 12 bits or more. Run r32 raised that
minimum to 24 bits in the synthesis script and built the layout of the SRAM clock gates with the Vt
policy and hold margin of run r31 (``make gds THREADS=4``, layout cg24), to see whether fewer, larger
gates bring the tree's insertion delay down and at what cost in flop clock power. It is compared with
layout b of run r31, which is the same design with the minimum of 12 bits. Power is the sign-off
command's (``signoff run --only power``), the clock figures are the breakdown's at SS without derates
(``make clock-breakdown``), with the SRAM clock pins left out because their branch changed between the
two layouts (run r30).

=================================  ==============  ==============
figure                             b (12 bits)     cg24 (24 bits)
=================================  ==============  ==============
clock gates                        1,082           214
synthesized cells                  57,354          70,108
synthesized area                   18,764 um2      19,658 um2
register clock arrival, SS         294.6-321.2 ps  282.6-310.5 ps
power at TT                        32.74 mW        33.11 mW
sequential                         7.68 mW         8.25 mW
clock network                      4.19 mW         4.08 mW
=================================  ==============  ==============

Most gates in front of 12 to 23 bits serve an 18-bit word of a lane file or the weight table, so at
24 bits those words lost their gates and every one of their flops took a hold multiplexer and a clock
edge in every cycle. The tree lost a level (8 or 9 cells from the clock port instead of 9 to 11), and
the registers' latest arrival fell by about 11 ps, but the flops drew 0.57 mW more, the logic grew by
12,750 cells, and the clock network saved only 0.11 mW. The figures favour the narrow gates, so the
minimum stays at 12 bits, and the clock aim of about 315 ps is pursued in the tree instead (run r30).
