====
Runs
====

Each run that decided something is listed below, with a record of its own in this folder. Slack is
the sign-off command's figure at the slow corner (setup) and at the fast corner (hold), from its own
extraction; overflow is global routing's; DRC is the router's marker count after detailed routing;
area is the standard-cell area of the final layout.

=====  ==========  ======================  ==========  ==========  ==========  ========  =====  ==========
run    commit      stage reached           WNS ps      TNS ps      hold ps     overflow  DRC    area um2
=====  ==========  ======================  ==========  ==========  ==========  ========  =====  ==========
r01    bb60cac     synthesis (3 counts)    n/a         n/a         n/a         n/a       n/a    12,992
r02    1989699     placement (5 trials)    -14 (m10)   n/a         n/a         n/a       n/a    n/a
r03    (partial)   GDS                     +27.6       0           +8.4        0         0      12,604
r04    0e2ea67     GDS                     +81.6       0           -0.9        0         0      15,255
r05    106358c     GDS, own checks         (r07)       (r07)       (r07)       0         0      15,440
r06    106358c     full sign-off           as r07      as r07      as r07      0         0      15,440
r07    f17e08d     full sign-off           +17.0       0           +11.6       0         0      15,440
r08    351ab65     release, SIGNOFF PASS   as r07      as r07      as r07      0         0      15,440
r09    19d02ba     GDS, slack (no ECO)     +93.6       0           -6.9        0         0      n/a
r09    3f153ff     GDS, ECO, slack         +82.5       0           +12.0       0         0      15,381
r10    3f153ff     full sign-off, record   +82.5       0           +12.0       0         0      15,381
r11    5817c16     release 1.0, PASS       +82.5       0           +12.0       0         0      15,381
r12    cef2227     synthesis to partial    +43.9       0           +7.6        0         0      14,093
                   sign-off (area job)
r13    0c61f23     full sign-off, FAIL     +43.0       0           +12.0       0         0      11,678
                   (rtl)
r14    be87f44     full sign-off, record   +54.4       0           +10.8       0         0      11,625
                   (clock report FAIL)
r15    70e0984     release 1.1, PASS       +39.0       0           +7.3        0         0      11,653
r16    651a9fc     GDS, partial sign-off   +44.5       0           +12.3       0         0      11,729
                   (spare cells)
r17    1f6c8b0     tree trials, GDS        (r19)       (r19)       (r19)       0         0      n/a
r18    5e17202     metal-only trial,       n/a         n/a         n/a         0         0      n/a
                   frozen group
r19    ed1f670     full sign-off, record   +97.2       0           +13.8       0         0      11,581
r20    f0f5dd5     full sign-off, record   +67.6       0           +11.5       0         0      11,629
r21    290f57e     release 1.2, PASS       +67.6       0           +11.5       0         0      11,629
r22    1863167     bench and mutant        n/a         n/a         n/a         n/a       n/a    n/a
                   groups, bench FAIL
                   (failed_pairs)
r23    7b18208     base rebuilt, metal-    +67.6       0           +11.5       0         0      n/a
                   only trial on it
r24    714a498     metal-only attempt,     n/a         n/a         n/a         n/a       n/a    n/a
                   not possible
r25    1a66102     full sign-off (record   +91.5       0           +10.9       0         0      11,571
                   FAIL, figures moved)
r26    7d4cb13     two flow trials, slack  +55.3,      0           +10.2,      0         0      n/a
                   and power               +91.5                   +14.1
r27    7d4cb13     full sign-off, record   +91.5       0           +14.1       0         0      11,572
r28    8b039e0     release 1.3, PASS       +91.5       0           +14.1       0         0      11,572
r29    8b039e0     power of release 1.3    n/a         n/a         n/a         n/a       n/a    n/a
                   (reports of r28 read)
r30    8d154d7 to  SRAM clock gates, GDS   +69.3       0           +14.8       0         0      n/a
       05e6aa4     and partial sign-off
                   (layouts a to n)
r31    8d154d7     Vt policy and hold      +108.2      0           +9.9        0         0      n/a
                   margins, GDS, partial
r32    8d154d7     clock-gate width trial  n/a         n/a         n/a         0         0      n/a
                   (24 bits), GDS, power
r33    a50a184     standard-cell enables,  +86.3       0           n/a         0         0      n/a
                   GDS, power and slack
r34    18232a6     full sign-off (record   +69.3       0           +14.8       0         0      11,588
                   FAIL, figures moved)
r35    05e6aa4     full sign-off, record   +62.7       0           +14.5       0         0      11,934
r36    a2a0914     release 1.4, PASS       +62.7       0           +14.5       0         0      11,934
r37    5c61502     1.4 timed at 909 ps     -28.3       -505.3      +14.5       0         0      11,934
                   (FAIL, 63 endpoints)
r38    df7aa6b     clock tree trials at    +32.9       0           +14.4       0         0      n/a
                   909 ps, GDS
r39    196c88a     full sign-off of both   +49.9       0           +14.4       0         0      12,164
                   grades, record          (1.1 GHz)
r40    48911f6     release 1.5, both       no verdict  n/a         n/a         0         0      12,164
                   grades, release bars,   20 groups
                   stopped at 03:59 UTC    of each
                   before its verdict      passed
r41    48911f6     release 1.5, both       +49.9       0           +14.4       0         0      12,164
                   grades, PASS            (1.1 GHz)
r42    6264bbe     lane rounding: unit     n/a         n/a         n/a         n/a       n/a    n/a
                   bench at every shift,
                   equivalence below 49
r43    6d9496c,    synthesis before and    n/a         n/a         n/a         n/a       n/a    n/a
       3645f53     after removing an
                   unused module, same
                   netlist
r44    6d9496c,    metal change on the     +40.9       0           n/a         n/a       0      12,164
       f8a46dd     1.5 base, --only        (stage's
                   groups; first form      own, SS,
                   refused by equiv        0.909 ns)
r45    f8a46dd     release 1.6, full       +49.9       0           +14.4       0         0      12,164
                   sign-off of both        (1.1 GHz)
                   grades, record
r46    8fe1541     release 1.6, both       +49.9       0           +14.4       0         0      12,164
                   grades, PASS (first     (1.1 GHz)
                   attempt stopped)
r47    4182b34     drc group alone in 16   n/a         n/a         n/a         n/a       0      12,164
                   draws on release 1.6,
                   every window of the
                   change run
r48    822745a     release bars, both      +49.9       0           +14.4       0         0      12,164
                   grades, PASS, layout    (1.1 GHz)
                   of release 1.6
=====  ==========  ======================  ==========  ==========  ==========  ========  =====  ==========

- r01_lane_count.rst: cell counts at 6, 8 and 12 lanes and the choice of 8.
- r02_placement_timing.rst: placed slack of the full RTL, two withdrawn RTL changes and the synthesis
  derate that fixed it.
- r03_flow_trial.rst: the first route, on a core that stopped after the covariance.
- r04_first_release.rst: the first layout of the full RTL, its clock insertion delay and hold miss.
- r05_release_layout.rst: the layout with the shortened clock trunk and the own checks on it.
- r06_first_full_signoff.rst: the first whole sign-off run; its IR drop miss and the bump grid.
- r07_full_signoff.rst: the whole sign-off run with the bump grid, and the first record
  (signoff.csv); r07/signoff.log is its verdict list.
- r08_release.rst: the release rebuild from a clean clone, SIGNOFF PASS; r08/signoff.log.
- r09_eco_trial.rst: the layout of the restart budget, its hold misses at two input ports, and the ECO
  stage that repaired them.
- r10_closure_signoff.rst: the whole sign-off of the changed design from a clean clone, with --record
  (runs/signoff.csv); r10/signoff.log and r10/checks.log.
- r11_release.rst: release 1.0 from a clean clone with the release bars, SIGNOFF PASS;
  r11/signoff.log, r11/checks.log and r11/lane_report.txt.
- r12_area_recovery.rst: the area recovery of release 1.1, its cells by unit after each change, the
  fence trial, and the checks that found the tied clock gates, the input hold reference and the mutant
  runs' reading of the RTL.
- r13_first_signoff_1_1.rst: the first whole sign-off of the smaller design, failed by the RTL check on
  the weight table's sign registers; r13/signoff.log and r13/checks.log.
- r14_record.rst: the sign-off with --record of the fixed design (runs/signoff.csv), SIGNOFF PASS, with
  the clock report over its limit; r14/signoff.log and r14/checks.log.
- r15_release.rst: release 1.1 from a clean clone with the release bars; r15/signoff.log and
  r15/checks.log.
- r16_spare_cells.rst: the spare cells, their mix and clusters, and the layout with and without them
  under the clock tree of release 1.1.
- r17_clock_structure.rst: the clock latency of release 1.1 by stage and region, the three tree
  structures tried, and the routed result of the one kept; clock_latency_1_1.png is its latency map.
- r18_metal_only_trial.rst: a control gate rebuilt from a spare on a copy of the final layout, routed
  in the metal layers alone, and the frozen group against the unchanged layout.
- r19_first_signoff_1_2.rst: the first whole sign-off of the 1.2 layout, and the trunk rule that the
  router wrote as taper; r19/signoff.log and r19/checks.log.
- r20_record.rst: the sign-off with --record of the 1.2 layout (runs/signoff.csv); r20/signoff.log and
  r20/checks.log.
- r21_release.rst: release 1.2 from a clean clone with the release bars, SIGNOFF PASS; r21/signoff.log
  and r21/checks.log.
- r22_failing_tests.rst: bench runs failed_pairs (fails on the 1.2 RTL, 28,395 cycles against 28,000)
  and former (kills mutants 4, 5 and 106, 28 of 30 and 20 of 20).
- r23_base_rebuild.rst: the release 1.2 base built again from its commit and held to pinned sums, the
  block's frozen group against it, the metal-only trial on it, and the DRC windows that the trial's
  changed nets reach.
- r24_metal_only_attempt.rst: the fixes of release 1.3 counted against the spares of release 1.2, and
  why they could not be made in metal alone.
- r25_first_signoff_1_3.rst: the first whole sign-off of the new layout, and its hold at FF.
- r26_vt_and_margin_trials.rst: the don't-use list at the floorplan stage and the input hold margin.
- r27_record.rst: the release 1.3 layout from a clean clone with --record, SIGNOFF PASS; r27/signoff.log
  and r27/checks.log.
- r28_release.rst: release 1.3 from a clean clone with the release bars, SIGNOFF PASS; r28/signoff.log
  and r28/checks.log.
- r29_power_of_release_1_3.rst: the power of release 1.3 by group and unit, and why the SRAMs drew
  most of it.
- r30_sram_clock_gates.rst: the SRAM clock gates, their power, and the SRAM clock branch in six
  layouts.
- r31_vt_policy_and_hold_margins.rst: the Vt policy given to every stage and the change round's hold
  margins.
- r32_clock_gate_width.rst: clock gates from 24 bits against 12, on power and the tree.
- r33_standard_cell_power.rst: the standard-cell power causes found and fixed in the RTL.
- r34_first_signoff_1_4.rst: the first whole sign-off of release 1.4, before the enables;
  r34/signoff.log and r34/checks.log.
- r35_record.rst: the release 1.4 layout from a clean clone with --record, SIGNOFF PASS, with the
  power of releases 1.3 and 1.4 by group and unit; r35/signoff.log and r35/checks.log.
- r36_release.rst: release 1.4 from a clean clone with the release bars, SIGNOFF PASS;
  r36/signoff.log and r36/checks.log.
- r37_release_1_4_at_1_1_ghz.rst: the layout of release 1.4 timed at 909 ps, its failing endpoints by
  class and the clock's cost on its worst paths; r37/signoff.log, slack_classes.txt, clock_cost.txt.
- r38_clock_tree_trials.rst: six trees on one placement at 909 ps, and the extraction rules in the
  tree's estimates; r38/.
- r39_record.rst: release 1.5's layout from clean clones with --record, SIGNOFF PASS in both grades,
  with the power of release 1.4 and of both grades by group and unit; r39/signoff_GRADE.log,
  checks_GRADE.log, power_table.txt, clock_cost.txt.
- r40_release.rst: release 1.5 from clean clones with the release bars, stopped at 03:59 UTC before
  its verdict; r40/signoff_GRADE_partial.log.
- r41_release_1_5.rst: release 1.5 from a clean clone with the release bars, SIGNOFF PASS in both
  grades, record 23 of 23 against r39; r41/.
- r42_lane_rounding.rst: the lane unit bench at every shift from 0 to 63 in both formats, its failure
  on the lane of release 1.5, the fixed lane proven equal to release 1.5's at shifts up to 48, and the
  former's rounding at shifts of 53 and more.
- r43_shift_round_removed.rst: the block synthesized with and without the unused kdoa_shift_round,
  with equal netlist sums and cell counts.
- r44_metal_change.rst: the base of release 1.5 rebuilt to its sums, the fix's cells counted against
  the spares, the change stage, and two forms of the fix judged with --only runs, the first refused by
  the equivalence group; r44/ holds the logs.
- r45_record.rst: release 1.6, the rounding fix in the metal layers of release 1.5, from a clean clone
  with --record, SIGNOFF PASS in both grades; r45/signoff_GRADE.log and checks_GRADE.log.
- r46_release.rst: release 1.6 from a clean clone of the release commit with the release bars,
  SIGNOFF PASS in both grades, record 23 of 23 against r45, with the clock cost, the SRAM clock pins
  and the Liberty clk arc read from its layout; r46/.
- r47_drc_windows.rst: the change and ECO stages' stops on routing faults, each seen to fail on a bad
  copy of the routed database, and the drc group in 16 draws until every window that the change of
  release 1.6 touches had run, with no marker outside the stock rules, and a local CI run; r47/ holds
  the stages' lines, each draw's verdict, the window table and the CI's tally.
- r48_release_bars.rst: the tree of commit 822745a, with the stages' stops, from clean clones with the
  release bars, SIGNOFF PASS in both grades with every figure of run r46; r48/.
- layout_routed.png and layout_units.png: the final layout of run r45 (release 1.6) and of run r39
  (release 1.5), drawn by scripts/layout_pictures.py (``make pictures``) from each run's DEF. The first shows the routing on
  M4 to M7, the M8 and M9 straps and the SRAM outlines. The second colours the placed cells by unit,
  so that the path from the snapshot input through the lanes and the spine to the result output can be
  followed.
- clock_tree.png and clock_latency.png: the clock tree of run r39 (trunk, upper-level and leaf
  buffers, clock gates and SRAM clock buffers, with a line from each cell to the cells it drives) and
  the latency of each of its sinks at SS, drawn by scripts/clock_pictures.py (``make clock-pictures``)
  from that run's DEF and the clock breakdown of the same layout.
