# ----------------------------------------------------------------------------
# estimate.tcl : layout tool's wire estimates from the extraction rules
# ----------------------------------------------------------------------------
# laypnr's estimates follow set_wire_rc alone until it is given the rules
# that extraction uses. With them, the clock tree is balanced on the delays
# that the routed tree shows.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
