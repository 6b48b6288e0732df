# ----------------------------------------------------------------------------
# kanjira_doa.common.toml : sign-off sections shared by both grades and the ECO
# ----------------------------------------------------------------------------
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
  ["M9", 7.36, 19.38], ["M9", 7.36, 25.38], ["M9", 7.36, 31.38],
  ["M9", 50.56, 19.38], ["M9", 50.56, 25.38], ["M9", 50.56, 31.38],
  ["M9", 93.76, 19.38], ["M9", 93.76, 25.38], ["M9", 93.76, 31.38],
  ["M9", 136.96, 19.38], ["M9", 136.96, 25.38], ["M9", 136.96, 31.38],
  ["M9", 180.16, 19.38], ["M9", 180.16, 25.38], ["M9", 180.16, 31.38],
  ["M9", 223.36, 19.38], ["M9", 223.36, 25.38], ["M9", 223.36, 31.38],
  ["M9", 7.36, 73.38], ["M9", 7.36, 79.38], ["M9", 7.36, 85.38],
  ["M9", 50.56, 73.38], ["M9", 50.56, 79.38], ["M9", 50.56, 85.38],
  ["M9", 93.76, 73.38], ["M9", 93.76, 79.38], ["M9", 93.76, 85.38],
  ["M9", 136.96, 73.38], ["M9", 136.96, 79.38], ["M9", 136.96, 85.38],
  ["M9", 180.16, 73.38], ["M9", 180.16, 79.38], ["M9", 180.16, 85.38],
  ["M9", 223.36, 73.38], ["M9", 223.36, 79.38], ["M9", 223.36, 85.38],
  ["M9", 7.36, 127.38], ["M9", 7.36, 133.38], ["M9", 7.36, 139.38],
  ["M9", 50.56, 127.38], ["M9", 50.56, 133.38], ["M9", 50.56, 139.38],
  ["M9", 93.76, 127.38], ["M9", 93.76, 133.38], ["M9", 93.76, 139.38],
  ["M9", 136.96, 127.38], ["M9", 136.96, 133.38], ["M9", 136.96, 139.38],
  ["M9", 180.16, 127.38], ["M9", 180.16, 133.38], ["M9", 180.16, 139.38],
  ["M9", 223.36, 127.38], ["M9", 223.36, 133.38], ["M9", 223.36, 139.38],
]
sources.VSS = [
  ["M9", 25.76, 19.38], ["M9", 25.76, 25.38], ["M9", 25.76, 31.38],
  ["M9", 68.96, 19.38], ["M9", 68.96, 25.38], ["M9", 68.96, 31.38],
  ["M9", 112.16, 19.38], ["M9", 112.16, 25.38], ["M9", 112.16, 31.38],
  ["M9", 155.36, 19.38], ["M9", 155.36, 25.38], ["M9", 155.36, 31.38],
  ["M9", 198.56, 19.38], ["M9", 198.56, 25.38], ["M9", 198.56, 31.38],
  ["M9", 25.76, 73.38], ["M9", 25.76, 79.38], ["M9", 25.76, 85.38],
  ["M9", 68.96, 73.38], ["M9", 68.96, 79.38], ["M9", 68.96, 85.38],
  ["M9", 112.16, 73.38], ["M9", 112.16, 79.38], ["M9", 112.16, 85.38],
  ["M9", 155.36, 73.38], ["M9", 155.36, 79.38], ["M9", 155.36, 85.38],
  ["M9", 198.56, 73.38], ["M9", 198.56, 79.38], ["M9", 198.56, 85.38],
  ["M9", 25.76, 127.38], ["M9", 25.76, 133.38], ["M9", 25.76, 139.38],
  ["M9", 68.96, 127.38], ["M9", 68.96, 133.38], ["M9", 68.96, 139.38],
  ["M9", 112.16, 127.38], ["M9", 112.16, 133.38], ["M9", 112.16, 139.38],
  ["M9", 155.36, 127.38], ["M9", 155.36, 133.38], ["M9", 155.36, 139.38],
  ["M9", 198.56, 127.38], ["M9", 198.56, 133.38], ["M9", 198.56, 139.38],
]
