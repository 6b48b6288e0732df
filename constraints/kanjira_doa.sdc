# ----------------------------------------------------------------------------
# kanjira_doa.sdc : timing constraints, func and shift modes
# ----------------------------------------------------------------------------
# Times in ps, capacitances in fF.

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# The layout stages read this file with no mode named. scan_en then stays free,
# so that the shift paths through the scan muxes get hold repair at the
# functional clocks, and each sign-off mode fixes it by case analysis below.
set scan_en_free [expr {![info exists ::env(SIGNOFF_MODE)]}]

# ============================================================================
# Clocks
# ============================================================================
# The compute clock's functional period is that of the speed grade, 1000 ps
# for the 1.0 GHz part and 909 ps for the 1.1 GHz one, so that both grades
# and the layout read this one file.
set clk_func_period 1000
if {[info exists ::env(KDOA_CLK_PERIOD_PS)]} {
  set clk_func_period $::env(KDOA_CLK_PERIOD_PS)
}

if {$mode eq "shift"} {
  set clk_period      10000
  set ring_clk_period 10000
} else {
  set clk_period      $clk_func_period
  set ring_clk_period 4000
}

create_clock -name clk      -period $clk_period      [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Mode
# ============================================================================
if {!$scan_en_free} {
  # Scan shift enable held for the mode: functional capture with 0, shift with 1.
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# ============================================================================
# On-chip variation
# ============================================================================
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a typical view only, so they take twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram*]

# ============================================================================
# Drivers and loads
# ============================================================================
if {![info exists ::env(KDOA_VIEW_SDC)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================
source /opt/signoff/sdc.tcl
set clk_outside      [at_mean_arrival clk]
set ring_clk_outside [at_mean_arrival ring_clk]

if {$mode eq "shift"} {
  set snapshot_budget 2000
  set result_budget   2000
  set ring_budget     2000
  set other_input     2000
  set other_output    2000
} else {
  set snapshot_budget 400
  set result_budget   500
  set ring_budget     1600
  set other_input     400
  set other_output    500
}

# Snapshot stream, clk
set snapshot_inputs  [get_ports -filter "direction == input"  s_axis_*]
set snapshot_outputs [get_ports -filter "direction == output" s_axis_*]
set_input_delay  {*}$clk_outside -max $snapshot_budget $snapshot_inputs
set_input_delay  {*}$clk_outside -min 0                $snapshot_inputs
set_output_delay {*}$clk_outside -max $snapshot_budget $snapshot_outputs
set_output_delay {*}$clk_outside -min 0                $snapshot_outputs

# Result stream, clk
set result_inputs  [get_ports -filter "direction == input"  m_axis_*]
set result_outputs [get_ports -filter "direction == output" m_axis_*]
set_input_delay  {*}$clk_outside -max $result_budget $result_inputs
set_input_delay  {*}$clk_outside -min 0              $result_inputs
set_output_delay {*}$clk_outside -max $result_budget $result_outputs
set_output_delay {*}$clk_outside -min 0              $result_outputs

# Compute reset, clk
set_input_delay {*}$clk_outside -max $other_input [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0            [get_ports rst_n]

# Configuration ring, ring_clk
set ring_inputs  [get_ports {ring_rst_n ring_in_*}]
set ring_outputs [get_ports ring_out_*]
set_input_delay  {*}$ring_clk_outside -max $ring_budget $ring_inputs
set_input_delay  {*}$ring_clk_outside -min 0            $ring_inputs
set_output_delay {*}$ring_clk_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_clk_outside -min 0            $ring_outputs

# Scan chains 0 to 15, clk
set clk_scan_inputs  {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend clk_scan_inputs  {*}[get_ports "scan_in\[$chain\]"]
  lappend clk_scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$clk_outside -max $other_input  $clk_scan_inputs
set_input_delay  {*}$clk_outside -min 0             $clk_scan_inputs
set_output_delay {*}$clk_outside -max $other_output $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0             $clk_scan_outputs

# Scan chain 16, ring_clk
set_input_delay  {*}$ring_clk_outside -max $other_input  [get_ports {scan_in[16]}]
set_input_delay  {*}$ring_clk_outside -min 0             [get_ports {scan_in[16]}]
set_output_delay {*}$ring_clk_outside -max $other_output [get_ports {scan_out[16]}]
set_output_delay {*}$ring_clk_outside -min 0             [get_ports {scan_out[16]}]

# Scan enable, free in the layout stages only
if {$scan_en_free} {
  set_input_delay {*}$clk_outside -max $other_input [get_ports scan_en]
  set_input_delay {*}$clk_outside -min 0            [get_ports scan_en]
}

# ============================================================================
# Clock domain crossings
# ============================================================================
# The two clocks are asynchronous. Every path between them enters a two-flop
# synchronizer or is a request bundle held stable until its synchronized
# request has been seen, so only the wire and logic delay is bounded, to one
# compute clock period, and hold does not apply.
set crossing_limit $clk_func_period

# Ring requests into the compute domain: bound so that the held bundle settles
# well before its request leaves the two-flop synchronizer.
set_max_delay $crossing_limit -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold has no meaning on an asynchronous crossing, whose capture edge is arbitrary.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Compute responses and reset into the ring domain: bound to one compute clock
# period, well under the ring clock period that the synchronizer resolves in.
set_max_delay $crossing_limit -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold has no meaning on an asynchronous crossing, whose capture edge is arbitrary.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
