# ----------------------------------------------------------------------------
# lane_report.tcl : accumulator loop and broadcast slack by lane
# ----------------------------------------------------------------------------
# Environment: CHECK_ODB, CHECK_SPEF, KDOA_SDC, CHECK_REPORT (table, written).

set failures {}

# ============================================================================
# Routed design at the slow corner
# ============================================================================
source [file join [file dirname [info script]] routed_ss.tcl]

# ============================================================================
# Registers by name
# ============================================================================
# Four 48-bit accumulators and one 18-bit multiplier input register a lane
set accumulator_bits 192
set operand_bits     18
set coefficient [get_cells -quiet u_core.u_coefficient.mantissa*]
if {[llength $coefficient] == 0} {
  lappend failures "no coefficient register matches u_core.u_coefficient.mantissa*"
}

set lanes {}
foreach cell [get_cells -quiet u_core.g_lane*.u_lane.accumulator*] {
  regexp {^u_core\.g_lane\[(\d+)\]} [get_full_name $cell] -> lane
  dict lappend lanes $lane $cell
}
set lane_count [dict size $lanes]
set expected {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  lappend expected $lane
}
if {$lane_count ni {6 8 12} || [lsort -integer [dict keys $lanes]] ne $expected} {
  lappend failures "accumulators match lanes [lsort -integer [dict keys $lanes]], not 6, 8 or 12 lanes from 0"
}

# ============================================================================
# Slack and loop structure by lane
# ============================================================================
# Worst slack in ps and its endpoint pin, without the lane's own prefix
proc worst_path {from to prefix} {
  set ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  if {[llength $ends] == 0} {
    return {"" none}
  }
  set end [lindex $ends 0]
  set endpoint [string map [list $prefix ""] [get_full_name [$end pin]]]
  return [list [format %.1f [expr {[$end slack] * 1e12}]] $endpoint]
}

set period [expr {[get_property [get_clocks clk] period] * 1e-12}]
set rows {}
foreach lane [lsort -integer [dict keys $lanes]] {
  set accumulators [dict get $lanes $lane]
  set operands [get_cells -quiet "u_core.g_lane\\\[$lane\\\].u_lane.operand_a*"]
  if {[llength $accumulators] != $accumulator_bits || [llength $operands] != $operand_bits} {
    lappend failures "lane $lane has [llength $accumulators] accumulator and [llength $operands] operand bits"
  }

  # Each bit's own loop is a timing path from its clock pin to its data pin,
  # so no register lies inside it, captured one clock period after launch.
  set closed 0
  foreach cell $accumulators {
    set loop [find_timing_paths -from $cell -to $cell -path_delay max]
    if {[llength $loop] > 0 && abs([[lindex $loop 0] target_clk_time] - $period) < 1e-15} {
      incr closed
    }
  }

  set prefix "u_core.g_lane\[$lane\].u_lane."
  set loop [worst_path $accumulators $accumulators $prefix]
  set broadcast [worst_path $coefficient $operands $prefix]
  lappend rows [list $lane $loop $closed [llength $accumulators] $broadcast]

  if {$closed < [llength $accumulators]} {
    lappend failures "lane $lane: [expr {[llength $accumulators] - $closed}] accumulator bits have no single-cycle path to themselves"
  }
  foreach {name path} [list "accumulator loop" $loop "coefficient broadcast" $broadcast] {
    lassign $path slack endpoint
    if {$slack eq ""} {
      lappend failures "lane $lane: no $name path"
    } elseif {$slack < 0} {
      lappend failures "lane $lane: $name slack $slack ps at $endpoint"
    }
  }
}

# ============================================================================
# Report
# ============================================================================
set layout "%-4s %8s  %-30s %12s %10s  %s"
set table "lane report: SS, 0.63 V, 100 C, 5% OCV, parasitics [file tail $::env(CHECK_SPEF)]\n"
append table [format $layout lane "loop ps" "loop endpoint" single-cycle "bcast ps" "broadcast endpoint"]
foreach row $rows {
  lassign $row lane loop closed total broadcast
  lassign $loop loop_slack loop_end
  lassign $broadcast broadcast_slack broadcast_end
  append table "\n" [format $layout $lane $loop_slack $loop_end "$closed/$total" $broadcast_slack $broadcast_end]
}
puts $table
set report [open $::env(CHECK_REPORT) w]
puts $report $table
close $report

foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures] > 0} {
  puts "lane_report: FAIL, [llength $failures] problems in $lane_count lanes"
  exit 1
}
puts "lane_report: PASS, $lane_count lanes, every loop single-cycle and every slack non-negative"
