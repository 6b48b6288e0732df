# ----------------------------------------------------------------------------
# scan_stitch.tcl : stitch scan chains by location
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clk_chains 16
set ring_chain 16
set band [expr {round(1.08 * $dbu)}]

# Clock domain of every scan flop
proc clock_root {net} {
  global root_of
  set start $net
  set seen {}
  while {$net ne "NULL"} {
    if {[info exists root_of($net)]} {
      set root $root_of($net)
      break
    }
    lappend seen $net
    set root ""
    foreach bterm [$net getBTerms] {
      set root [$bterm getName]
    }
    if {$root ne ""} {
      break
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set next "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "CLK" || $next eq "NULL"} {
          set next [$iterm getNet]
        }
      }
    }
    set net $next
  }
  foreach net $seen {
    set root_of($net) $root
  }
  return $root
}

set flops(clk) {}
set flops(ring_clk) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![info exists flops($root)]} {
    utl::error FLW 111 "scan flop [$inst getName] is clocked from '$root'"
  }
  lassign [$inst getLocation] x y
  lappend flops($root) [list $inst $x $y]
}

# Chain order within a strip
# Each strip is walked up its west half and down its east half in bands of
# four rows, turning at every band, so both ends of the chain lie at the
# south edge beside the strip's scan ports.
proc serpentine {members band} {
  set xs [lsort -integer [lmap member $members {lindex $member 1}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach member $members {
    if {[lindex $member 1] < $middle} {
      lappend west $member
    } else {
      lappend east $member
    }
  }
  set order {}
  foreach half [list $west $east] direction {increasing decreasing} {
    set rows [dict create]
    foreach member $half {
      dict lappend rows [expr {[lindex $member 2] / $band}] $member
    }
    set turn 0
    foreach row [lsort -integer -$direction [dict keys $rows]] {
      set sorted [lsort -integer -index 1 [dict get $rows $row]]
      if {$turn % 2 == 1} {
        set sorted [lreverse $sorted]
      }
      lappend order {*}$sorted
      incr turn
    }
  }
  return [lmap member $order {lindex $member 0}]
}

# Flops behind one clock gate are kept together, in the walk's order, from the
# first of them that the walk meets. Neighbours on different gates or on the
# free clock see the skew between those branches in shift, which would cost a
# hold buffer at nearly every hop.
proc group_by_clock {chain} {
  set groups [dict create]
  foreach inst $chain {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set order {}
  set emitted [dict create]
  foreach inst $chain {
    set clock [[[$inst findITerm CLK] getNet] getName]
    if {![dict exists $emitted $clock]} {
      dict set emitted $clock 1
      lappend order {*}[dict get $groups $clock]
    }
  }
  return $order
}

# A chain must not end on a synchronizer's first stage, whose output would then
# reach a port besides the second stage.
proc safe_end {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match *first_stage* [[lindex $chain $index] getName]]} {
      break
    }
  }
  if {$index != $last} {
    set keeper [lindex $chain $index]
    set chain [lreplace $chain $index $index]
    lappend chain $keeper
  }
  return $chain
}

# Strips of equal count in the compute domain
set by_x [lsort -integer -index 1 $flops(clk)]
set total [llength $by_x]
set chains {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * $total / $clk_chains}]
  set last [expr {($chain + 1) * $total / $clk_chains - 1}]
  lappend chains [safe_end [group_by_clock [serpentine [lrange $by_x $first $last] $band]]]
}
lappend chains [safe_end [group_by_clock [serpentine $flops(ring_clk) $band]]]

# Stitching
proc output_net {inst pin} {
  set block [ord::get_db_block]
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set index 0
foreach chain $chains {
  set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set out_bterm [$block findBTerm "scan_out\[$index\]"]
  set out_net [$out_bterm getNet]

  set previous $in_net
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }

  # Drop the tie that held the output low, with a port buffer behind it if
  # one was added, and drive the port from the chain
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[string match BUF* [[$driver getMaster] getName]]} {
        set tie_net [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        set driver "NULL"
        if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
          set driver [[lindex [$tie_net getITerms] 0] getInst]
        }
      }
      if {$driver ne "NULL" && [string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [[lindex $chain end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  puts [format "scan chain %2d: %5d flops" $index [llength $chain]]
  incr index
}

# The new buffers need their supply pins joined
global_connect
