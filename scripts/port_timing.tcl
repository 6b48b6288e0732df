# ----------------------------------------------------------------------------
# port_timing.tcl : port setup, hold and clock-to-output at one corner
# ----------------------------------------------------------------------------
# Environment: CHECK_ODB, CHECK_SPEF, KDOA_SDC, VIEW_CORNER, CHECK_REPORT
# (written, one line a port, clock, check and data edge, in ps).

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner  $::env(VIEW_CORNER)

# ============================================================================
# Routed design at the corner
# ============================================================================
foreach vt {LVT SLVT RVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_256x34 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(CHECK_ODB)
read_spef $::env(CHECK_SPEF)

set ::env(SIGNOFF_MODE)  func
set ::env(KDOA_VIEW_SDC) 1
set ::clock_tree_built   1
read_sdc $::env(KDOA_SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Port clocks
# ============================================================================
# Each port keeps the clock of its budget, taken from its worst path. Ports
# without a timed path, such as those held by case analysis, have none.
proc worst_end {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}

set data_ports [concat [all_inputs -no_clocks] [all_outputs]]
set clocks {}
foreach port $data_ports {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set end [worst_end -[expr {$direction eq "input" ? "from" : "to"}] $port -path_delay max]
  if {$end eq ""} {
    continue
  }
  set clock [expr {$direction eq "input" ? [$end source_clk] : [$end target_clk]}]
  if {$clock ne "NULL" && $clock ne ""} {
    dict set clocks $name [get_name $clock]
  }
}

# ============================================================================
# Checks against each port's own clock edge
# ============================================================================
# The budgets are replaced by a zero delay at the port and the loads taken off,
# so each figure is the block's own part of the path at the pin.
set_load 0 [all_outputs]
dict for {name clock} $clocks {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
}

# The model leaves the clock uncertainty to the integrator's own clocks, so
# it is taken off here as well.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold  0 [all_clocks]

proc port_figures {direction checks} {
  set lines {}
  dict for {name clock} $::clocks {
    set port [get_ports $name]
    if {[get_property $port direction] ne $direction} {
      continue
    }
    foreach edge {rise fall} {
      foreach {check delay} $checks {
        if {$direction eq "input"} {
          set end [worst_end -${edge}_from $port -path_delay $delay]
          if {$end eq "" || [get_name [$end target_clk]] ne $clock} {
            continue
          }
          set target [$end target_clk_time]
          set value [expr {$check eq "setup" ? $target - [$end slack] : -$target - [$end slack]}]
        } else {
          set end [worst_end -${edge}_to $port -path_delay $delay]
          if {$end eq ""} {
            continue
          }
          set value [$end data_arrival_time]
        }
        lappend lines [format "%s %s %s %s %.3f" $name $clock $check $edge [expr {$value * 1e12}]]
      }
    }
  }
  return $lines
}

# Setup and hold of the inputs carry the block's OCV derates, since an
# integrator's derates do not reach a timing check. Clock-to-output is a
# delay arc, which the integrator's derates scale, so it is taken at nominal.
set lines [port_figures input {setup max hold min}]
unset_timing_derate
lappend lines {*}[port_figures output {late max early min}]

set report [open $::env(CHECK_REPORT) w]
puts $report [join $lines "\n"]
close $report
puts "port_timing: $corner, [llength $lines] figures on [dict size $clocks] ports"
