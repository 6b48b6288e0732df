# ----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of kanjira_doa at SS
# ----------------------------------------------------------------------------
# gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set top       kanjira_doa
set platform  $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM

# ============================================================================
# Libraries
# ============================================================================
# Standard cells first, since the first library sets the units (ps, fF).
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# The clock-gate wrapper instantiates the regular-Vt ICG, which has a
# simulation model in the kit. Its library is read for that cell alone.
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# SRAM macros are black boxes timed by their own (typical) Liberty.
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x34.lib
read_liberty $lib_dir/fakeram7_128x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x34.lef
read_lef $platform/lef/fakeram7_128x64.lef

flow_source $platform/setRC.tcl

# ============================================================================
# Cell choice
# ============================================================================
# DFFHQx4 has no scan twin, so every flop maps to DFFHQN, which the scan
# swap turns into SDFH. The rest follows the platform's own list.
set_dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  *_ASAP7_75t_R
  DFFHQx4_*
  DFFLQ*
  DFFASRHQN*
  DHLx*
  DLLx*
  SDF*
}

# ============================================================================
# Design
# ============================================================================
read_rtl -top $top {*}$rtl_files

# Modules are optimised across their borders and their cells then grouped
# back into them, so flat names keep the unit's path for regions and counts.
set_keep_hierarchy -all -across
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count 4

# The estimate ignores the constraints' 5% derate, and scan flops and wires
# cost about as much again at placement, so paths are built 10% long.
set_layout_estimate -figures {derate 0.10}

read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates stay as instantiated, also where an enable is constant.
set_dont_touch [get_cells -hierarchical *u_icg]

# Enables of 12 bits or more become clock gates in place of a hold
# multiplexer at every flop. Their test enables are tied low here and joined
# to scan_en by the layout's scan swap.
unset_dont_use ICGx3_ASAP7_75t_R
set_clock_gating -cells ICGx3_ASAP7_75t_R -min_bits 12

# ============================================================================
# Synthesis
# ============================================================================
synthesize -effort high -stages $out_dir/stages

report_results                  > $out_dir/results.txt
report_estimate -path_count 4   > $out_dir/estimate.txt
report_cell_usage               > $out_dir/cells.txt
report_checks -path_count 20    > $out_dir/paths.txt
report_wns                      > $out_dir/wns.txt

write_netlist -flat -paths $out_dir/$top.v
