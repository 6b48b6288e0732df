# ----------------------------------------------------------------------------
# lane_equiv.tcl : SAT check of two lanes' next state and outputs
# ----------------------------------------------------------------------------
# Environment: LANE_EQUIV_DIR (holds kdoa_lane_1_5.sv and cells.sv),
# LANE_SHIFT_LIMIT (largest round_shift_4 allowed).
yosys -import

set work $::env(LANE_EQUIV_DIR)
set limit $::env(LANE_SHIFT_LIMIT)

# ============================================================================
# Both lanes
# ============================================================================
read_slang rtl/kdoa_core_pkg.sv rtl/kdoa_lane_file.sv rtl/kdoa_multiplier.sv rtl/kdoa_lane.sv \
  rtl/kdoa_clock_gate.sv $work/kdoa_lane_1_5.sv $work/cells.sv --top kdoa_lane --top kdoa_lane_1_5
setattr -mod -unset top
yosys proc
flatten
chformal -remove
memory_map
opt_clean -purge
dffunmap

# Every register becomes an input for its value and an output for its next
# value, so the miter compares one cycle from any common state.
splitnets -driver
expose -evert-dff t:*dff*
opt_clean
select -assert-none t:*dff*

# ============================================================================
# Miter and the bound
# ============================================================================
miter -equiv -flatten kdoa_lane_1_5 kdoa_lane lane_miter
read_verilog -sv scripts/lane_equiv.sv
chparam -set SHIFT_LIMIT $limit lane_equiv
hierarchy -top lane_equiv
yosys proc
flatten
setundef -undriven -expose
opt -fast

# Synthesis leaves x in the load muxes of registers without a load. They are
# taken as 0 in both lanes alike.
setundef -zero
opt -fast

sat -prove fault 0 -show-inputs
