# ----------------------------------------------------------------------------
# routed_ss.tcl : routed design at SS with its constraints, mode func
# ----------------------------------------------------------------------------
# Environment: CHECK_ODB, CHECK_SPEF, KDOA_SDC.

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach vt {LVT SLVT RVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_256x34 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(CHECK_ODB)
read_spef $::env(CHECK_SPEF)

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(KDOA_SDC)
set_propagated_clock [all_clocks]
