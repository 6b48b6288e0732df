# ----------------------------------------------------------------------------
# kanjira_doa_1100.toml : sign-off of kanjira_doa at 1.1 GHz
# ----------------------------------------------------------------------------
include = ["signoff/kanjira_doa_1100.limits.toml", "signoff/kanjira_doa.common.toml"]
design  = "design.json"

[files]
synth = "build/synth/kanjira_doa.v"
def   = "build/flow/results/asap7/kanjira_doa/metal_fix/6_final.def"
gds   = "build/flow/results/asap7/kanjira_doa/metal_fix/6_final.gds"

# ============================================================================
# Modes
# ============================================================================
# The grade's compute clock period, in ps, reaches the constraints.
[[mode]]
name = "func"
sdc  = ["constraints/kanjira_doa.sdc"]
vars = { KDOA_CLK_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc  = ["constraints/kanjira_doa.sdc"]
vars = { KDOA_CLK_PERIOD_PS = "909" }

# ============================================================================
# Power
# ============================================================================
# The workload runs the compute clock at the grade's period.
[power]
workload = "test=workload +period_ns=0.909"

# ============================================================================
# Frozen layout
# ============================================================================
# Against the layout of release 1.5, which make base builds again from its
# commit: the same cells in the same places, fill included, the same pins and
# outline. The supply layers V7 to M9 are held as well, so that only the
# signal wires of M1 to M7 and their vias may change. M1 cannot be held,
# since every via onto a cell pin that the change reaches lands on it.
[frozen]
start  = "build/base/build/flow/results/asap7/kanjira_doa/base/6_final.def"
keep   = ["base_layers", "pins", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 1.6 makes the rounding fix of each lane from spares of release 1.5 by signal wires alone"

# ============================================================================
# Unit bench
# ============================================================================
# The former's saturation flag is not seen at the ports, so its vectors run
# on the former alone. The command counts this bench for coverage and
# mutants, and make bench runs it beside the block's runs.
[[extra_bench]]
top      = "kdoa_coefficient_tb"
files    = ["tb/kdoa_coefficient_tb.sv"]
plusargs = ["+seed=1"]

# The lane's saturation at the bottom of the wide format needs accumulator
# words that the block's bench does not build, so they are made on one lane.
[[extra_bench]]
top      = "kdoa_lane_tb"
files    = ["tests/benches/lane/kdoa_lane_tb.sv"]
plusargs = ["+seed=1"]
