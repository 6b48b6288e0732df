# ----------------------------------------------------------------------------
# views.tcl : hand-off views of the routed block
# ----------------------------------------------------------------------------
# Environment: VIEW_CORNER (abstract, SS, TT or FF), VIEW_MODE (func or shift)
# and VIEW_GRADE (sign-off configuration) for the constraints alone, VIEW_ODB,
# VIEW_DIR, KDOA_SDC.

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set corner   $::env(VIEW_CORNER)
set out      $::env(VIEW_DIR)/kanjira_doa

# ============================================================================
# Libraries of the corner
# ============================================================================
set kit_corner [expr {$corner eq "abstract" ? "SS" : $corner}]
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_${kit_corner}_nldm_220123.lib
foreach macro {fakeram_256x128 fakeram7_256x34 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(VIEW_ODB)

# ============================================================================
# Abstract, netlist and parasitics
# ============================================================================
# ASAP7 has one set of extraction rules, so the SPEF of each corner holds the
# same extraction.
if {$corner eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $out.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} ${out}_written.v
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  foreach spef_corner {SS TT FF} {
    write_spef ${out}_$spef_corner.spef
  }
  exit
}
read_spef ${out}_$kit_corner.spef

# ============================================================================
# Constraints of a mode
# ============================================================================
# The port budgets name a register near the mean clock arrival, which the
# timing of the routed block picks, so the written file holds that register.
if {[info exists ::env(VIEW_MODE)]} {
  set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
  set ::clock_tree_built  1
  read_sdc $::env(KDOA_SDC)
  set_propagated_clock [all_clocks]
  write_sdc $::env(VIEW_DIR)/$::env(VIEW_GRADE)_$::env(VIEW_MODE).sdc
  exit
}

# ============================================================================
# Timing model of the corner
# ============================================================================
set ::env(SIGNOFF_MODE)  func
set ::env(KDOA_VIEW_SDC) 1
set ::clock_tree_built   1
read_sdc $::env(KDOA_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name kanjira_doa_$corner ${out}_$corner.lib
