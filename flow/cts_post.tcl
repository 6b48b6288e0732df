# ----------------------------------------------------------------------------
# cts_post.tcl : SRAM clocks on the tree, then timing repair
# ----------------------------------------------------------------------------
set block [ord::get_db_block]

# ============================================================================
# SRAM clock gates
# ============================================================================
# Each SRAM's clock is built like a gated branch of registers: a BUFx6f fed
# from the tree, the SRAM's clock gate (ICGx5) beside the leaf driver nearest
# to the SRAM, and a BUFx12f at the SRAM's 25 fF clock pin. The gate alone
# reached the pin 68 ps after its clock edge at SS, and a BUFx12f at the leaf
# driving 82 um of wire left a 71 ps clock edge at TT (run r30). The feeding
# net is chosen up the leaf's chain of buffers by the arrival that placement
# parasitics give, since the cell count from the port missed by a stage
# either way (run r30).

# Driver of a net, or NULL at a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Cells from the clock port to the driver of a net, gates included
proc clock_depth {net} {
  set depth 0
  for {set driver [net_driver $net]} {$driver ne "NULL"} {set driver [net_driver $net]} {
    incr depth
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  return $depth
}

proc behind_trunk {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[$net getName] eq $::clock_tap_net} {
      return 1
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CLKBUF)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# Leaves, and the depth of the register clock pins
set leaves {}
set depths [dict create]
foreach net [$block getNets] {
  set registers 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers == 0} {
    continue
  }
  dict incr depths [expr {[clock_depth $net] + 1}] $registers
  set driver [net_driver $net]
  if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]] && [behind_trunk $net]} {
    lassign [$driver getLocation] x y
    lappend leaves [list $net $x $y]
  }
}
set register_depth 0
set most 0
dict for {depth count} $depths {
  if {$count > $most} {
    set register_depth $depth
    set most $count
  }
}
puts "sram clock: most registers ($most) sit $register_depth cells from the clock port"

# The constraints are read again with the tree built, so that the SRAM feeds
# are judged, and the port budgets counted, from the propagated latency.
set ::clock_tree_built 1
read_sdc $::env(KDOA_SDC)
set_propagated_clock [all_clocks]

# Clock arrival at SS of pins, by name without escapes
proc clock_arrivals {pins} {
  set arrivals [dict create]
  foreach pin $pins {
    dict set arrivals [string map {\\ {}} [get_full_name $pin]] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

set sram_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set gate_feed_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set sram_index 0
set branches {}
foreach entry $::sram_clock_gates {
  lassign $entry name gate_name
  set inst [$block findInst $name]
  set gate [$block findInst $gate_name]
  set pin_box [[$inst findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best "NULL"
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 121 "no clock leaf for $name"
  }
  set leaf_driver [net_driver $best]

  # Candidate feeds up the leaf's own chain of buffers, from the depth that
  # gives the SRAM as many cells as most registers to three levels above it
  set candidates {}
  set net [[$leaf_driver findITerm A] getNet]
  while {1} {
    set depth [clock_depth $net]
    if {$depth + 4 <= $register_depth && $depth + 7 >= $register_depth} {
      lappend candidates $net
    }
    if {$depth + 7 <= $register_depth || [$net getName] eq $::clock_tap_net} {
      break
    }
    set net [[[net_driver $net] findITerm A] getNet]
  }
  if {[llength $candidates] == 0} {
    lappend candidates $net
  }

  set feed_buffer [odb::dbInst_create $block $gate_feed_master sram_gate_buffer_$sram_index]
  set gate_net [odb::dbNet_create $block sram_gate_clock_$sram_index]
  $gate_net setSigType CLOCK
  [$feed_buffer findITerm Y] connect $gate_net
  [$gate findITerm CLK] connect $gate_net

  set sram_net [[$inst findITerm clk] getNet]
  set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$sram_index]
  set buffer_net [odb::dbNet_create $block sram_clock_$sram_index]
  $buffer_net setSigType CLOCK
  [$inst findITerm clk] disconnect
  [$buffer findITerm A] connect $sram_net
  [$buffer findITerm Y] connect $buffer_net
  [$inst findITerm clk] connect $buffer_net

  lassign [$leaf_driver getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  $buffer setLocation [expr {$pin_x - 2 * [$sram_buffer_master getWidth]}] [expr {$pin_y - [$sram_buffer_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  lappend branches [list $name $feed_buffer $candidates [$best getName] $best_distance]
  incr sram_index
}

# Feed buffer on a candidate net, beside that net's driver
proc feed_branch {feed_buffer net} {
  set iterm [$feed_buffer findITerm A]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  lassign [[net_driver $net] getLocation] x y
  $feed_buffer setLocation $x $y
  $feed_buffer setPlacementStatus PLACED
}

# Each SRAM takes the candidate at which its clock arrives nearest to the
# registers' mean, as placement parasitics give it. The wire from the BUFx12f
# to the pin and the tree's uneven stages make the cell count alone miss by a
# stage either way (run r30).
set register_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == CLK"]
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "name == clk"]
set levels 0
foreach branch $branches {
  set levels [expr {max($levels, [llength [lindex $branch 2]])}]
}
set trials {}
for {set level 0} {$level < $levels} {incr level} {
  foreach branch $branches {
    lassign $branch name feed_buffer candidates
    feed_branch $feed_buffer [lindex $candidates [expr {min($level, [llength $candidates] - 1)}]]
  }
  estimate_parasitics -placement
  if {$level == 0} {
    set sum 0.0
    set registers [clock_arrivals $register_clock_pins]
    dict for {pin arrival} $registers {
      set sum [expr {$sum + $arrival}]
    }
    set target [expr {$sum / [dict size $registers]}]
    puts [format "sram clock: registers' mean clock arrival %.1f ps at SS" $target]
  }
  lappend trials [clock_arrivals $sram_clock_pins]
}

foreach branch $branches {
  lassign $branch name feed_buffer candidates leaf_name distance
  set key "[string map {\\ {}} $name]/clk"
  set chosen 0
  set error 1e18
  for {set level 0} {$level < [llength $candidates]} {incr level} {
    set arrival [dict get [lindex $trials $level] $key]
    if {abs($arrival - $target) < $error} {
      set chosen $level
      set error [expr {abs($arrival - $target)}]
    }
  }
  set feed [lindex $candidates $chosen]
  feed_branch $feed_buffer $feed
  puts [format "sram clock: %s beside %s, %.1f um away, fed at depth %d from %s, %.1f ps from the mean" \
          $name $leaf_name [expr {$distance / double([$block getDbUnitsPerMicron])}] \
          [clock_depth $feed] [$feed getName] \
          [expr {[dict get [lindex $trials $chosen] $key] - $target}]]
}
global_connect

# ============================================================================
# Timing repair behind the tree
# ============================================================================
estimate_parasitics -placement
repair_clock_nets
repair_timing_helper
detailed_placement
check_placement -verbose
