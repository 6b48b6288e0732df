=========================
Kanjira-DOA make targets
=========================

1 Build and sign-off
====================

The Makefile builds Kanjira-DOA from the RTL of design.json to the final layout and the hand-off views,
and runs the sign-off. Release 1.6 is the layout of release 1.5 with a change in the metal layers.
``make gds`` (the default target) builds that layout again from its commit (``make base``), runs the
change stage eco/metal_fix.tcl on a copy of it, and then the flow's finish stage and GDS merge with the
base's own settings, in the flow variant metal_fix (build/flow/results/asap7/kanjira_doa/metal_fix/).
``make new-layout`` builds a new layout of the RTL from synthesis to the finish stage in the variant
base. CI places that layout, and the release does not use it. ``make views`` writes the GDS, the LEF
abstract, Liberty at SS, TT and FF, the scan netlist, SPEF and the SDC of each grade and mode of the
changed layout into build/views/.

``make signoff`` builds the base, the synthesis of the RTL and the views, because the frozen group
compares the layout with the base and the equiv group compares its netlist with that synthesis. It
then runs, for each grade of GRADES, the whole sign-off command and the project's own checks at that
grade's period. SIGNOFF_FLAGS takes --record after a change that moves the figures and --release for a
release. GRADES can name one grade, so that two clones run the grades side by side, each with
SIGNOFF_THREADS. The base is built at 8 threads and the change stage routes at 4, whatever THREADS is,
because their results depend on the thread count.

build/ is not kept in the repository. A link to a cache folder is convenient for long runs.

2 Continuous integration
========================

The test command is ``make ci``, which .ci/run calls. It runs the sign-off command on the locked limits,
the design files, the bench with its line and branch coverage (at least 90% each) and its mutants, the
flow through placement with its checks, equivalence of the placed netlist with the RTL, the early
sign-off on the placed layout in both speed grades, the floorplan check, which also holds the
placed design to the Vt policy, and the document check. The sign-off group runs beside the layout through placement, and the
checks of the placed design follow it. The Makefile sets each step's threads so that the steps running
together use at most the machine's 15 cores. Each step writes build/ci/STEP.log, and the output ends
with each step's exit status, time and last lines, then the tally.

From a fresh clone of commit 8fe1541 (release 1.6), .ci/run took 16 min 52 s with an empty HOME, alone
on the machine, with 6 steps passed (runs/r46/ci.txt). The longest steps were the early sign-off of
both grades (763 s) and the bench group with its coverage and mutant runs (616 s). The document check
took 5 s. The CI of release 1.5 took 20 min 31 s beside the two release runs of run r40. From a fresh
clone of commit 822745a, alone on the machine, .ci/run took 6 min 45 s with 6 steps passed: the bench
group 313 s and the early sign-off 307 s (runs/r47/ci.txt).

3 Targets
=========

The targets of the build, the views and the sign-off are listed below.

=======================  ==========================================================================
target                   does
=======================  ==========================================================================
rtl-lint                 the RTL rules, then a second reading of the RTL. A file of rtl/ that
                         design.json does not list fails it
bench                    every run of the testbench in the simulator, then the unit benches of the
                         coefficient former and of the lane's round path
lane-bench-1-5           the lane's unit bench on the lane of release 1.5 (commit 48911f6), which
                         must fail at a shift of 49 or more and at no smaller shift (run r42)
lane-bench-narrow        the same on a copy of the fixed lane whose new term is limited to the
                         narrow format
lane-equiv-48            the fixed lane against that of release 1.5 by a SAT miter in the open
                         synthesis tool, which must prove them equal while round_shift_4 is at most
                         48 and find a difference when it may reach 63 (run r42)
synth                    synthesis at the slow corner into build/synth/
floorplan ... route      the stages of a new layout of the RTL in the variant base
eco                      timing check and repair of the new layout's routed database, before finish.
                         It fails on any violation that the router's report lists
eco-test                 the repair on a copy of the routed database whose closest hold paths lost
                         their hold buffers, which must find every miss and repair it
new-layout               the new layout of the RTL through the finish stage (not part of the release)
base                     the layout of release 1.5 built again from commit 48911f6 in build/base with
                         that tree's own Makefile at 8 threads, and its final DEF and netlist held
                         to the sums in eco/base.sha256. It is skipped while they match
base-check               the base's final DEF and netlist against those sums alone
eco-metal-attempt        the cells of the release 1.6 fix (eco/fix_cells.txt) counted against the
                         free spares of the base, failing when a cell has none of its function
                         within 40 um (run r44)
final                    the change stage on a copy of the base's routed database, which builds
                         each lane's rounding fix from spares and routes only the nets it touches,
                         then the finish stage and GDS merge with the base's settings (run r44).
                         The stage fails on a moved or added cell, an unrouted net, a wiring fault
                         or any violation that the router's report lists, and writes the nets
                         and spares that it changed to metal_fix_changes.txt beside its log
drc-windows              the sign-off drc group alone for each draw of DRC_DRAWS (no seed, then
                         each seed named), the windows of each read from the deck's inputs while
                         it runs, then each window that the change touches with the draws that
                         ran it and their markers there, failing while a window is left unrun.
                         DRC_DRAWS (no seed and seeds 1, 8, 10 and 14) runs every window of the
                         change of release 1.6 (run r47). Draws run side by side under make -j
drc-windows-test         the same listing with the draw of every sign-off run alone, which leaves
                         windows of the change unrun and must fail
gds                      the same as final (the default target)
pictures                 the final layout and the unit map under runs/
views                    GDS, LEF abstract, Liberty at SS, TT and FF, scan netlist, SPEF, SDC
view-check               the views against the RTL's ports and the layout's own port timing, and the
                         hand-off netlist against the RTL by equivalence with scan_en at 0
signoff                  the base, the synthesis and the views, then for each grade of GRADES the
                         whole sign-off run and the project's own checks at that grade's period
                         (``make checks GRADE=...``)
checks                   the six own checks at the period of GRADE (lane-report, clock-report,
                         vt-mix, scan-shift, xcheck, view-check)
checks-test              each own check on a bad input, which it must fail
unit-table               cells, flops and area by unit for synthesis, placement and the final layout
outline                  derives flow/outline.toml from a synthesis (done once, at release 1.1)
clock-breakdown          latency of every clock sink at SS, and the earliest and latest sinks by stage
clock-pictures           the clock tree and the sink latency map under runs/
clock-cost               what the tree costs the 200 worst setup paths of a grade at SS
slack-classes            setup endpoints by path class from a sign-off run's timing table
integration-figures      the integration notes' tables of the final layout, written into
                         doc/integration_figures.rst from the layout, the views and a sign-off report
integration-figures-     the generator on views whose SS Liberty lost its clk pin, on which it must
test                     fail and write nothing
doc-check                every reStructuredText file of the repository rendered by the
                         distribution's docutils, failing on any warning or error
doc-check-test           the document check on a malformed table and on a lost include
                         (tests/cases/doc_bad_*.rst), each of which must draw a message
ci                       the CI steps ci-bench, ci-place, ci-equiv, ci-floorplan, ci-early and
                         ci-docs (doc-check and doc-check-test)
clean                    removes the build's folders, the base and the lane checks' folders included
=======================  ==========================================================================

4 Benches
=========

The benches stand in two folders. tb/ holds the benches and models that are locked, which the sign-off
command's lock check holds to their locked copies, so they change only with the lock. tests/benches/
holds the project's own unit benches, which are free to change with the RTL. The table below lists
each bench with the targets that run it.

===================================  ======  ===============================================================
bench                                locked  run by
===================================  ======  ===============================================================
tb/kanjira_doa_tb.sv                 yes     ``make bench`` (every run of design.json), the sign-off's
                                             bench, gatesim, coverage and mutant groups
tb/kdoa_coefficient_tb.sv            yes     ``make bench``, the sign-off's coverage and mutant groups as an
                                             extra bench of both grades
tb/scan_shift_tb.sv                  yes     ``make scan-shift``
tb/xcheck_tb.sv                      yes     ``make xcheck``
tb/models/                           yes     the SRAM models of every simulation of the block
tests/benches/lane/kdoa_lane_tb.sv   no      ``make bench``, lane-bench-1-5 and lane-bench-narrow on other
                                             lanes, the sign-off's coverage and mutant groups as an extra
                                             bench of both grades
===================================  ======  ===============================================================

tests/ also holds the case generator (tests/gen_cases.py) and its vectors in tests/cases/, whose .hex
files the lock check holds to their locked copies as well, weight_table.hex apart. The bad inputs of the
own checks (the .def, .tcl, .sdc, .patch and .v files and view_faults.py) stand in tests/cases/ too.
