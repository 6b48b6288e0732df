# ----------------------------------------------------------------------------
# cts_post.tcl : SRAM clocks on the tree, then timing repair
# ----------------------------------------------------------------------------
set block [ord::get_db_block]

# ============================================================================
# SRAM clock pins beside the nearest leaf
# ============================================================================
# A leaf is a tree buffer whose net reaches register clock pins and whose
# drivers lead back to the trunk through buffers alone, not through a clock
# gate. Each SRAM gets a buffer of its own beside the leaf driver nearest to
# its clock pin, fed from the net that feeds that driver, so that it arrives
# with the leaf's registers. Hung on the leaf net itself, the 30 to 45 um
# wires to the snapshot SRAMs slowed the registers' clock edges to 75 ps at
# the typical corner (limit 60).
proc behind_trunk {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[$net getName] eq $::clock_tap_net} {
      return 1
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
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

set leaves {}
foreach net [$block getNets] {
  set driver "NULL"
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$driver ne "NULL" && $registers > 0 && [string match BUF* [[$driver getMaster] getName]]
      && [behind_trunk $net]} {
    lassign [$driver getLocation] x y
    lappend leaves [list $net $x $y]
  }
}

set sram_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set sram_index 0
foreach entry $::sram_clock_pins {
  lassign $entry name original
  set inst [$block findInst $name]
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
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver [$iterm getInst]
    }
  }
  set feed [[$leaf_driver findITerm A] getNet]
  set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$sram_index]
  set sram_net [odb::dbNet_create $block sram_clock_$sram_index]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $sram_net
  [$inst findITerm clk] connect $sram_net
  lassign [$leaf_driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr sram_index
  puts [format "sram clock: %s beside %s, %.1f um away" $name [$best getName] \
          [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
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
