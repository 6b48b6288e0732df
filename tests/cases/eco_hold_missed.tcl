# ----------------------------------------------------------------------------
# eco_hold_missed.tcl : routed design with hold misses at FF
# ----------------------------------------------------------------------------
# Environment: ECO_CASE_IN (routed database), ECO_CASE_OUT, KDOA_SDC. The
# hold buffers of the forty closest hold paths at FF are taken out, and the
# nets that they joined are routed again.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_$date.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib
foreach macro {fakeram_256x128 fakeram7_256x34 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(ECO_CASE_IN)

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(KDOA_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_CASE_OUT).spef
read_spef $::env(ECO_CASE_OUT).spef
puts "worst hold before: [worst_slack -min] ps"

# Hold buffers on the closest paths
set paths [find_timing_paths -path_delay min -group_path_count 40 -endpoint_path_count 1 -sort_by_slack]
set buffers {}
foreach path [lrange $paths 0 39] {
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    if {[regexp {^(hold[0-9]+)/Y$} $pin -> name]} {
      lappend buffers $name
    }
  }
}
puts "removed [llength $buffers] hold buffers: $buffers"

set block [ord::get_db_block]
set nets {}
foreach name $buffers {
  set inst [$block findInst $name]
  lappend nets [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
}

source [file dirname [info script]]/../../flow/global_route.tcl
global_route -start_incremental
remove_buffers {*}$buffers
foreach name $nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1

write_db $::env(ECO_CASE_OUT)
