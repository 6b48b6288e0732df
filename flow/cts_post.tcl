# ----------------------------------------------------------------------------
# cts_post.tcl : SRAM clocks on the tree, then timing repair
# ----------------------------------------------------------------------------
set block [ord::get_db_block]

# ============================================================================
# SRAM clock pins on the nearest leaf
# ============================================================================
# A leaf is a tree buffer whose net reaches register clock pins and whose
# drivers lead back to the trunk through buffers alone, not through a clock
# gate. Each SRAM joins the leaf whose driver stands nearest to its clock pin.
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
  [$inst findITerm clk] connect $best
  puts [format "sram clock: %s on %s, %.1f um away" $name [$best getName] \
          [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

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
