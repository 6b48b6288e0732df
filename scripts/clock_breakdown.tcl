# ----------------------------------------------------------------------------
# clock_breakdown.tcl : clock latency by sink and by stage
# ----------------------------------------------------------------------------
# Environment: CHECK_ODB, CHECK_SPEF (placement estimate if empty), KDOA_SDC,
# CHECK_CORNER (SS, TT or FF), CHECK_OUT (folder for sinks.csv and
# breakdown.txt).

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner  $::env(CHECK_CORNER)
set out_dir $::env(CHECK_OUT)
file mkdir $out_dir

# ============================================================================
# Design at one corner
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

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(KDOA_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted ([file tail $::env(CHECK_SPEF)])"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Latency is read at nominal delay, as the clock report reads it.
unset_timing_derate

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc arrival {pin_name {edge arrival_max_rise}} {
  set value [get_property [get_pins $pin_name] $edge]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    return -1
  }
  return $value
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Clock input of a cell in the tree: A of a buffer or inverter, CLK of a
# clock gate.
proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

proc kind_of {inst} {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return gate
  } elseif {[string match clk_trunk_* $name]} {
    return trunk
  } elseif {[string match sram_clock_buffer_* $name]} {
    return sram_buffer
  } elseif {[string match *INV* $master]} {
    return inverter
  }
  return buffer
}

# ============================================================================
# Stages from a sink back to the clock port
# ============================================================================
# Each stage is the driving cell of a clock net: its location, the arrival at
# its clock input and output, the cell delay and the wire delay from the
# previous stage's output to this stage's input.
proc stages_of {sink_iterm} {
  global dbu
  set stages {}
  set net [$sink_iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst   [$driver getInst]
    set input  [clock_input $inst]
    set in_pin  "[$inst getName]/[[$input getMTerm] getName]"
    set out_pin "[$inst getName]/[[$driver getMTerm] getName]"
    lassign [$inst getLocation] x y
    set fanout [expr {[llength [$net getITerms]] - 1}]
    set stages [linsert $stages 0 [list [kind_of $inst] [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [arrival $in_pin] [arrival $out_pin] $fanout \
      [arrival $out_pin arrival_min_rise]]]
    set net [$input getNet]
  }
  set ::stage_root ""
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      set ::stage_root [$bterm getName]
    }
  }
  return $stages
}

# ============================================================================
# Every sink of clk
# ============================================================================
set sinks {}
set early_arrivals {}
set csv [open $out_dir/sinks.csv w]
puts $csv "pin,master,x_um,y_um,latency_ps,early_ps,gated,stages"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst isBlock]} {
    set iterm [$inst findITerm clk]
  } elseif {[string match SDFH* $master] || [string match DFF* $master]} {
    set iterm [$inst findITerm CLK]
  } else {
    continue
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
  set latency [arrival $pin_name]
  if {$latency < 0} {
    continue
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set stages [stages_of $iterm]
  if {$::stage_root ne "clk"} {
    continue
  }
  set gated 0
  foreach stage $stages {
    if {[lindex $stage 0] eq "gate"} {
      set gated 1
    }
  }
  lappend sinks [list $latency $pin_name $iterm $x $y $gated [llength $stages]]
  set early [arrival $pin_name arrival_min_rise]
  lappend early_arrivals [list $early $pin_name]
  puts $csv [format "%s,%s,%.2f,%.2f,%.1f,%.1f,%d,%d" $pin_name $master $x $y $latency $early $gated [llength $stages]]
}
close $csv

set sinks [lsort -real -index 0 $sinks]
set report [open $out_dir/breakdown.txt w]
proc say {text} {
  global report
  puts $report $text
  puts $text
}

say "clock breakdown: $corner, nominal delay, parasitics $parasitics, [llength $sinks] sinks"
say [format "core %.2f x %.2f um" [expr {([$core xMax] - [$core xMin]) / double($dbu)}] \
       [expr {([$core yMax] - [$core yMin]) / double($dbu)}]]

# ============================================================================
# Earliest and latest sinks by stage
# ============================================================================
set port_arrival 0.0
foreach {label entry} [list earliest [lindex $sinks 0] latest [lindex $sinks end]] {
  lassign $entry latency pin_name iterm x y gated count
  say ""
  say [format "%s sink %s at (%.1f, %.1f) um, %.1f ps" $label $pin_name $x $y $latency]
  say [format "  %-12s %-34s %-22s %7s %7s %7s %7s %6s %8s" kind instance cell x_um y_um wire_ps cell_ps fanout \
         late-early]
  set previous $port_arrival
  foreach stage [stages_of $iterm] {
    lassign $stage kind name master sx sy in_arrival out_arrival fanout out_early
    say [format "  %-12s %-34s %-22s %7.1f %7.1f %7.1f %7.1f %6d %8.1f" $kind [string range $name 0 33] \
           $master $sx $sy [expr {$in_arrival - $previous}] [expr {$out_arrival - $in_arrival}] $fanout \
           [expr {$out_arrival - $out_early}]]
    set previous $out_arrival
  }
  say [format "  %-12s %-34s %-22s %7.1f %7.1f %7.1f" sink [string range $pin_name 0 33] "" $x $y \
         [expr {$latency - $previous}]]
}

# ============================================================================
# Latency by region, gating and stage count
# ============================================================================
# Regions of the floorplan: the lane band in the south third, the east
# column, and the centre with the sequencers and SRAMs.
set width  [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
set x0     [expr {[$core xMin] / double($dbu)}]
set y0     [expr {[$core yMin] / double($dbu)}]
set groups [dict create]
foreach entry $sinks {
  lassign $entry latency pin_name iterm x y gated count
  if {$x - $x0 > 0.8 * $width} {
    set region east
  } elseif {$y - $y0 < $height / 3.0} {
    set region south
  } else {
    set region centre
  }
  foreach key [list "region $region" "gated $gated" "stages $count"] {
    dict lappend groups $key $latency
  }
}
say ""
say [format "%-12s %7s %8s %8s %8s" group sinks "min ps" "mean ps" "max ps"]
foreach key [lsort [dict keys $groups]] {
  set values [dict get $groups $key]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  say [format "%-12s %7d %8.1f %8.1f %8.1f" $key [llength $values] [tcl::mathfunc::min {*}$values] \
         [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
set first [lindex [lindex $sinks 0] 0]
set last  [lindex [lindex $sinks end] 0]
lassign [lindex [lsort -real -index 0 $early_arrivals] 0] earliest earliest_pin
say [format "earliest early arrival %.1f ps at %s" $earliest $earliest_pin]
say [format "clock breakdown: %s insertion %.1f to %.1f ps late, %.1f ps early, skew %.1f ps" $corner $first \
       $last $earliest [expr {$last - $earliest}]]
close $report
