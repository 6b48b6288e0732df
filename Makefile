# ----------------------------------------------------------------------------
# Makefile : build, layout, views and sign-off of kanjira_doa
# ----------------------------------------------------------------------------
include tools/tools.mk

TOP          = kanjira_doa
SDC          = constraints/$(TOP).sdc
SIGNOFF_CFG  = signoff/$(TOP).toml
SIGNOFF_COMMON = signoff/$(TOP).common.toml
RTL          = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_TOP    = $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES  = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
CELL_LEFS    = $(foreach vt,L SL R,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

BUILD        = build

# ============================================================================
# Speed grades
# ============================================================================
# Each sign-off configuration is a speed grade with its compute clock period
# in ps. One layout serves both grades, so the flow closes at the faster one.
GRADES                  = kanjira_doa kanjira_doa_1100
PERIOD.kanjira_doa      = 1000
PERIOD.kanjira_doa_1100 = 909
FLOW_GRADE              = kanjira_doa_1100
FLOW_PERIOD             = $(PERIOD.$(FLOW_GRADE))
export KDOA_CLK_PERIOD_PS = $(FLOW_PERIOD)

SYNTH_DIR    = $(BUILD)/synth
FLOW_DIR     = $(BUILD)/flow
RESULTS      = $(FLOW_DIR)/results/asap7/$(TOP)/base
LOGS         = $(FLOW_DIR)/logs/asap7/$(TOP)/base
REPORTS      = $(FLOW_DIR)/reports/asap7/$(TOP)/base
VIEWS_DIR    = $(BUILD)/views
CI_DIR       = $(BUILD)/ci

# ============================================================================
# Layout flow
# ============================================================================
# Threshold-voltage policy: regular Vt for flops and clock gates, LVT and SLVT
# for the rest. The list's Vt part names every other regular-Vt cell of the
# kit, found in its abstract, and every stage from the floorplan repair to the
# change round is given it. Fill, decap and taps take every implant.
RVT_LEF      = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
RVT_ALLOWED  = DFFHQN% SDFH% ICG% FILLER% DECAP% TAPCELL%
VT_FORBIDDEN = $(filter-out $(RVT_ALLOWED),$(shell sed -n 's/^MACRO \(.*_ASAP7_75t_R\) *$$/\1/p' $(RVT_LEF)))

# The platform overwrites DONT_USE_CELLS in its own file, so the list goes on
# the command line. DFFHQx4 has no scan twin, scan flops come from the scan
# swap and the ICGs from the RTL and synthesis.
DONT_USE     = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* $(VT_FORBIDDEN)

# The flow would synthesize again on every call: its netlist and constraints
# are taken as up to date, and a new netlist clears the stages behind it.
FLOW         = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
               WORK_HOME=$(CURDIR)/$(FLOW_DIR) $(FLOW_TOOL_VARS) DONT_USE_CELLS='$(DONT_USE)' \
               -o $(CURDIR)/$(RESULTS)/1_2_yosys.v -o $(CURDIR)/$(RESULTS)/1_2_yosys.sdc

.PHONY: all rtl-lint bench synth unit-table outline floorplan place cts route eco eco-test final gds new-layout pictures views view-check
.PHONY: signoff ci clean FORCE
.PHONY: ci-bench ci-place ci-equiv ci-early ci-floorplan ci-docs doc-check doc-check-test
all: gds

# ============================================================================
# RTL
# ============================================================================
# The clock-gate cell is declared by its ports alone, since the kit's model
# holds a latch primitive that the RTL rules refuse.
$(BUILD)/lint/cells.sv:
	mkdir -p $(dir $@)
	printf 'module ICGx1_ASAP7_75t_R (input logic ENA, input logic SE, input logic CLK, output logic GCLK);\nendmodule\n' > $@

rtl-lint: $(BUILD)/lint/cells.sv
	@unlisted="$(filter-out $(RTL),$(wildcard rtl/*.sv))"; \
	  test -z "$$unlisted" || { echo "design.json does not list $$unlisted"; exit 1; }
	$(call LINT_RTL,$(TOP),$(RTL),$(BUILD)/lint/cells.sv $(wildcard tb/models/*.sv))
	verilator --lint-only --top-module $(TOP) $(RTL) tb/models/*.sv $(BUILD)/lint/cells.sv

# Each run of the bench, as design.json lists them, with the clock period last.
$(BUILD)/bench/files.f: design.json
	mkdir -p $(dir $@)
	printf '%s\n' $(RTL) tb/models/*.sv $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  $(BENCH_FILES) > $@

# The former's unit bench runs last, on the former alone.
UNIT_BENCH   = kdoa_coefficient_tb

$(BUILD)/bench/unit.f:
	mkdir -p $(dir $@)
	printf '%s\n' rtl/kdoa_coefficient.sv tb/$(UNIT_BENCH).sv > $@

# The lane's round bench follows it, on one lane and the kit's clock-gate model.
LANE_BENCH   = kdoa_lane_tb

$(BUILD)/bench/lane.f:
	mkdir -p $(dir $@)
	printf '%s\n' rtl/kdoa_core_pkg.sv rtl/kdoa_lane_file.sv rtl/kdoa_multiplier.sv rtl/kdoa_lane.sv rtl/kdoa_clock_gate.sv \
	  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v tests/benches/lane/$(LANE_BENCH).sv > $@

bench: $(BUILD)/bench/files.f $(BUILD)/bench/unit.f $(BUILD)/bench/lane.f
	@python3 -c 'import json; [print(run) for run in json.load(open("design.json"))["bench"]["plusargs"]]' | \
	  { failed=0; while read -r plusargs; do \
	      echo "== $$plusargs"; \
	      $(call SIMULATE,$(BENCH_TOP),$<,1,$$plusargs +period_ns=1) > $(BUILD)/bench/run.log 2>&1; \
	      tail -n 3 $(BUILD)/bench/run.log; \
	      tail -n 1 $(BUILD)/bench/run.log | grep -q '^BENCH PASS' || failed=1; \
	    done; \
	    echo "== $(UNIT_BENCH) +seed=1"; \
	    $(call SIMULATE,$(UNIT_BENCH),$(BUILD)/bench/unit.f,1,+seed=1 +period_ns=1) > $(BUILD)/bench/unit.log 2>&1; \
	    tail -n 3 $(BUILD)/bench/unit.log; \
	    tail -n 1 $(BUILD)/bench/unit.log | grep -q '^BENCH PASS' || failed=1; \
	    echo "== $(LANE_BENCH) +seed=1"; \
	    $(call SIMULATE,$(LANE_BENCH),$(BUILD)/bench/lane.f,1,+seed=1 +period_ns=1) > $(BUILD)/bench/lane.log 2>&1; \
	    tail -n 3 $(BUILD)/bench/lane.log; \
	    tail -n 1 $(BUILD)/bench/lane.log | grep -q '^BENCH PASS' || failed=1; \
	    exit $$failed; }

# The lane bench is run on other lanes, and must fail on each at a shift of
# 49 or more and at no smaller shift: release 1.5's lane, which keeps -1 for
# a negative word there, and the fixed lane with its fix in the narrow format
# alone. $(1): folder of the lane under test
LANE_1_5       = 48911f6
LANE_MISS_DIR  = $(BUILD)/bench/lane_miss
LANE_HIGH      = (49|5[0-9]|6[0-3])
LANE_BENCH_MISS = sed 's|^rtl/kdoa_lane.sv$$|$(1)/kdoa_lane.sv|' $(BUILD)/bench/lane.f > $(1)/lane.f; \
	$(call SIMULATE,$(LANE_BENCH),$(1)/lane.f,1,+seed=1 +period_ns=1 +keep_going) > $(1)/lane.log 2>&1; \
	grep -m 1 '^BENCH FAIL at' $(1)/lane.log; \
	grep 'results wrong' $(1)/lane.log; \
	grep -q 'BENCH FAIL: [0-9]* errors' $(1)/lane.log && \
	grep -m 1 '^BENCH FAIL at' $(1)/lane.log | grep -Eq ' shift $(LANE_HIGH) ' && \
	grep -Eq 'results wrong, at shifts $(LANE_HIGH) to' $(1)/lane.log

.PHONY: lane-bench-1-5 lane-bench-narrow
lane-bench-1-5: $(BUILD)/bench/lane.f
	rm -rf $(LANE_MISS_DIR)/1_5
	mkdir -p $(LANE_MISS_DIR)/1_5
	git show $(LANE_1_5):rtl/kdoa_lane.sv > $(LANE_MISS_DIR)/1_5/kdoa_lane.sv
	@$(call LANE_BENCH_MISS,$(LANE_MISS_DIR)/1_5) && echo "lane-bench-1-5: PASS, the bench fails on the lane of $(LANE_1_5) at shifts of 49 and more alone"

lane-bench-narrow: $(BUILD)/bench/lane.f
	rm -rf $(LANE_MISS_DIR)/narrow
	mkdir -p $(LANE_MISS_DIR)/narrow
	sed 's/round_up_past = input_sign & shift_below\[48\];/round_up_past = input_sign \& shift_below[48] \& round_narrow_4;/' rtl/kdoa_lane.sv > $(LANE_MISS_DIR)/narrow/kdoa_lane.sv
	! cmp -s rtl/kdoa_lane.sv $(LANE_MISS_DIR)/narrow/kdoa_lane.sv
	@$(call LANE_BENCH_MISS,$(LANE_MISS_DIR)/narrow) && echo "lane-bench-narrow: PASS, the bench fails on the narrow-only fix at shifts of 49 and more alone"

# The fixed lane equals release 1.5's in every register's next value and
# every output while round_shift_4 is at most 48. Without that bound the same
# check finds a difference.
LANE_EQUIV_DIR = $(BUILD)/lane_equiv

.PHONY: lane-equiv-48
lane-equiv-48:
	rm -rf $(LANE_EQUIV_DIR)
	mkdir -p $(LANE_EQUIV_DIR)
	git show $(LANE_1_5):rtl/kdoa_lane.sv | sed 's/^module kdoa_lane$$/module kdoa_lane_1_5/' > $(LANE_EQUIV_DIR)/kdoa_lane_1_5.sv
	grep -q '^module kdoa_lane_1_5$$' $(LANE_EQUIV_DIR)/kdoa_lane_1_5.sv
	printf 'module ICGx1_ASAP7_75t_R (input logic ENA, input logic SE, input logic CLK, output logic GCLK);\n  assign GCLK = CLK & (ENA | SE);\nendmodule\n' > $(LANE_EQUIV_DIR)/cells.sv
	@for limit in 48 63; do \
	  TMPDIR=/tmp LANE_EQUIV_DIR=$(LANE_EQUIV_DIR) LANE_SHIFT_LIMIT=$$limit \
	    yosys -c scripts/lane_equiv.tcl > $(LANE_EQUIV_DIR)/limit_$$limit.log 2>&1; \
	  echo "round_shift_4 at most $$limit: $$(grep 'SAT proof finished' $(LANE_EQUIV_DIR)/limit_$$limit.log)"; \
	done; \
	grep -E '^ +\\(shift|u_miter.in_round_input.q|u_miter.in_round_narrow_4.q) ' $(LANE_EQUIV_DIR)/limit_63.log; \
	grep -q 'no model found: SUCCESS' $(LANE_EQUIV_DIR)/limit_48.log && \
	grep -q 'model found: FAIL' $(LANE_EQUIV_DIR)/limit_63.log && \
	echo "lane-equiv-48: PASS, equal at shifts up to 48, a difference found up to 63"

# The same claim from reset, by the equivalence checker: a wrapper holds the
# broadcast round shift to the limit, release 1.5's lane is the reference and
# the fixed lane's netlist the candidate, which is then proved against the
# fixed lane. At a limit of 63 the checker must find a difference.
LANE_RESET_DIR = $(BUILD)/lane_equiv_reset
LANE_RTL       = rtl/kdoa_core_pkg.sv rtl/kdoa_lane_file.sv rtl/kdoa_multiplier.sv rtl/kdoa_clock_gate.sv rtl/kdoa_lane.sv

.PHONY: lane-equiv-48-reset
lane-equiv-48-reset:
	rm -rf $(LANE_RESET_DIR)
	mkdir -p $(LANE_RESET_DIR)/1_5
	for file in $(LANE_RTL); do git show $(LANE_1_5):$$file > $(LANE_RESET_DIR)/1_5/$$(basename $$file); done
	@status_48=0; status_63=0; \
	$(call LANE_EQUIVALENCE,$(LANE_RESET_DIR)/limit_48,48,$(LANE_RESET_DIR)/1_5,$(LANE_RTL) scripts/lane_bounded.sv) || status_48=$$?; \
	echo "round_shift_3 at most 48: exit $$status_48"; \
	$(call LANE_EQUIVALENCE,$(LANE_RESET_DIR)/limit_63,63,$(LANE_RESET_DIR)/1_5,$(LANE_RTL) scripts/lane_bounded.sv) || status_63=$$?; \
	echo "round_shift_3 at most 63: exit $$status_63"; \
	[ $$status_48 -eq 0 ] && [ $$status_63 -eq $(EQUIVALENCE_DIFFERS) ] && \
	echo "lane-equiv-48-reset: PASS, equal from reset at shifts up to 48, a difference found up to 63"

# ============================================================================
# Synthesis
# ============================================================================
synth: $(SYNTH_DIR)/$(TOP).v

# The period is kept in a file that changes only with it, so that a new
# period brings a new synthesis and layout.
$(BUILD)/period.txt: FORCE
	mkdir -p $(BUILD)
	echo $(FLOW_PERIOD) | cmp -s - $@ || echo $(FLOW_PERIOD) > $@

$(SYNTH_DIR)/$(TOP).v: design.json $(RTL) $(SDC) tools/synth.tcl $(BUILD)/period.txt
	mkdir -p $(SYNTH_DIR)
	$(call SYNTHESIZE,$(SYNTH_DIR),$(SDC),$(RTL))
	python3 scripts/cell_mix.py $@ --depth 2 $(CELL_LEFS) --area $(SYNTH_DIR)/cell_area.txt --max-slvt 32 \
	  | tee $(SYNTH_DIR)/cell_mix.txt

# Cells, flops and area by unit in the synthesized netlist, the placed design
# and, once built, the final layout.
unit-table: ci-place
	python3 scripts/unit_table.py synth=$(SYNTH_DIR)/$(TOP).v placed=$(CI_DIR)/placed.def \
	  $(if $(wildcard $(FINAL_DEF)),final=$(FINAL_DEF)) $(CELL_LEFS) | tee $(BUILD)/unit_table.txt

# ============================================================================
# Floorplan to final layout
# ============================================================================
# The outline and pin rows are fixed numbers in flow/outline.toml, derived
# once from a synthesis by make outline, so that the block's LEF stays put.
# FLOORPLAN_REGIONS fences the lanes, or the lanes and the spine (all).
FLOORPLAN_REGIONS = none

# The choice of regions is kept in a file that changes only with it, and a new
# floorplan clears the layout stages that the flow would otherwise keep.
$(FLOW_DIR)/regions.txt: FORCE
	mkdir -p $(FLOW_DIR)
	echo $(FLOORPLAN_REGIONS) | cmp -s - $@ || echo $(FLOORPLAN_REGIONS) > $@

$(FLOW_DIR)/floorplan.mk: $(SYNTH_DIR)/$(TOP).v flow/floorplan.py flow/outline.toml $(FLOW_DIR)/regions.txt
	mkdir -p $(FLOW_DIR)
	rm -f $(RESULTS)/[2-6]_*
	python3 flow/floorplan.py --outline flow/outline.toml --netlist $< --area $(SYNTH_DIR)/cell_area.txt \
	  --regions $(FLOORPLAN_REGIONS) --out $(FLOW_DIR)

outline: $(SYNTH_DIR)/$(TOP).v
	python3 flow/floorplan.py --derive --outline flow/outline.toml --area $(SYNTH_DIR)/cell_area.txt
	python3 scripts/bump_grid.py flow/outline.toml $(SIGNOFF_COMMON)

$(RESULTS)/1_2_yosys.v: $(SYNTH_DIR)/$(TOP).v $(SDC)
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/[1-6]_*
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	cp $< $@

floorplan: $(RESULTS)/1_2_yosys.v $(FLOW_DIR)/floorplan.mk
	$(FLOW) floorplan

place: floorplan
	$(FLOW) place

cts: place
	$(FLOW) cts

route: cts
	$(FLOW) route

# The change round reads the routed and filled database and writes the one
# that the finish stage reads (5_route.odb), so the final DEF, GDS, netlist
# and SPEF carry its edits. A clean database is passed on unchanged.
ECO_EDITS    =

eco: route
	$(MAKE) --no-print-directory $(RESULTS)/5_4_eco.odb

ECO_RUN      = ECO_EDITS=$(ECO_EDITS) ECO_DONT_USE='$(DONT_USE)' KDOA_SDC=$(SDC) \
               $(call LAYOUT_SCRIPT,flow/eco.tcl)

$(RESULTS)/5_4_eco.odb: $(RESULTS)/5_3_fillcell.odb flow/eco.tcl $(SDC) $(ECO_EDITS)
	ECO_ODB=$< ECO_OUT=$@ ECO_REPORTS=$(REPORTS) $(ECO_RUN) > $(LOGS)/5_4_eco.log 2>&1 || \
	  { tail -n 20 $(LOGS)/5_4_eco.log; exit 1; }
	grep '^eco:' $(LOGS)/5_4_eco.log
	cp $@ $(RESULTS)/5_route.odb

# The round once on a copy of the routed database whose closest hold paths
# lost their hold buffers: it has to find the misses and repair them all.
ECO_TEST_DIR = $(BUILD)/eco_test

eco-test:
	mkdir -p $(ECO_TEST_DIR)
	ECO_CASE_IN=$(RESULTS)/5_3_fillcell.odb ECO_CASE_OUT=$(ECO_TEST_DIR)/hold_missed.odb KDOA_SDC=$(SDC) \
	  $(call LAYOUT_SCRIPT,tests/cases/eco_hold_missed.tcl) > $(ECO_TEST_DIR)/hold_missed.log 2>&1
	ECO_ODB=$(ECO_TEST_DIR)/hold_missed.odb ECO_OUT=$(ECO_TEST_DIR)/repaired.odb ECO_REPORTS=$(ECO_TEST_DIR) \
	  $(ECO_RUN) > $(ECO_TEST_DIR)/eco.log 2>&1
	grep '^eco:' $(ECO_TEST_DIR)/eco.log
	grep -q '^eco: before hold .* [1-9][0-9]* violating' $(ECO_TEST_DIR)/eco.log
	grep -q '^eco: database written with the edits, 0 setup and 0 hold' $(ECO_TEST_DIR)/eco.log

# ============================================================================
# Base layout of release 1.5
# ============================================================================
# Release 1.6 is a change in the metal layers of the layout of release 1.5,
# so that layout is built again from its own commit with that tree's own
# Makefile, and its final DEF and netlist must match the sums in
# eco/base.sha256. Those sums hold for a build at 8 threads, so the build runs
# at 8 whatever THREADS is. It is skipped while the pinned files hold those
# sums, and a file whose content differs brings a clean build from the commit.
BASE_RELEASE = 1.5
BASE_COMMIT  = 48911f6128038f71c7e5c0ab3d3d7dcf8c7bd848
BASE_TREE    = $(BUILD)/base
BASE_RESULTS = $(BASE_TREE)/$(RESULTS)
BASE_SUMS    = eco/base.sha256
BASE_THREADS = 8
BASE_ODB     = $(BASE_RESULTS)/6_final.odb

.PHONY: base base-check

# The base tree builds without the variables of this call, which could
# otherwise reach its Makefile and change the layout.
base:
	@if $(MAKE) --no-print-directory base-check > /dev/null 2>&1; then \
	  echo "base: $(BASE_RESULTS) holds the pinned layout of release $(BASE_RELEASE)"; exit 0; \
	fi; \
	git cat-file -e $(BASE_COMMIT)^{commit} 2> /dev/null || \
	  { echo "FAIL: commit $(BASE_COMMIT) of release $(BASE_RELEASE) is not in this repository"; exit 1; }; \
	rm -rf $(BASE_TREE) && mkdir -p $(BASE_TREE) && \
	git archive -o $(BASE_TREE).tar $(BASE_COMMIT) && tar -xf $(BASE_TREE).tar -C $(BASE_TREE) && \
	rm $(BASE_TREE).tar || exit 1; \
	echo "base: building release $(BASE_RELEASE) in $(BASE_TREE) with $(BASE_THREADS) threads, log $(BASE_TREE)/gds.log"; \
	env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL \
	  $(MAKE) -C $(BASE_TREE) gds THREADS=$(BASE_THREADS) > $(BASE_TREE)/gds.log 2>&1 || \
	  { tail -n 20 $(BASE_TREE)/gds.log; echo "FAIL: the layout of release $(BASE_RELEASE) did not build"; exit 1; }; \
	$(MAKE) --no-print-directory base-check

base-check:
	@grep -v '^#' $(BASE_SUMS) | (cd $(BASE_RESULTS) && sha256sum --check --strict -) || \
	  { echo "FAIL: $(BASE_RESULTS) differs from the release $(BASE_RELEASE) layout pinned in $(BASE_SUMS)"; exit 1; }

# ============================================================================
# Spares counted for the change
# ============================================================================
# The cells that the change needs, counted against the free spares of the
# base within reach of the instances that they join, before any edit.
ATTEMPT_DIR   = $(BUILD)/eco_attempt
ATTEMPT_REACH = 40

.PHONY: eco-metal-attempt

eco-metal-attempt: base
	mkdir -p $(ATTEMPT_DIR)
	ATTEMPT_ODB=$(BASE_ODB) ATTEMPT_CELLS=eco/fix_cells.txt ATTEMPT_REACH=$(ATTEMPT_REACH) \
	  $(call LAYOUT_SCRIPT,eco/metal_attempt.tcl) > $(ATTEMPT_DIR)/metal_attempt.log 2>&1; \
	  status=$$?; grep '^metal_attempt:' $(ATTEMPT_DIR)/metal_attempt.log; exit $$status

# ============================================================================
# Layout of release 1.6: the base with the change in the metal layers
# ============================================================================
# The rounding fix of each lane is built from spares near its round register,
# and only the nets that it touches are routed again (eco/metal_fix.tcl).
# The finish stage and the GDS merge then run on it with the base's own
# settings, as a variant of the flow in a folder of its own.
FIX_VARIANT  = metal_fix
FIX_RESULTS  = $(FLOW_DIR)/results/asap7/$(TOP)/$(FIX_VARIANT)
FIX_LOGS     = $(FLOW_DIR)/logs/asap7/$(TOP)/$(FIX_VARIANT)
FIX_REACH    = $(ATTEMPT_REACH)
FIX_THREADS  = 4

final: base
	$(MAKE) --no-print-directory $(FIX_RESULTS)/6_final.gds

# The router's result depends on its thread count, so the stage pins it.
$(FIX_RESULTS)/6_1_fill.odb: override THREADS = $(FIX_THREADS)
$(FIX_RESULTS)/6_1_fill.odb: $(BASE_ODB) eco/metal_fix.tcl eco/spare_cells.tcl scripts/routed_ss.tcl $(SDC)
	rm -rf $(FIX_RESULTS) $(FIX_LOGS) $(FLOW_DIR)/reports/asap7/$(TOP)/$(FIX_VARIANT)
	mkdir -p $(FIX_RESULTS) $(FIX_LOGS)
	cp $(BASE_RESULTS)/6_final.sdc $(FIX_RESULTS)/6_1_fill.sdc
	ECO_ODB=$(BASE_ODB) ECO_SPEF=$(BASE_RESULTS)/6_final.spef ECO_OUT=$(FIX_RESULTS)/6_0_metal_fix.odb \
	  ECO_REPORTS=$(FIX_LOGS) ECO_REACH=$(FIX_REACH) KDOA_SDC=$(SDC) \
	  $(call LAYOUT_SCRIPT,eco/metal_fix.tcl) > $(FIX_LOGS)/6_0_metal_fix.log 2>&1 || \
	  { tail -n 20 $(FIX_LOGS)/6_0_metal_fix.log; exit 1; }
	grep '^metal_fix:' $(FIX_LOGS)/6_0_metal_fix.log
	cp $(FIX_RESULTS)/6_0_metal_fix.odb $@

$(FIX_RESULTS)/6_final.gds: $(FIX_RESULTS)/6_1_fill.odb
	$(FLOW) DESIGN_CONFIG=$(CURDIR)/$(BASE_TREE)/flow/config.mk FLOW_VARIANT=$(FIX_VARIANT) do-6_report do-gds

gds: final

# A new layout of the RTL, from synthesis to the finish stage, in the flow's
# own folder. CI places it; release 1.6 does not use it.
new-layout: eco
	$(FLOW) finish $(CURDIR)/$(RESULTS)/6_final.def

# Pictures of the final layout for the README and the run records
pictures: final
	python3 scripts/layout_pictures.py $(FINAL_DEF) \
	  --routed runs/layout_routed.png --units runs/layout_units.png

# Clock latency of every sink at SS, and the clock tree for the run records
CLOCK_DIR   = $(BUILD)/clock
CLOCK_LABEL = $(TOP)

.PHONY: clock-breakdown clock-pictures clock-cost slack-classes

clock-breakdown: final
	mkdir -p $(CLOCK_DIR)/SS
	$(CHECK_LAYOUT) CHECK_CORNER=SS CHECK_OUT=$(CLOCK_DIR)/SS \
	  $(call LAYOUT_SCRIPT,scripts/clock_breakdown.tcl) > $(CLOCK_DIR)/SS/clock_breakdown.log 2>&1 || \
	  { tail -n 20 $(CLOCK_DIR)/SS/clock_breakdown.log; exit 1; }
	grep '^clock breakdown:' $(CLOCK_DIR)/SS/clock_breakdown.log

# What the tree costs the worst setup paths of the grade at SS: launch minus
# capture latency minus the reconvergence credit.
CLOCK_COST_PATHS = 200

clock-cost: final
	mkdir -p $(CLOCK_DIR)/SS
	$(CHECK_LAYOUT) CHECK_PATHS=$(CLOCK_COST_PATHS) CHECK_REPORT=$(CLOCK_DIR)/SS/clock_cost_$(GRADE).json \
	  $(call LAYOUT_SCRIPT,scripts/clock_cost.tcl) > $(CLOCK_DIR)/SS/clock_cost_$(GRADE).log 2>&1 || \
	  { tail -n 20 $(CLOCK_DIR)/SS/clock_cost_$(GRADE).log; exit 1; }
	python3 scripts/clock_cost.py $(CLOCK_DIR)/SS/clock_cost_$(GRADE).json \
	  --label '$(CLOCK_LABEL) at $(GRADE_PERIOD) ps' | tee $(CLOCK_DIR)/SS/clock_cost_$(GRADE).txt

# Setup endpoints at SS by path class, from a sign-off run of the grade
SIGNOFF_OUT = $(BUILD)/signoff/$(GRADE)

slack-classes:
	python3 scripts/slack_classes.py $(SIGNOFF_OUT)/timing/func/SS/sta.tsv

clock-pictures: clock-breakdown
	python3 scripts/clock_pictures.py $(FINAL_DEF) --tree runs/clock_tree.png \
	  --latency $(CLOCK_DIR)/SS/sinks.csv runs/clock_latency.png --corner SS --label '$(CLOCK_LABEL)'

# ============================================================================
# Hand-off views
# ============================================================================
# Each corner's Liberty is written in a session of its own, with no driving
# cell on the ports, so that the integrator's timing counts its own drivers.
# The constraints are written for each grade and mode.
VIEW_ODB     = $(FINAL_ODB)
VIEW_GDS     = $(FIX_RESULTS)/6_final.gds
VIEW_LAYOUT  = VIEW_ODB=$(VIEW_ODB) VIEW_DIR=$(VIEWS_DIR) KDOA_SDC=$(SDC)

views: gds
	mkdir -p $(VIEWS_DIR)
	cp $(VIEW_GDS) $(VIEWS_DIR)/$(TOP).gds
	VIEW_CORNER=abstract $(VIEW_LAYOUT) $(call LAYOUT_SCRIPT,flow/views.tcl) > $(VIEWS_DIR)/abstract.log 2>&1
	python3 scripts/port_order.py rtl/$(TOP).sv $(VIEWS_DIR)/$(TOP)_written.v $(VIEWS_DIR)/$(TOP).v
	rm $(VIEWS_DIR)/$(TOP)_written.v
	$(foreach grade,$(GRADES),for mode in func shift; do \
	  VIEW_CORNER=SS VIEW_MODE=$$mode VIEW_GRADE=$(grade) KDOA_CLK_PERIOD_PS=$(PERIOD.$(grade)) $(VIEW_LAYOUT) \
	    $(call LAYOUT_SCRIPT,flow/views.tcl) > $(VIEWS_DIR)/$(grade)_$$mode.log 2>&1 || exit 1; \
	done;)
	for corner in SS TT FF; do \
	  VIEW_CORNER=$$corner $(VIEW_LAYOUT) \
	    $(call LAYOUT_SCRIPT,flow/views.tcl) > $(VIEWS_DIR)/$$corner.log 2>&1 || exit 1; \
	done

# The LEF and Liberty against the RTL and against the port timing that the
# routed database gives at each corner with that corner's SPEF, then the
# netlist against the RTL. Every part runs, and any failing fails the check.
VIEW_CHECK_DIR = $(CHECKS_DIR)/views
VIEW_LEF       = $(VIEWS_DIR)/$(TOP).lef
VIEW_LIBERTY   = $(VIEWS_DIR)/$(TOP)
VIEW_NETLIST   = $(VIEWS_DIR)/$(TOP).v

view-check:
	@mkdir -p $(VIEW_CHECK_DIR)
	@failed=0; \
	for corner in SS TT FF; do \
	  CHECK_ODB=$(VIEW_ODB) CHECK_SPEF=$(VIEWS_DIR)/$(TOP)_$$corner.spef KDOA_SDC=$(SDC) VIEW_CORNER=$$corner \
	    KDOA_CLK_PERIOD_PS=$(GRADE_PERIOD) \
	    CHECK_REPORT=$(VIEW_CHECK_DIR)/port_timing_$$corner.txt \
	    $(call LAYOUT_SCRIPT,scripts/port_timing.tcl) > $(VIEW_CHECK_DIR)/port_timing_$$corner.log 2>&1 || \
	    { failed=1; echo "FAIL: no port timing at $$corner, see $(VIEW_CHECK_DIR)/port_timing_$$corner.log"; }; \
	done; \
	python3 scripts/view_check.py --rtl rtl/$(TOP).sv --lef $(VIEW_LEF) \
	  $(foreach corner,SS TT FF,--liberty $(corner)=$(VIEW_LIBERTY)_$(corner).lib \
	  --expected $(corner)=$(VIEW_CHECK_DIR)/port_timing_$(corner).txt) \
	  $(addprefix --view $(VIEWS_DIR)/$(TOP),.gds _SS.spef _TT.spef _FF.spef) \
	  $(addprefix --view $(VIEWS_DIR)/$(GRADE),_func.sdc _shift.sdc) || failed=1; \
	if $(call EQUIVALENCE,$(VIEW_NETLIST),$(SYNTH_DIR)/stages,$(RTL),$(VIEW_CHECK_DIR)/equiv) \
	  > $(VIEW_CHECK_DIR)/equiv.log 2>&1; then \
	  echo "view_check: netlist proven equal to the RTL with scan_en at 0"; \
	else \
	  failed=1; tail -n 3 $(VIEW_CHECK_DIR)/equiv.log; \
	  echo "FAIL: netlist not proven equal to the RTL, see $(VIEW_CHECK_DIR)/equiv.log"; \
	fi; \
	test $$failed -eq 0

# ============================================================================
# Integration figures
# ============================================================================
# The figures of the integration notes, measured from the final layout, the
# views and the four-state check's log into a file that the notes include.
# FIGURES_RUN labels the run that built them, and FIGURES_SIGNOFF names the
# sign-off report folder whose report.json gives the power table, that of the
# 1.0 GHz grade unless another is given.
FIGURES_RUN     =
FIGURES_SIGNOFF = $(BUILD)/signoff/$(TOP)
FIGURES_VIEWS   = $(VIEWS_DIR)
FIGURES_XCHECK  = $(CHECKS_DIR)/xcheck/sim.log
FIGURES_OUT     = doc/integration_figures.rst
FIGURES_CALL    = make integration-figures$(if $(FIGURES_RUN), FIGURES_RUN='$(FIGURES_RUN)')$(if \
                  $(FIGURES_SIGNOFF), FIGURES_SIGNOFF=$(FIGURES_SIGNOFF))

.PHONY: integration-figures integration-figures-test

integration-figures:
	python3 scripts/integration_figures.py --def $(FINAL_DEF) --views $(FIGURES_VIEWS) $(CELL_LEFS) \
	  --xcheck $(FIGURES_XCHECK) $(if $(FIGURES_SIGNOFF),--signoff $(FIGURES_SIGNOFF)) \
	  $(if $(FIGURES_RUN),--run '$(FIGURES_RUN)') --command "$(FIGURES_CALL)" --out $(FIGURES_OUT)

# Bad input: views whose SS Liberty lost the clk pin. The generator must fail
# on that pin and write nothing. It runs without a sign-off report, so that
# no other missing file can make it fail.
FIGURES_TEST_DIR = $(CHECKS_DIR)/test/figures

integration-figures-test:
	rm -rf $(FIGURES_TEST_DIR) && mkdir -p $(FIGURES_TEST_DIR)/views
	sed 's/pin("clk")/pin("clk_lost")/' $(VIEWS_DIR)/$(TOP)_SS.lib > $(FIGURES_TEST_DIR)/views/$(TOP)_SS.lib
	ln -s $(abspath $(VIEWS_DIR))/$(TOP)_TT.lib $(abspath $(VIEWS_DIR))/$(TOP)_FF.lib \
	  $(abspath $(VIEWS_DIR))/$(TOP).v $(FIGURES_TEST_DIR)/views/
	! $(MAKE) --no-print-directory integration-figures FIGURES_VIEWS=$(FIGURES_TEST_DIR)/views FIGURES_SIGNOFF= \
	  FIGURES_OUT=$(FIGURES_TEST_DIR)/integration_figures.rst > $(FIGURES_TEST_DIR)/figures.log 2>&1
	grep '^FAIL' $(FIGURES_TEST_DIR)/figures.log
	grep -q '^FAIL: .*_SS.lib has no pin clk ' $(FIGURES_TEST_DIR)/figures.log
	test ! -e $(FIGURES_TEST_DIR)/integration_figures.rst

# ============================================================================
# Sign-off
# ============================================================================
# For each grade, the sign-off command, then the project's own checks of the
# targets that it does not judge; all run, and any failing fails the target. The
# frozen group compares the layout with the release 1.5 base, and equivalence
# the layout's netlist with the synthesis of the RTL, so both are built first.
# SIGNOFF_FLAGS takes --record after a change that moves the figures, and
# --release for a release. GRADES can name one grade, so that two clones run
# the grades side by side, each with SIGNOFF_THREADS; the base is built with 8
# threads, whose count it depends on.
SIGNOFF_FLAGS   =
SIGNOFF_THREADS = $(THREADS)

signoff: base synth views
	@failed=0; \
	for grade in $(GRADES); do \
	  signoff run signoff/$$grade.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || failed=1; \
	  $(MAKE) --no-print-directory checks GRADE=$$grade || failed=1; \
	done; \
	exit $$failed

# ============================================================================
# DRC windows of the change
# ============================================================================
# The sign-off DRC deck runs on a fifth of the die's windows, drawn from the
# design's name and the run's seed. Each draw runs the drc group alone, with no
# seed (the draw of every sign-off run) or with the seed that it names, and the
# windows that it ran are read from the deck's inputs while it works.
# drc-windows lists each window that a net routed again or a spare taken by the
# change touches, the draws that ran it and their markers there, and fails
# while a window is left that no draw ran. The draws run side by side under
# make -j, each with DRC_JOBS cores.
# Run r47 ran the draw of no seed and seeds 1 to 15; these five of them run
# every window of the change of release 1.6.
DRC_DRAWS   = default 1 8 10 14
DRC_DIR     = $(BUILD)/drc
DRC_GRADE   = $(TOP)
DRC_JOBS    = 4
FIX_CHANGES = $(FIX_LOGS)/metal_fix_changes.txt

.PHONY: drc-windows drc-windows-test

$(DRC_DIR)/%.windows: $(FIX_RESULTS)/6_final.gds
	mkdir -p $(DRC_DIR)
	signoff run signoff/$(DRC_GRADE).toml --only drc -j $(DRC_JOBS) $(if $(filter default,$*),,--seed $*) \
	  --out $(DRC_DIR)/$* > $(DRC_DIR)/$*.log 2>&1 & run=$$!; \
	python3 scripts/drc_windows.py capture $(DRC_DIR)/$*/drc $@.part; captured=$$?; \
	wait $$run; status=$$?; tail -n 5 $(DRC_DIR)/$*.log; \
	[ $$captured -eq 0 ] && [ $$status -eq 0 ] && mv $@.part $@

DRC_COVER   = python3 scripts/drc_windows.py cover --def $(FINAL_DEF) --changes $(FIX_CHANGES)
DRC_LEFS    = --lef $(filter-out --lef,$(CELL_LEFS))

drc-windows: final
	$(MAKE) --no-print-directory $(foreach draw,$(DRC_DRAWS),$(DRC_DIR)/$(draw).windows)
	$(DRC_COVER) $(foreach draw,$(DRC_DRAWS),$(draw)=$(DRC_DIR)/$(draw).windows,$(DRC_DIR)/$(draw)) $(DRC_LEFS)

# The listing once with the draw of every sign-off run alone, which left
# windows of the change unrun: it has to fail.
drc-windows-test: final
	$(MAKE) --no-print-directory $(DRC_DIR)/default.windows
	! $(DRC_COVER) default=$(DRC_DIR)/default.windows,$(DRC_DIR)/default $(DRC_LEFS)

# ============================================================================
# Continuous integration
# ============================================================================
# The bench group runs beside the layout through placement, and the checks on
# the placed design follow it. Each step runs even when another one failed,
# writes its log and exit status under build/ci, and the tally comes last.
CI_STEPS     = ci-bench ci-place ci-equiv ci-floorplan ci-early ci-docs
CI_TAIL      = 12

# Threads of each step. The steps that run at the same time stay within the
# 15 cores of the build machine: ci-bench (9) beside ci-place (4) and the
# short ci-docs (1), then beside ci-equiv and ci-floorplan (4 and 1), then
# beside ci-early (6).
CI_THREADS.ci-bench     = 9
CI_THREADS.ci-place     = 4
CI_THREADS.ci-equiv     = 4
CI_THREADS.ci-floorplan = 1
CI_THREADS.ci-early     = 6
CI_THREADS.ci-docs      = 1

# $(1): step, run with its threads. Its output goes to its log, and its exit
# status and time in seconds to build/ci/steps.
CI_STEP      = start=$$(date +%s); \
               echo "== $(1) started at $$(date +%T) with $(CI_THREADS.$(1)) threads"; \
               $(MAKE) --no-print-directory $(1) THREADS=$(CI_THREADS.$(1)) > $(CI_DIR)/$(1).log 2>&1; \
               status=$$?; \
               echo "$$status $$(($$(date +%s) - start))" > $(CI_DIR)/steps/$(1); \
               echo "== $(1) ended at $$(date +%T) with exit $$status"

# The early run waits for equivalence only to stay within the cores.
ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)/steps
	@( $(call CI_STEP,ci-bench) ) & \
	( $(call CI_STEP,ci-docs) ) & \
	( $(call CI_STEP,ci-place); \
	  ( $(call CI_STEP,ci-equiv) ) & \
	  ( $(call CI_STEP,ci-floorplan) ) & \
	  wait; \
	  $(call CI_STEP,ci-early) ) & \
	wait
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  read status seconds < $(CI_DIR)/steps/$$step; \
	  echo; echo "== $$step: exit $$status, $$seconds s, $(CI_DIR)/$$step.log"; \
	  tail -n $(CI_TAIL) $(CI_DIR)/$$step.log; \
	  if [ "$$status" -eq 0 ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	echo; echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-bench:
	signoff run $(SIGNOFF_CFG) -j $(THREADS) --out $(CI_DIR)/signoff.bench --only lock,design,bench,coverage,mutants

ci-place: place
	mkdir -p $(CI_DIR)
	CHECK_ODB=$(RESULTS)/3_place.odb CHECK_DEF=$(CI_DIR)/placed.def CHECK_NETLIST=$(CI_DIR)/placed.v \
	  KDOA_SDC=$(SDC) $(call LAYOUT_SCRIPT,flow/check_placed.tcl) > $(CI_DIR)/check_placed.log 2>&1 || \
	  { grep '^FAIL' $(CI_DIR)/check_placed.log; exit 1; }
	tail -n 1 $(CI_DIR)/check_placed.log

ci-equiv:
	$(call EQUIVALENCE,$(CI_DIR)/placed.v,$(SYNTH_DIR)/stages,$(RTL))

ci-early:
	@failed=0; \
	for grade in $(GRADES); do \
	  signoff run signoff/$$grade.toml -j $(THREADS) --out $(CI_DIR)/signoff.early.$$grade \
	    --early $(CI_DIR)/placed.def || failed=1; \
	done; \
	exit $$failed

ci-floorplan:
	python3 scripts/check_floorplan.py $(CI_DIR)/placed.def flow/config.mk
	@python3 scripts/vt_mix.py $(CI_DIR)/placed.def --forbid $(VT_FORBIDDEN)
	python3 scripts/bump_grid.py flow/outline.toml $(SIGNOFF_COMMON) --check

# Documents
# The distribution's docutils renders every reStructuredText file of the
# repository. A malformed table and a missing include must each fail.
DOC_PYTHON   = /usr/bin/python3
DOCUMENTS    = $(shell git ls-files '*.rst' | grep -v '^tests/cases/')
DOC_BAD      = tests/cases/doc_bad_table.rst tests/cases/doc_bad_include.rst

ci-docs: doc-check doc-check-test

doc-check:
	@$(DOC_PYTHON) scripts/check_docs.py $(DOCUMENTS)

doc-check-test:
	$(DOC_PYTHON) scripts/check_docs.py --expect-fail $(DOC_BAD)

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(VIEWS_DIR) $(CI_DIR) $(BUILD)/bench $(BUILD)/equiv $(LANE_EQUIV_DIR) $(LANE_RESET_DIR) $(BUILD)/lint \
	  $(BUILD)/checks $(ECO_TEST_DIR) $(CLOCK_DIR) $(ATTEMPT_DIR) $(BASE_TREE) $(BASE_TREE).tar

# ============================================================================
# Own checks
# ============================================================================
# Targets of the specification that the sign-off command does not judge. Each
# check reads the final layout, prints its table and a verdict line, and fails
# on a miss. checks-test shows each of them failing on a bad input. They run
# for one grade, at its period: the flow's unless GRADE names another.
GRADE         = $(FLOW_GRADE)
GRADE_PERIOD  = $(PERIOD.$(GRADE))
CHECKS_DIR    = $(BUILD)/checks/$(GRADE)
FINAL_ODB     = $(FIX_RESULTS)/6_final.odb
FINAL_SPEF    = $(FIX_RESULTS)/6_final.spef
FINAL_DEF     = $(FIX_RESULTS)/6_final.def
FINAL_NETLIST = $(FIX_RESULTS)/6_final.v
XCHECK_PATCH  =
CHECK_LAYOUT  = CHECK_ODB=$(FINAL_ODB) CHECK_SPEF=$(FINAL_SPEF) KDOA_SDC=$(SDC) KDOA_CLK_PERIOD_PS=$(GRADE_PERIOD)
CHECKS        = lane-report clock-report vt-mix scan-shift xcheck view-check

.PHONY: checks checks-test $(CHECKS)

checks:
	@passed=0; failed=0; \
	for check in $(CHECKS); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; \
	echo "own checks of $(GRADE): $$passed passed, $$failed failed"; \
	test $$failed -eq 0

lane-report:
	mkdir -p $(CHECKS_DIR)
	$(CHECK_LAYOUT) CHECK_REPORT=$(CHECKS_DIR)/lane_report.txt \
	  $(call LAYOUT_SCRIPT,scripts/lane_report.tcl) > $(CHECKS_DIR)/lane_report.log 2>&1; \
	  status=$$?; sed -n '/^lane /,$$p' $(CHECKS_DIR)/lane_report.log; \
	  grep -q '^lane_report: PASS' $(CHECKS_DIR)/lane_report.log && test $$status -eq 0

clock-report:
	mkdir -p $(CHECKS_DIR)
	$(CHECK_LAYOUT) CHECK_REPORT=$(CHECKS_DIR)/clock_report.txt \
	  $(call LAYOUT_SCRIPT,scripts/clock_report.tcl) > $(CHECKS_DIR)/clock_report.log 2>&1; \
	  status=$$?; sed -n '/^corner /,$$p' $(CHECKS_DIR)/clock_report.log; \
	  grep -q '^clock_report: PASS' $(CHECKS_DIR)/clock_report.log && test $$status -eq 0

vt-mix:
	@python3 scripts/vt_mix.py $(FINAL_DEF) --forbid $(VT_FORBIDDEN)

scan-shift:
	python3 scripts/scan_shift.py $(FINAL_NETLIST) --out $(CHECKS_DIR)/scan \
	  --simulate '$(call SIMULATE,scan_shift_tb,{files},1,)'

xcheck:
	python3 scripts/xcheck.py --out $(CHECKS_DIR)/xcheck $(if $(XCHECK_PATCH),--patch $(XCHECK_PATCH)) \
	  --simulate '$(call SIMULATE,xcheck_tb,{files},1,)'

# Bad inputs: a loop with a register inside it and setup 400 ps tighter, one
# flop clocked through eight extra buffers, a DEF over the SLVT share, one
# with a regular-Vt buffer, a netlist with a broken chain, a mixed chain and a
# loose flop, RTL with a register that lost its reset, and views with a LEF
# pin missing and one on the wrong layer, a Liberty pin missing and a setup
# 5 ps short, and two netlist outputs swapped. The figures' generator gets a
# Liberty without the clk pin. Each of the three views must fail on its own. The
# swapped outputs end only at the equivalence job's time-out, so a netlist with
# an output inverted must end with a difference found.
checks-test:
	mkdir -p $(CHECKS_DIR)/test
	CHECK_ODB=$(FINAL_ODB) CHECK_BROKEN_ODB=$(CHECKS_DIR)/test/loop_broken.odb \
	  $(call LAYOUT_SCRIPT,tests/cases/lane_break_loop.tcl) > $(CHECKS_DIR)/test/loop_broken.log 2>&1
	CHECK_ODB=$(FINAL_ODB) CHECK_LATE_ODB=$(CHECKS_DIR)/test/clock_late.odb \
	  $(call LAYOUT_SCRIPT,tests/cases/clock_late_sink.tcl) > $(CHECKS_DIR)/test/clock_late.log 2>&1
	! $(MAKE) --no-print-directory lane-report CHECKS_DIR=$(CHECKS_DIR)/test \
	  FINAL_ODB=$(CHECKS_DIR)/test/loop_broken.odb SDC=tests/cases/lane_tight.sdc
	! $(MAKE) --no-print-directory clock-report CHECKS_DIR=$(CHECKS_DIR)/test \
	  FINAL_ODB=$(CHECKS_DIR)/test/clock_late.odb
	! $(MAKE) --no-print-directory vt-mix FINAL_DEF=tests/cases/vt_mix_bad.def
	! $(MAKE) --no-print-directory vt-mix FINAL_DEF=tests/cases/vt_policy_bad.def
	! $(MAKE) --no-print-directory scan-shift CHECKS_DIR=$(CHECKS_DIR)/test FINAL_NETLIST=tests/cases/scan_bad.v
	! $(MAKE) --no-print-directory xcheck CHECKS_DIR=$(CHECKS_DIR)/test XCHECK_PATCH=tests/cases/xcheck_no_reset.patch
	python3 tests/cases/view_faults.py $(VIEWS_DIR) $(CHECKS_DIR)/test/faulty_views
	! $(MAKE) --no-print-directory view-check CHECKS_DIR=$(CHECKS_DIR)/test \
	  VIEW_LEF=$(CHECKS_DIR)/test/faulty_views/$(TOP).lef VIEW_LIBERTY=$(CHECKS_DIR)/test/faulty_views/$(TOP) \
	  VIEW_NETLIST=$(CHECKS_DIR)/test/faulty_views/$(TOP).v > $(CHECKS_DIR)/test/view_check.log 2>&1
	grep '^FAIL' $(CHECKS_DIR)/test/view_check.log
	for part in LEF Liberty netlist; do grep -q "^FAIL: $$part" $(CHECKS_DIR)/test/view_check.log || exit 1; done
	status=0; $(call EQUIVALENCE,$(CHECKS_DIR)/test/faulty_views/$(TOP)_inverted.v,$(SYNTH_DIR)/stages,$(RTL),$(CHECKS_DIR)/test/equiv_inverted) \
	  > $(CHECKS_DIR)/test/equiv_inverted.log 2>&1 || status=$$?; \
	  echo "equivalence of the netlist with m_axis_tvalid inverted: exit $$status"; \
	  test $$status -eq $(EQUIVALENCE_DIFFERS)
	$(MAKE) --no-print-directory integration-figures-test
	@echo "checks-test: every check failed on its bad input"
