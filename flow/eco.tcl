# ----------------------------------------------------------------------------
# eco.tcl : one change round on the routed database
# ----------------------------------------------------------------------------
# Environment: ECO_ODB (routed database in), ECO_OUT (database out),
# ECO_REPORTS (folder for parasitics and router report), ECO_DONT_USE,
# ECO_EDITS (Tcl file of hand edits, may be empty), KDOA_SDC.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set reports  $::env(ECO_REPORTS)

# ============================================================================
# Design
# ============================================================================
define_corners slow typical fast
foreach corner {slow typical fast} corner_tag {SS TT FF} {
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

# The functional mode is timed. Shift runs ten times slower clocks, and its
# hold checks at the scan pins are the same ones.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(KDOA_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $::env(ECO_DONT_USE)

# ============================================================================
# Timing with extracted parasitics
# ============================================================================
# Setup at SS, hold at SS, TT and FF. Prints one line a check and returns the
# number of endpoints with negative slack, setup and hold.
proc time_routed {stage} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::reports/5_4_eco.spef
  foreach corner {slow typical fast} {
    read_spef -corner $corner $::reports/5_4_eco.spef
  }

  set counts [dict create setup 0 hold 0]
  foreach check {setup hold hold hold} corner {slow slow typical fast} delay {max min min min} {
    with_output_to_variable ends {
      report_checks -path_delay $delay -corner $corner -slack_max 0 -format end \
        -group_path_count 100000 -endpoint_path_count 1
    }
    set failing [regexp -all {VIOLATED} $ends]
    set worst [worst_slack -$delay -corner $corner]
    puts [format "eco: %-6s %-5s %-7s worst %8.2f ps, %5d violating endpoints" \
      $stage $check $corner $worst $failing]
    dict incr counts $check $failing
  }
  return $counts
}

# Input ports are timed against the clock's mean arrival, which the sign-off
# command finds on its own extraction. Its reference register differed from
# this one's by 14 ps on the release layout, and an input that passed here by
# 5 ps missed hold there by 8, and one held to 15 ps here read 10.9 ps there
# (run r25). Inputs below this margin get a buffer.
set port_hold_margin 20.0

# SRAM data and address pins are held to a larger margin, since sign-off read
# a wd_in pin 3.5 ps below this timing (run r31), against 0.4 ps elsewhere.
set sram_hold_margin 17.0
set sram_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] \
                   -filter "direction == input"]

# Endpoints of the paths given by args with hold slack under the margin at
# any corner
proc short_hold_endpoints {margin args} {
  set pins {}
  foreach corner {slow typical fast} {
    foreach path_end [find_timing_paths {*}$args -path_delay min -corner $corner \
                        -slack_max $margin -group_path_count 10000 -endpoint_path_count 1] {
      set pin [get_full_name [$path_end pin]]
      if {[lsearch -exact $pins $pin] < 0} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc short_inputs {} {
  return [concat [short_hold_endpoints $::port_hold_margin -from [all_inputs]] \
            [short_hold_endpoints $::sram_hold_margin -to $::sram_inputs]]
}

# Hold inside the block is held to a margin at the fast corner, so that late
# changes find room. Sign-off read the worst such path about 0.4 ps below
# this timing (run r30), and the block's target is 10 ps.
set hold_margin 12.0

set counts [time_routed before]
set short_inputs [short_inputs]
puts "eco: [llength $short_inputs] input and SRAM endpoints with hold under $port_hold_margin and $sram_hold_margin ps"
set short_hold [expr {[worst_slack -min -corner fast] < $hold_margin}]
set edits  [expr {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""}]

if {[dict get $counts setup] + [dict get $counts hold] == 0 && [llength $short_inputs] == 0 && !$short_hold && !$edits} {
  file copy -force $::env(ECO_ODB) $::env(ECO_OUT)
  file mtime $::env(ECO_OUT) [clock seconds]
  puts "eco: no violating endpoint and no edits, database passed on unchanged"
  exit
}

# ============================================================================
# Edits
# ============================================================================
set block [ord::get_db_block]

# Fill is put back with the masters that the routed database used.
set fill_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" && [lsearch -exact $fill_masters [$master getName]] < 0} {
    lappend fill_masters [$master getName]
  }
}
remove_fillers

# Cells as they stand, by master and location, and nets by their pins
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

source [file dirname [info script]]/global_route.tcl
global_route -start_incremental

if {$edits} {
  source $::env(ECO_EDITS)
}

# Input and SRAM margins, a buffer at a time until every endpoint holds them
for {set round 0} {$round < 4 && [llength $short_inputs] > 0} {incr round} {
  foreach pin $short_inputs {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $pin] \
      -buffer_name eco_port_hold -net_name eco_port_hold
  }
  set short_inputs [short_inputs]
}
if {[llength $short_inputs] > 0} {
  puts "eco: [llength $short_inputs] endpoints still under the margin: [lrange $short_inputs 0 4]"
}

# Timing repair
# Hold is repaired to the block's margin rather than the larger one of the
# clock-tree stage, since the extracted wires and the SRAM derates are already
# in this timing.
if {[dict get $counts setup] > 0} {
  repair_timing -setup -setup_margin 0
}
if {[dict get $counts hold] > 0 || $short_hold} {
  repair_timing -hold -hold_margin $hold_margin
}

# New, resized and moved cells
set changed [dict create]
set added   0
set resized 0
set moved   0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $now 0]} {
    incr resized
  } elseif {[dict get $cells_before $name] ne $now} {
    incr moved
  } else {
    continue
  }
  dict set changed $name $inst
}
set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
puts "eco: $added cells added, $removed removed, $resized resized and $moved moved by the edits"

# Standing cells are locked, so that legalization moves only the changed ones.
set standing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend standing $inst
  }
}
detailed_placement
foreach inst $standing {
  $inst setPlacementStatus PLACED
}

# Wires of the nets whose pins changed, or that reach a changed cell, are
# taken off, so that the router joins them anew.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set touched [expr {![dict exists $nets_before [$net getName]]
                     || [dict get $nets_before [$net getName]] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed [[$iterm getInst] getName]]} {
      set touched 1
    }
  }
  set wire [$net getWire]
  if {$touched && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted $touched
}
puts "eco: $rerouted nets routed again"

global_route -end_incremental
set drc_report $reports/5_4_eco_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

# The round stops on any violation that the router left.
source [file dirname [info script]]/router_drc.tcl
if {[catch {router_violations $drc_report} markers]} {
  puts "eco: FAIL $markers"
  exit 1
}
puts "eco: $markers router DRC markers left ($drc_report)"
if {$markers != 0} {
  puts "eco: FAIL the router left $markers DRC markers, listed in $drc_report"
  exit 1
}

# ============================================================================
# Fill, supplies and results
# ============================================================================
filler_placement $fill_masters
global_connect
check_placement

set counts [time_routed after]
write_db $::env(ECO_OUT)
puts "eco: database written with the edits, [dict get $counts setup] setup and [dict get $counts hold] hold endpoints still violating"
