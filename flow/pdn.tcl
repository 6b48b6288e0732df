# ----------------------------------------------------------------------------
# pdn.tcl : power grid from M1 rails to M9 pins
# ----------------------------------------------------------------------------
# Supply nets
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# ============================================================================
# Core grid
# ============================================================================
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M9}

# Rails
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins

# Straps
# M6 and M8 both run east to west, so sparse M7 straps join them. They take
# about 5% of the M7 tracks.
add_pdn_stripe -grid {core} -layer {M5} -width {0.12}  -spacing {0.072} -pitch {5.4}  -offset {0.300}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4}  -offset {0.513}
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {0.544} -pitch {21.6} -offset {2.528}
add_pdn_stripe -grid {core} -layer {M8} -width {1.6}   -spacing {1.6}   -pitch {21.6} -offset {2.0}
add_pdn_stripe -grid {core} -layer {M9} -width {1.6}   -spacing {1.6}   -pitch {21.6} -offset {2.0}

# Vias
# The stock via arrays from M6 to M7 and from M8 to M9 break the kit's cut
# spacing, so both take an explicit cut pitch.
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid {core} -layers {M7 M8}
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.114 0.114}

# ============================================================================
# SRAM grid
# ============================================================================
# Every SRAM stands upright, so its horizontal M4 supply pins meet the core's
# M5 straps, which pass over the macros.
define_pdn_grid -name {sram} -voltage_domains {CORE} -macro \
  -cells {fakeram_256x128 fakeram7_256x34 fakeram7_128x64} -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid {sram} -layers {M4 M5}
