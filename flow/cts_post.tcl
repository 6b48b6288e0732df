# ----------------------------------------------------------------------------
# cts_post.tcl : SRAM clocks on the tree, then timing repair
# ----------------------------------------------------------------------------
set block [ord::get_db_block]

# ============================================================================
# SRAM clock pins beside the nearest leaf
# ============================================================================
# A leaf is a tree buffer whose net reaches register clock pins and whose
# drivers lead back to the trunk through buffers alone, not through a clock
# gate. Each SRAM's clock gate is moved beside the leaf driver nearest to its
# clock pin and fed from the net that feeds that driver, so that the SRAM
# clock arrives with the leaf's registers. Hung on the leaf net itself, the
# 30 to 45 um wires to the snapshot SRAMs slowed the registers' clock edges
# to 75 ps at the typical corner (limit 60).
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
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver [$iterm getInst]
    }
  }
  [$gate findITerm CLK] connect [[$leaf_driver findITerm A] getNet]
  lassign [$leaf_driver getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  puts [format "sram clock: gate of %s beside %s, %.1f um away" $name [$best getName] \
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
