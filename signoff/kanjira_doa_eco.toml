# ----------------------------------------------------------------------------
# kanjira_doa_eco.toml : sign-off of the metal-only change trial
# ----------------------------------------------------------------------------
# The changed layout of make eco-metal-trial. The variant names its folder,
# so that the bad case (-D variant=metal_only_moved) is judged the same way.
include = ["signoff/kanjira_doa.limits.toml", "signoff/kanjira_doa.common.toml"]
design  = "design.json"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/kanjira_doa.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kanjira_doa.sdc"]

[vars]
variant = "metal_only"

[files]
synth = "build/base/build/synth/kanjira_doa.v"
def   = "build/eco_metal/results/asap7/kanjira_doa/$variant/6_final.def"
gds   = "build/eco_metal/results/asap7/kanjira_doa/$variant/6_final.gds"

# ============================================================================
# Frozen layout
# ============================================================================
# Against the layout of release 1.2: the same cells in the same places, fill
# included, the same pins and outline. The supply layers M8 and M9 and their
# vias are held as well, so that only the signal wires of M1 to M7 and their
# vias may change. M1 cannot be held, since every via onto a cell pin that the
# change reaches draws its landing on M1.
[frozen]
start  = "build/base/build/flow/results/asap7/kanjira_doa/base/6_final.def"
keep   = ["base_layers", "pins", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a gate is rebuilt from a spare by signal wires alone"
