# ----------------------------------------------------------------------------
# clock_report.tcl : insertion delay and skew of clk by corner
# ----------------------------------------------------------------------------
# Environment: CHECK_ODB, CHECK_SPEF, KDOA_SDC, CHECK_REPORT (table, written).

set lib_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corners   {SS TT FF}
set max_delay 350.0
set max_skew  80.0
set failures  {}

# ============================================================================
# Routed design at three corners
# ============================================================================
define_corners {*}$corners
foreach corner $corners {
  foreach vt {LVT SLVT RVT} {
    foreach group {AO OA SIMPLE} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro {fakeram_256x128 fakeram7_256x34 fakeram7_128x64} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}
read_db $::env(CHECK_ODB)
read_spef $::env(CHECK_SPEF)

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(KDOA_SDC)
set_propagated_clock [all_clocks]

# The tree is specified at nominal delay, so the OCV derates of the timing
# constraints are taken off. They would widen the skew by 10% of the latency.
unset_timing_derate

# ============================================================================
# Latency over flops and SRAM clock pins
# ============================================================================
# The timer's latency report spans every register clock pin of the clock,
# SRAM clock pins included, from the clock port. Its rising-edge block is used.
set table [format "%-6s %10s %10s %10s  %s" corner "min ps" "max ps" "skew ps" "latest sink"]
foreach corner $corners {
  with_output_to_variable text {
    report_clock_latency -clock clk -scenes $corner -digits 2
  }
  set found [regexp {rise -> rise.*?\n\s*([-\d.]+)\s+network latency (\S+).*?\n\s+([-\d.]+) network latency (\S+).*?\n\s*[-\d.]+\s+[-\d.]+ latency\s*\n\s+([-\d.]+) skew} \
    $text -> earliest first latest last skew]
  if {!$found} {
    puts $text
    lappend failures "$corner: no latency report for clk"
    continue
  }
  append table "\n" [format "%-6s %10.1f %10.1f %10.1f  %s" $corner $earliest $latest $skew $last]
  if {$latest > $max_delay} {
    lappend failures "$corner: insertion delay [format %.1f $latest] ps at $last is over $max_delay ps"
  }
  if {$skew > $max_skew} {
    lappend failures "$corner: skew [format %.1f $skew] ps is over $max_skew ps"
  }
}

# ============================================================================
# Report
# ============================================================================
puts $table
set report [open $::env(CHECK_REPORT) w]
puts $report $table
close $report

foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures] > 0} {
  puts "clock_report: FAIL, [llength $failures] misses (limits $max_delay ps insertion, $max_skew ps skew)"
  exit 1
}
puts "clock_report: PASS, insertion delay and skew of clk within $max_delay and $max_skew ps at $corners"
