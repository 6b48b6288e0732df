# ----------------------------------------------------------------------------
# kanjira_doa.toml : sign-off configuration of the kanjira_doa block
# ----------------------------------------------------------------------------
include = "signoff/kanjira_doa.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/kanjira_doa.v"
def   = "build/flow/results/asap7/kanjira_doa/base/6_final.def"
gds   = "build/flow/results/asap7/kanjira_doa/base/6_final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/kanjira_doa.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kanjira_doa.sdc"]

# ============================================================================
# Macros
# ============================================================================
# Six snapshot bank macros, Y and R, and the Lanczos basis. The kit's models
# OR a write into the old word, and the basis macro has none.
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after global placement"

# ============================================================================
# Clock-domain crossings
# ============================================================================
# Ring to compute: a request and acknowledge handshake with a held bundle.
[[crossing]]
scheme   = "synchroniser"
from     = ["u_ring_node.request_n"]
gated_by = ["u_reset_ctrl.rst"]
reason   = "ring access request, taken into the compute domain by u_config.u_request_sync, which the stretched compute reset clears"

[[crossing]]
scheme   = "qualified"
from     = ["u_ring_node.request_address", "u_ring_node.request_write", "u_ring_node.request_word"]
reason   = "request bundle, loaded before the request is raised and held until the acknowledge has returned"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_config.acknowledge_n"]
reason   = "acknowledge of a ring access, taken into the ring domain by u_ring_node.u_acknowledge_sync"

[[crossing]]
scheme   = "qualified"
from     = ["u_config.response_data", "u_config.response_status"]
reason   = "response words, loaded before the acknowledge is raised and held until the ring node has taken them"

# Each domain's registered reset, seen in the other domain.
[[crossing]]
scheme   = "synchroniser"
from     = ["u_reset_ctrl.rst"]
reason   = "compute reset, taken into the ring domain by u_reset_ctrl.u_rst_to_ring"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_reset_ctrl.ring_rst"]
gated_by = ["u_reset_ctrl.rst"]
reason   = "ring reset, taken into the compute domain by u_reset_ctrl.u_ring_rst_to_compute, which the stretched compute reset clears"

# ============================================================================
# Power
# ============================================================================
# The SoC feeds each rail through bumps on a regular grid over the whole die:
# 43.2 um across (every second M9 strap of the net) and 54 um along the straps,
# the rows centred on the die, VDD and VSS interleaved. Each bump is a pad
# about 16 um across that lands on one strap, so it is three feed points 6 um
# apart along that strap. The drop is judged from those points rather than
# from the whole length of every strap. The grid is the project's assumption
# of the SoC's bump plan, stated in the README. The sources below are written
# by scripts/bump_grid.py from the fixed outline (make outline).
[power]
sources.VDD = [
  ["M9", 7.36, 23.7], ["M9", 7.36, 29.7], ["M9", 7.36, 35.7],
  ["M9", 50.56, 23.7], ["M9", 50.56, 29.7], ["M9", 50.56, 35.7],
  ["M9", 93.76, 23.7], ["M9", 93.76, 29.7], ["M9", 93.76, 35.7],
  ["M9", 136.96, 23.7], ["M9", 136.96, 29.7], ["M9", 136.96, 35.7],
  ["M9", 180.16, 23.7], ["M9", 180.16, 29.7], ["M9", 180.16, 35.7],
  ["M9", 223.36, 23.7], ["M9", 223.36, 29.7], ["M9", 223.36, 35.7],
  ["M9", 7.36, 77.7], ["M9", 7.36, 83.7], ["M9", 7.36, 89.7],
  ["M9", 50.56, 77.7], ["M9", 50.56, 83.7], ["M9", 50.56, 89.7],
  ["M9", 93.76, 77.7], ["M9", 93.76, 83.7], ["M9", 93.76, 89.7],
  ["M9", 136.96, 77.7], ["M9", 136.96, 83.7], ["M9", 136.96, 89.7],
  ["M9", 180.16, 77.7], ["M9", 180.16, 83.7], ["M9", 180.16, 89.7],
  ["M9", 223.36, 77.7], ["M9", 223.36, 83.7], ["M9", 223.36, 89.7],
  ["M9", 7.36, 131.7], ["M9", 7.36, 137.7], ["M9", 7.36, 143.7],
  ["M9", 50.56, 131.7], ["M9", 50.56, 137.7], ["M9", 50.56, 143.7],
  ["M9", 93.76, 131.7], ["M9", 93.76, 137.7], ["M9", 93.76, 143.7],
  ["M9", 136.96, 131.7], ["M9", 136.96, 137.7], ["M9", 136.96, 143.7],
  ["M9", 180.16, 131.7], ["M9", 180.16, 137.7], ["M9", 180.16, 143.7],
  ["M9", 223.36, 131.7], ["M9", 223.36, 137.7], ["M9", 223.36, 143.7],
]
sources.VSS = [
  ["M9", 25.76, 23.7], ["M9", 25.76, 29.7], ["M9", 25.76, 35.7],
  ["M9", 68.96, 23.7], ["M9", 68.96, 29.7], ["M9", 68.96, 35.7],
  ["M9", 112.16, 23.7], ["M9", 112.16, 29.7], ["M9", 112.16, 35.7],
  ["M9", 155.36, 23.7], ["M9", 155.36, 29.7], ["M9", 155.36, 35.7],
  ["M9", 198.56, 23.7], ["M9", 198.56, 29.7], ["M9", 198.56, 35.7],
  ["M9", 241.76, 23.7], ["M9", 241.76, 29.7], ["M9", 241.76, 35.7],
  ["M9", 25.76, 77.7], ["M9", 25.76, 83.7], ["M9", 25.76, 89.7],
  ["M9", 68.96, 77.7], ["M9", 68.96, 83.7], ["M9", 68.96, 89.7],
  ["M9", 112.16, 77.7], ["M9", 112.16, 83.7], ["M9", 112.16, 89.7],
  ["M9", 155.36, 77.7], ["M9", 155.36, 83.7], ["M9", 155.36, 89.7],
  ["M9", 198.56, 77.7], ["M9", 198.56, 83.7], ["M9", 198.56, 89.7],
  ["M9", 241.76, 77.7], ["M9", 241.76, 83.7], ["M9", 241.76, 89.7],
  ["M9", 25.76, 131.7], ["M9", 25.76, 137.7], ["M9", 25.76, 143.7],
  ["M9", 68.96, 131.7], ["M9", 68.96, 137.7], ["M9", 68.96, 143.7],
  ["M9", 112.16, 131.7], ["M9", 112.16, 137.7], ["M9", 112.16, 143.7],
  ["M9", 155.36, 131.7], ["M9", 155.36, 137.7], ["M9", 155.36, 143.7],
  ["M9", 198.56, 131.7], ["M9", 198.56, 137.7], ["M9", 198.56, 143.7],
  ["M9", 241.76, 131.7], ["M9", 241.76, 137.7], ["M9", 241.76, 143.7],
]
