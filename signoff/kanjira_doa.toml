# ----------------------------------------------------------------------------
# kanjira_doa.toml : sign-off of kanjira_doa at 1.0 GHz
# ----------------------------------------------------------------------------
include = ["signoff/kanjira_doa.limits.toml", "signoff/kanjira_doa.common.toml"]
design  = "design.json"

[files]
synth = "build/synth/kanjira_doa.v"
def   = "build/flow/results/asap7/kanjira_doa/base/6_final.def"
gds   = "build/flow/results/asap7/kanjira_doa/base/6_final.gds"

# ============================================================================
# Modes
# ============================================================================
# The grade's compute clock period, in ps, reaches the constraints.
[[mode]]
name = "func"
sdc  = ["constraints/kanjira_doa.sdc"]
vars = { KDOA_CLK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc  = ["constraints/kanjira_doa.sdc"]
vars = { KDOA_CLK_PERIOD_PS = "1000" }

# ============================================================================
# Frozen layout
# ============================================================================
# Against the layout of release 1.2, which make base builds again from its
# commit. A new layout of changed RTL must keep the outline, the ports, and
# the shapes and order of the pins. A change in the metal layers alone keeps
# ["base_layers", "pins", "outline"] instead, and adds
# layers = ["V7", "M8", "V8", "M9"] to hold the supply layers.
[frozen]
start  = "build/base/build/flow/results/asap7/kanjira_doa/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "releases 1.3 and 1.4 are new layouts inside the outline and pins of release 1.2, so the block's LEF stays put"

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
