# ----------------------------------------------------------------------------
# metal_only.tcl : one control gate rebuilt from a spare, metal only
# ----------------------------------------------------------------------------
# Environment: ECO_ODB (copy of the routed database), ECO_SPEF (its
# parasitics), ECO_OUT (changed database), ECO_REPORTS (folder for the router
# report), KDOA_SDC, ECO_MOVE_CELL (1 shifts the old gate by one site, the bad
# case that the frozen check must refuse).
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set reports  $::env(ECO_REPORTS)

# ============================================================================
# Design at the slow corner
# ============================================================================
# A spare further away than the gate it replaces only lengthens wires, so
# setup at SS is what the choice weighs. Hold at every corner is left to the
# sign-off run.
foreach file [glob $lib_dir/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_*.lib* \
                $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib] {
  read_liberty $file
}
foreach macro {fakeram_256x128 fakeram7_256x34 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(ECO_ODB)

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(KDOA_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $::env(ECO_SPEF)

set block [ord::get_db_block]

# ============================================================================
# Free spare gates
# ============================================================================
# A free spare is a gate whose output drives nothing and whose inputs all sit
# on a tie net. Its function is the master's name without drive and flavour.
source [file dirname [info script]]/spare_cells.tcl

set free_spares [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential]} {
    continue
  }
  set free 0
  foreach iterm [signal_iterms $inst] {
    if {[$iterm isOutputSignal]} {
      set free [expr {[$iterm getNet] eq "NULL"}]
    } elseif {![is_tie_net [$iterm getNet]]} {
      set free 0
      break
    }
  }
  if {$free} {
    dict lappend free_spares [function_of $master] $inst
  }
}
set spare_count [llength [concat {*}[dict values $free_spares]]]
puts "metal_only: $spare_count free spare gates of [dict size $free_spares] functions"

# ============================================================================
# Gate to rebuild
# ============================================================================
# A combinational gate of a control unit, with setup slack to spare, and a
# free spare of its function nearby. The pair closest together is taken.
set control_units  {u_config u_core.u_sequencer u_result_output}
set slack_floor    200.0

set dbu   [$block getDbUnitsPerMicron]
set best  ""
set best_distance 1e18
foreach unit $control_units {
  foreach cell [get_cells $unit.*] {
    set inst [$block findInst [get_full_name $cell]]
    set master [$inst getMaster]
    set function [function_of $master]
    if {[$master isSequential] || ![dict exists $free_spares $function]} {
      continue
    }
    set output ""
    set connected 1
    foreach iterm [signal_iterms $inst] {
      if {[$iterm getNet] eq "NULL"} {
        set connected 0
      } elseif {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {!$connected || $output eq ""} {
      continue
    }
    set slack [get_property [get_pins [get_full_name $cell]/[[$output getMTerm] getName]] slack_max]
    if {$slack < $slack_floor || $slack > 1e6} {
      continue
    }
    lassign [centre $inst] x y
    foreach spare [dict get $free_spares $function] {
      lassign [centre $spare] spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$distance < $best_distance} {
        set best [list $inst $spare $slack]
        set best_distance $distance
      }
    }
  }
}
if {$best eq ""} {
  utl::error FLW 141 "no control gate with a free spare of its function"
}
lassign $best gate spare slack_before
set output_pin [get_full_name [get_pins -of_objects [get_cells [$gate getName]] -filter "direction == output"]]
puts [format "metal_only: gate %s (%s), setup slack %.1f ps, spare %s (%s), %.2f um apart" \
        [$gate getName] [[$gate getMaster] getName] $slack_before [$spare getName] \
        [[$spare getMaster] getName] [expr {$best_distance / double($dbu)}]]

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

# The spare takes every signal pin of the gate, and the gate takes the spare's
# ties in return. The old gate then stands as a spare of its own, with its
# inputs held and its output free, so it never switches and can serve the
# next change. Ties and spares carry dont_touch, which would refuse the edit.
set touched {}
foreach inst [list $gate $spare] {
  $inst setDoNotTouch 0
}
foreach iterm [signal_iterms $gate] {
  set pin  [[$iterm getMTerm] getName]
  set net  [$iterm getNet]
  set spare_iterm [$spare findITerm $pin]
  set tie  [$spare_iterm getNet]

  $iterm disconnect
  if {$tie ne "NULL"} {
    $tie setDoNotTouch 0
    $spare_iterm disconnect
    $iterm connect $tie
    lappend touched $tie
  }
  $spare_iterm connect $net
  lappend touched $net
  puts "metal_only: $pin [$net getName] ([llength [$net getITerms]] pins) moved to [$spare getName]/$pin[expr {$tie eq "NULL" ? "" : ", [$gate getName]/$pin tied to [$tie getName]"}]"
}
set touched [lsort -unique $touched]

# Bad case only: the old gate one site east, which a metal-only change must
# never do
if {[info exists ::env(ECO_MOVE_CELL)] && $::env(ECO_MOVE_CELL) eq "1"} {
  lassign [$gate getLocation] x y
  $gate setLocation [expr {$x + [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
  puts "metal_only: bad case, [$gate getName] moved one site east"
}

# Wires of the touched nets are taken off, so that the router joins them anew.
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "metal_only: [llength $touched] nets routed again: [join [lmap net $touched {$net getName}] {, }]"

global_route -end_incremental
detailed_route -output_drc $reports/metal_only_drc.rpt -verbose 1

# The old gate and the ties are kept from repair again, as spares are.
foreach net $touched {
  if {[is_tie_net $net]} {
    $net setDoNotTouch 1
  }
}
$gate setDoNotTouch 1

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
puts "metal_only: $changed cells added or removed, $moved moved or resized"
puts "metal_only: [check_wiring] wiring faults"

# ============================================================================
# Timing with extracted parasitics
# ============================================================================
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set spare_pin [get_full_name [get_pins -of_objects [get_cells [$spare getName]] -filter "direction == output"]]
puts [format "metal_only: setup slack at SS through %s %.1f ps, before through %s %.1f ps" \
        $spare_pin [get_property [get_pins $spare_pin] slack_max] $output_pin $slack_before]
puts [format "metal_only: worst setup slack at SS %.1f ps" [worst_slack -max]]

write_db $::env(ECO_OUT)
puts "metal_only: database written"
