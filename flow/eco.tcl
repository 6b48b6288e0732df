# ----------------------------------------------------------------------------
# eco.tcl : one change round on the routed database
# ----------------------------------------------------------------------------
# Environment: ECO_ODB (routed database in), ECO_EDITS (Tcl file of edits,
# may be empty), ECO_SPEF_DIR (extracted parasitics by corner, optional),
# ECO_OUT (folder for the new database, DEF and netlist), KDOA_SDC.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

# ============================================================================
# Design
# ============================================================================
define_corners slow fast
foreach corner {slow fast} corner_tag {SS FF} {
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_$date.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_RVT_${corner_tag}_nldm_220123.lib
  foreach macro {fakeram_256x128 fakeram7_256x34 fakeram7_128x64} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(KDOA_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops power analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Parasitics from sign-off where they exist, so the edits aim at its figures
if {[info exists ::env(ECO_SPEF_DIR)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
  }
} else {
  estimate_parasitics -global_routing
}

# ============================================================================
# Edits
# ============================================================================
set block [ord::get_db_block]
remove_fillers
global_route -start_incremental

# Standing cells are locked, so that legalization moves only new and resized ones.
set standing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend standing $inst
  }
}

set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [llength [$net getITerms]]
}

if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
  source $::env(ECO_EDITS)
}
detailed_placement

foreach inst $standing {
  $inst setPlacementStatus PLACED
}

# Nets whose pins changed are routed again
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
global_route -end_incremental
detailed_route

# ============================================================================
# Fill and results
# ============================================================================
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
                  DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
global_connect
check_placement

# The database and DEF are written before extraction, which drops the router's patches.
file mkdir $::env(ECO_OUT)
write_db      $::env(ECO_OUT)/eco.odb
write_def     $::env(ECO_OUT)/eco.def
write_verilog $::env(ECO_OUT)/eco.v
report_worst_slack -max
report_worst_slack -min
