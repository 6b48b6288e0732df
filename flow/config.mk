# ----------------------------------------------------------------------------
# config.mk : flow settings for kanjira_doa on asap7
# ----------------------------------------------------------------------------
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# ============================================================================
# Design
# ============================================================================
export PLATFORM            = asap7
export DESIGN_NAME         = kanjira_doa
export DESIGN_NICKNAME     = kanjira_doa
export VERILOG_FILES       = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/kanjira_doa.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/kanjira_doa.sdc
export KDOA_SDC            = $(PROJECT_DIR)/constraints/kanjira_doa.sdc

# ============================================================================
# Libraries and corners
# ============================================================================
# LVT first, so that flops, taps, ties and fill come from it.
export ASAP7_USE_VT        = LVT SLVT
export CORNER              = WC

MACRO_NAMES                = fakeram_256x128 fakeram7_256x34 fakeram7_128x64
MACRO_LIBS                 = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
MACRO_LEFS                 = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)

# The clock-gate wrapper instantiates the regular-Vt ICG, so its library,
# abstract and layout come in beside the LVT and SLVT ones.
CLOCK_GATE_SLOW_LIB        = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
CLOCK_GATE_FAST_LIB        = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib

export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(CLOCK_GATE_SLOW_LIB) $(MACRO_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(CLOCK_GATE_FAST_LIB) $(MACRO_LIBS)
export ADDITIONAL_LIBS     = $(CLOCK_GATE_SLOW_LIB) $(MACRO_LIBS)
export ADDITIONAL_LEFS     = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(MACRO_LEFS)
export ADDITIONAL_GDS      = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

# Rows hold all three flavours, and each needs fill of its own implant.
export FILL_CELLS          = $(foreach vt,L SL R,$(addsuffix $(vt),$(FILL_CELLS_T)))

# The kit's SRAMs are abstracts without layout.
export GDS_ALLOW_EMPTY     = fakeram.*

# ============================================================================
# Floorplan
# ============================================================================
-include $(PROJECT_DIR)/build/flow/floorplan.mk
export FOOTPRINT_TCL       = $(PROJECT_DIR)/build/flow/floorplan_place.tcl
export PDN_TCL             = $(PROJECT_DIR)/flow/pdn.tcl
export PRE_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/dont_use.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/scan_swap.tcl

# No rows in the SRAM pin channels, or within a halo of the macros.
export MACRO_ROWS_HALO_X   = 6.48
export MACRO_ROWS_HALO_Y   = 2.16

# ============================================================================
# Placement
# ============================================================================
# The chains are stitched after global placement, and the spare cells are
# added in the next step, so that no spare flop joins a chain.
export PRE_GLOBAL_PLACE_TCL  = $(PROJECT_DIR)/flow/place.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export PRE_RESIZE_TCL        = $(PROJECT_DIR)/flow/spares.tcl

# ============================================================================
# Clock tree
# ============================================================================
# Port budgets follow the built tree, so timing repair after the tree runs in
# the post-tree hook, once the constraints have been read again.
export SKIP_CTS_REPAIR_TIMING = 1

# Data into the SRAMs missed hold at the fast corner by 1 ps (run r04), and
# their typical-only views take a 10% derate, so hold is repaired with margin.
export HOLD_SLACK_MARGIN   = 15

# Setup is repaired to a margin as well, so that the slack at SS does not
# depend on how much the unrepaired paths happen to leave. Release 1.1 had
# 39 ps by sign-off (run r15), where the repair itself aimed at zero.
export SETUP_SLACK_MARGIN  = 40
export PRE_CTS_TCL         = $(PROJECT_DIR)/flow/cts_trunk.tcl
export POST_CTS_TCL        = $(PROJECT_DIR)/flow/cts_post.tcl

# ============================================================================
# Routing
# ============================================================================
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export FASTROUTE_TCL       = $(PROJECT_DIR)/flow/global_route.tcl

# ============================================================================
# Final report
# ============================================================================
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_report.tcl
export SKIP_REPORT_METRICS = 1
