# ----------------------------------------------------------------------------
# clock_cost.tcl : worst setup paths at SS with their clock paths
# ----------------------------------------------------------------------------
# Environment: CHECK_ODB, CHECK_SPEF, KDOA_SDC, CHECK_REPORT (JSON, written),
# CHECK_PATHS (paths to write).

# ============================================================================
# Routed design at the slow corner
# ============================================================================
source [file join [file dirname [info script]] routed_ss.tcl]

# ============================================================================
# Worst paths of the compute clock
# ============================================================================
report_checks -path_delay max -group_path_count $::env(CHECK_PATHS) -endpoint_path_count 1 \
  -path_group clk -format json > $::env(CHECK_REPORT)
