# ----------------------------------------------------------------------------
# cts_post.tcl : SRAM clocks on the tree, then timing repair
# ----------------------------------------------------------------------------
set block [ord::get_db_block]

# ============================================================================
# SRAM clock gates
# ============================================================================
# Each SRAM's clock is built like a gated branch of registers: a buffer, the
# SRAM's clock gate and a BUFx12f behind the gate for the SRAM's 25 fF clock
# pin, which the gate alone reached 68 ps after its clock edge at SS (run
# r30). Gate and BUFx12f stand beside the leaf driver nearest to the SRAM's
# clock pin, and the first buffer beside the driver of the tree net that
# feeds it. That net lies one level above the depth that would give the SRAM
# as many cells from the clock port as most registers, because the wire from
# the BUFx12f to the pin adds most of a stage. Fed at that depth, the SRAM
# clocks arrived 311 to 337 ps late at SS, against 278 to 329 ps for the
# registers, and one level higher at 289 to 313 ps (run r30).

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

set sram_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set gate_feed_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set sram_index 0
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

  # Feed net, up the leaf's own chain of buffers
  set feed [[$leaf_driver findITerm A] getNet]
  while {[clock_depth $feed] + 5 > $register_depth && [$feed getName] ne $::clock_tap_net} {
    set feed [[[net_driver $feed] findITerm A] getNet]
  }
  set feed_driver [net_driver $feed]

  set feed_buffer [odb::dbInst_create $block $gate_feed_master sram_gate_buffer_$sram_index]
  set gate_net [odb::dbNet_create $block sram_gate_clock_$sram_index]
  $gate_net setSigType CLOCK
  [$feed_buffer findITerm A] connect $feed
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

  lassign [$feed_driver getLocation] x y
  $feed_buffer setLocation $x $y
  $feed_buffer setPlacementStatus PLACED
  lassign [$leaf_driver getLocation] x y
  foreach cell [list $gate $buffer] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  incr sram_index
  puts [format "sram clock: gate of %s beside %s, %.1f um away, fed at depth %d from %s" $name \
          [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}] \
          [clock_depth $feed] [$feed getName]]
}
global_connect

# ============================================================================
# Timing repair behind the tree
# ============================================================================
# The constraints are read again with the tree built, so that port budgets
# count from the propagated clock latency.
set ::clock_tree_built 1
read_sdc $::env(KDOA_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
repair_timing_helper
detailed_placement
check_placement -verbose
