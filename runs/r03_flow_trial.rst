======================================
Run r03: first route of a partial core
======================================

Before the Lanczos and solve sequencers existed, the RTL of that time (projection and covariance
only, no basis macro) was taken through the whole flow to GDS, to prove the flow scripts and the
sign-off configuration. It placed, built its tree and routed with no router markers in about six
minutes. The sign-off command's layout and timing checks then gave:

.. code-block:: text

   PASS placement, grid, macros, routing (0 markers), electrical
   PASS slack: setup +27.6 ps at SS, hold +8.4 ps
   FAIL clocks: slew/func/TT and slew/shift/TT 86.67 ps (limit 60) at
        u_snapshot_input.pair_valid$_SDFF_PP0_/CLK; 50 of 14,537 clock pins over

Its netlist had no path from the coefficient register to the lanes, since nothing yet selected it,
so its lane report could not judge the broadcast, and its figures stand for no committed design. It
decided two things: the flow needed a fix of the scan swap, which took the regular-Vt flops that
the clock gate's library brought in (the final DONT_USE list bars them), and the clocks check alone
takes about half an hour, so whole sign-off runs are planned around it.
