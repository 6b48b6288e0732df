# ----------------------------------------------------------------------------
# tools.mk : command lines of the team's EDA tools
# ----------------------------------------------------------------------------
# Included by the Makefile, which names none of these tools itself.

THREADS            ?= 4

# ============================================================================
# Lint
# ============================================================================
# $(1): top, $(2): RTL files, $(3): trusted models of cells and macros
LINT_RTL            = gatesyn lint --top $(1) --rules chip --portable --no-latches --no-async \
                      --rising-only --no-three-state --empty-blackboxes $(addprefix --ours ,$(3)) $(2)

# ============================================================================
# Synthesis
# ============================================================================
# $(1): output folder, $(2): SDC, $(3): RTL files
SYNTHESIZE          = gatesyn --run-record $(1)/run.json tools/synth.tcl $(1) $(2) $(3) \
                      > $(1)/synth.log 2>&1

# ============================================================================
# Simulation
# ============================================================================
# $(1): top, $(2): file list, $(3): seed, $(4): plusargs
SIMULATE            = poppy sim -f $(2) --top $(1) --seed $(3) --threads $(THREADS) $(4)

# ============================================================================
# Place and route
# ============================================================================
# The flow runs every OpenROAD step in the layout tool.
LAYOUT_EXE          = /usr/local/bin/laypnr
FLOW_TOOL_VARS      = OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS) LAYOUT_ESTIMATE_TCL=$(CURDIR)/tools/estimate.tcl

# $(1): Tcl script, run as OpenROAD runs it, with the tool's wiring check as a
# hook (wiring_faults, in tools/wiring.tcl)
LAYOUT_SCRIPT       = LAYOUT_WIRING_TCL=$(CURDIR)/tools/wiring.tcl $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) $(1)

# ============================================================================
# Equivalence
# ============================================================================
# $(1): layout netlist, $(2): synthesis stages, $(3): RTL files,
# $(4): work folder, build/equiv if not given
EQUIVALENCE         = tools/equiv.sh $(1) $(2) $(or $(4),$(BUILD)/equiv) $(THREADS) $(3)

# Exit status of a job that found a difference, as against 2 for no answer
EQUIVALENCE_DIFFERS = 1

# $(1): work folder, $(2): largest round shift, $(3): folder of release 1.5's
# lane files, $(4): the fixed lane's files and the wrapper
LANE_EQUIVALENCE    = tools/lane_equiv.sh $(1) $(2) $(THREADS) $(3) $(4)
