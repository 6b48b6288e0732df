# ----------------------------------------------------------------------------
# metal_fix.tcl : rounding fix of release 1.6 from spares, metal only
# ----------------------------------------------------------------------------
# Environment: ECO_ODB (routed database of the base), ECO_SPEF (its
# parasitics), ECO_OUT (changed database), ECO_REPORTS (folder for the router
# report and the list of changed nets and spares), ECO_REACH (furthest spare
# in um), KDOA_SDC.
#
# Each lane's round register shifted_up loads round_up. A negative word at a
# shift past 48 must round up as well, and the shift's thermometer registers
# tell that: shift_below[48] = high[6] | (high[5] & low[0]). The registers
# give their values inverted on QN, so each lane takes three spares:
#   sign = INV(sign_n)
#   past = OAI21(high5_n, low0_n, high6_n)     shift_below[48]
#   D    = AO22(sign, past, round_up, round_up) into the round register alone
# The old net keeps its other loads, the saturation terms, which the RTL
# leaves as they were.
set platform $::env(FLOW_HOME)/platforms/asap7
set reports  $::env(ECO_REPORTS)

# ============================================================================
# Design at the slow corner
# ============================================================================
set ::env(CHECK_ODB)  $::env(ECO_ODB)
set ::env(CHECK_SPEF) $::env(ECO_SPEF)
source [file dirname [info script]]/../scripts/routed_ss.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {$::env(ECO_REACH) * $dbu}]

source [file dirname [info script]]/spare_cells.tcl
source [file dirname [info script]]/../flow/router_drc.tcl

proc fail {message} {
  puts "metal_fix: FAIL $message"
  exit 1
}

# ============================================================================
# Free spares
# ============================================================================
# A spare is free while none of its inputs leaves its tie net and its output
# drives nothing, as flow/spares.tcl left it.
set free [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set usable 1
  foreach iterm [signal_iterms $inst] {
    if {[$iterm isOutputSignal]} {
      set usable [expr {$usable && ([$iterm getNet] eq "NULL")}]
    } else {
      set usable [expr {$usable && [is_tie_net [$iterm getNet]]}]
    }
  }
  if {$usable} {
    dict lappend free [function_of [$inst getMaster]] $inst
  }
}
puts "metal_fix: [llength [concat {*}[dict values $free]]] free spares before the change"

# The free spare of a function nearest to a point, taken once
set taken [dict create]
proc nearest_spare {function x y} {
  global free taken reach dbu
  set best ""
  set best_distance 1e18
  foreach spare [dict get $free $function] {
    if {[dict exists $taken [$spare getName]]} {
      continue
    }
    lassign [centre $spare] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  if {$best eq "" || $best_distance > $reach} {
    fail "no free $function spare within $::env(ECO_REACH) um of ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
  }
  dict set taken [$best getName] 1
  list $best [expr {$best_distance / double($dbu)}]
}

# QN net of a register of a lane
proc register_qn {lane register} {
  global block
  set inst [$block findInst "u_core.g_lane\\\[$lane\\\].u_lane.$register\$_DFFE_PP_"]
  if {$inst eq "NULL"} {
    fail "lane $lane has no register $register"
  }
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    fail "register $register of lane $lane drives nothing"
  }
  return $net
}

# ============================================================================
# Rewiring
# ============================================================================
# Every cell as it stands, so that the end can show that none moved
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

source [file dirname [info script]]/../flow/global_route.tcl
global_route -start_incremental

# A spare's input leaves its tie net for a signal; its output drives a new net.
set touched {}
proc take_spare {spare inputs output_name} {
  global block touched
  $spare setDoNotTouch 0
  foreach iterm [signal_iterms $spare] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      set net [odb::dbNet_create $block $output_name]
      $iterm connect $net
      lappend touched $net
      continue
    }
    if {![dict exists $inputs $pin]} {
      fail "no net for pin $pin of [$spare getName]"
    }
    set tie [$iterm getNet]
    $tie setDoNotTouch 0
    $iterm disconnect
    $iterm connect [dict get $inputs $pin]
    lappend touched $tie [dict get $inputs $pin]
  }
  $spare setDoNotTouch 1
  return [$block findNet $output_name]
}

set fixed {}
for {set lane 0} {$lane < 8} {incr lane} {
  set flop [$block findInst "u_core.g_lane\\\[$lane\\\].u_lane.shifted_up\$_DFFE_PP_"]
  if {$flop eq "NULL"} {
    fail "lane $lane has no round register shifted_up"
  }
  set d_iterm [$flop findITerm D]
  set round_up [$d_iterm getNet]
  lassign [centre $flop] x y

  lassign [nearest_spare INV $x $y] inv inv_distance
  lassign [nearest_spare OAI21 $x $y] oai oai_distance
  lassign [nearest_spare AO22 $x $y] ao ao_distance

  set sign [take_spare $inv [dict create A [register_qn $lane round_input\\\[47\\\]]] \
              metal_fix_lane${lane}_sign]
  set past [take_spare $oai [dict create \
              A1 [register_qn $lane round_above_high_4\\\[5\\\]] A2 [register_qn $lane round_above_low_4\\\[0\\\]] \
              B [register_qn $lane round_above_high_4\\\[6\\\]]] \
              metal_fix_lane${lane}_shift_past_48]
  set d_net "metal_fix_lane${lane}_round_up"
  $flop setDoNotTouch 0
  $d_iterm disconnect
  set d [take_spare $ao [dict create A1 $sign A2 $past B1 $round_up B2 $round_up] $d_net]
  $d_iterm connect $d
  lappend touched $round_up $d

  puts [format "metal_fix: lane %d %s (%s) %.1f um, %s (%s) %.1f um, %s (%s) %.1f um from %s" $lane \
          [$inv getName] [[$inv getMaster] getName] $inv_distance \
          [$oai getName] [[$oai getMaster] getName] $oai_distance \
          [$ao getName] [[$ao getMaster] getName] $ao_distance [$flop getName]]
  lappend fixed [list $lane $flop $ao]
}
set touched [lsort -unique $touched]

# Wires of the touched nets are taken off, so that the router joins them anew.
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "metal_fix: [llength $touched] nets routed again"

global_route -end_incremental
set drc_report $reports/metal_fix_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# The nets routed again and the spares taken, one a line, for the reading of
# the sign-off DRC windows that the change touches
set changes [open $reports/metal_fix_changes.txt w]
foreach net $touched {
  puts $changes "net [$net getName]"
}
foreach entry [dict keys $taken] {
  puts $changes "spare $entry"
}
close $changes

# Ties keep the mark that keeps repair off them, as spares do.
foreach net $touched {
  if {[is_tie_net $net]} {
    $net setDoNotTouch 1
  }
}

# ============================================================================
# Cells and wiring after the change
# ============================================================================
set moved 0
set changed 0
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before [$inst getName]]} {
    incr changed
  } elseif {[dict get $cells_before [$inst getName]] ne $now} {
    incr moved
  }
}
incr changed [expr {[dict size $cells_before] - [llength [$block getInsts]]}]
puts "metal_fix: $changed cells added or removed, $moved moved or resized"
# The layout tool's check of the wiring by metal alone (opens, dead ends,
# rings and joints), given as a hook
if {![info exists ::env(LAYOUT_WIRING_TCL)]} {
  fail "no check of the wiring: LAYOUT_WIRING_TCL names no hook"
}
source $::env(LAYOUT_WIRING_TCL)
set faults [wiring_faults]
puts "metal_fix: $faults wiring faults"
if {[catch {router_violations $drc_report} markers]} {
  fail $markers
}
puts "metal_fix: $markers router DRC markers left ($drc_report)"
set unrouted 0
foreach net $touched {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
    incr unrouted
    puts "metal_fix: net [$net getName] has no wire"
  }
}
if {$changed != 0 || $moved != 0 || $unrouted != 0} {
  fail "$changed cells added or removed, $moved moved, $unrouted nets without wires"
}
if {$faults != 0} {
  fail "$faults wiring faults, the first of them listed above"
}
if {$markers != 0} {
  fail "the router left $markers DRC markers, listed in $drc_report"
}

# ============================================================================
# Timing with extracted parasitics
# ============================================================================
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
foreach entry $fixed {
  lassign $entry lane flop ao
  set pin [get_pins "[$flop getName]/D"]
  puts [format "metal_fix: lane %d setup slack at SS into the round register %.1f ps" $lane [get_property $pin slack_max]]
}
puts [format "metal_fix: worst setup slack at SS %.1f ps" [worst_slack -max]]

write_db $::env(ECO_OUT)
puts "metal_fix: database written"
