# ----------------------------------------------------------------------------
# spares.tcl : spare cell clusters for metal-only fixes
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cells of one cluster
# The mix follows the cells that the control units use most. The library has
# no MUX2, so an AO22 with a spare inverter on the select stands in for one.
set cluster_cells {
  INVx2_ASAP7_75t_L     4
  BUFx4_ASAP7_75t_L     2
  NAND2x1_ASAP7_75t_L   3
  NOR2x1_ASAP7_75t_L    3
  AND2x2_ASAP7_75t_L    2
  OR2x2_ASAP7_75t_L     2
  AOI21x1_ASAP7_75t_L   2
  OAI21x1_ASAP7_75t_L   2
  AO22x1_ASAP7_75t_L    2
  AO32x1_ASAP7_75t_L    2
  XOR2x2_ASAP7_75t_L    1
  XNOR2x2_ASAP7_75t_L   1
  DFFHQNx1_ASAP7_75t_L  2
}
set high_tied   {NAND2x1_ASAP7_75t_L AND2x2_ASAP7_75t_L}
set tie_fanout  32

# One cluster beside each control unit, the rest spread over the rows. With
# 31 cells a cluster, 23 clusters make about 1% of the placed cells.
set control_units {
  u_core.u_sequencer u_core.u_seq_lanczos u_core.u_seq_solve u_core.u_coefficient
  u_result_output u_config u_snapshot_input u_reset_ctrl u_ring_node
}
set clusters 23

# Footprint of a cluster
set first_row  [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$first_row yMax] - [$first_row yMin]}]
set width      [expr {round(4.32 * $dbu)}]
set rows       4
set step       [expr {round(2.16 * $dbu)}]
set spacing    [expr {6.48 * $dbu}]

# ============================================================================
# Candidate sites
# ============================================================================
# A site is the lower-left corner of a footprint that lies wholly on rows,
# every eighth row and 2.16 um apart along it, and clear of every placement
# blockage (the hold buffer strip below the SRAMs). Rows stop short of the
# SRAMs and their halos, so no site reaches them.
set spans   [dict create]
set orients [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  dict set orients [$box yMin] [$row getOrient]
}

proc on_row {spans y left right} {
  if {![dict exists $spans $y]} {
    return 0
  }
  foreach span [dict get $spans $y] {
    if {$left >= [lindex $span 0] && $right <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

set blockages [lmap blockage [$block getBlockages] {$blockage getBBox}]
set levels [lsort -integer [dict keys $spans]]
set sites {}
for {set index 0} {$index < [llength $levels]} {incr index 8} {
  set y   [lindex $levels $index]
  set top [expr {$y + $rows * $row_height}]
  foreach span [dict get $spans $y] {
    for {set x [lindex $span 0]} {$x + $width <= [lindex $span 1]} {incr x $step} {
      if {![on_row $spans [expr {$top - $row_height}] $x [expr {$x + $width}]]} {
        continue
      }
      set clear 1
      foreach box $blockages {
        if {$x < [$box xMax] && $x + $width > [$box xMin] && $y < [$box yMax] && $top > [$box yMin]} {
          set clear 0
        }
      }
      if {$clear} {
        lappend sites [list $x $y]
      }
    }
  }
}
if {[llength $sites] < $clusters} {
  utl::error FLW 131 "only [llength $sites] sites for $clusters spare clusters"
}

# ============================================================================
# Cluster positions
# ============================================================================
# Near each control unit, at the median of its placed cells, on the nearest
# site that keeps clear of the clusters already taken
set chosen {}
foreach unit $control_units {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string first $unit. [$inst getName]] == 0} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    utl::error FLW 132 "control unit $unit has no placed cells"
  }
  set middle [expr {[llength $xs] / 2}]
  set unit_x [lindex [lsort -integer $xs] $middle]
  set unit_y [lindex [lsort -integer $ys] $middle]

  set best ""
  set best_distance 1e18
  foreach site $sites {
    lassign $site x y
    set distance [expr {hypot($x - $unit_x, $y - $unit_y)}]
    if {$distance >= $best_distance} {
      continue
    }
    set clear 1
    foreach taken $chosen {
      if {hypot($x - [lindex $taken 0], $y - [lindex $taken 1]) < $spacing} {
        set clear 0
      }
    }
    if {$clear} {
      set best $site
      set best_distance $distance
    }
  }
  lappend chosen [list {*}$best $unit]
}

# Spread over the rest of the rows: each further cluster on the site farthest
# from every cluster taken so far. The core edge counts as a cluster at twice
# its distance, so that the spread keeps as far from the edges as from other
# clusters.
proc take_site {sites gaps site} {
  lassign $site x y
  lmap candidate $sites gap $gaps {
    lassign $candidate cx cy
    expr {min($gap, hypot($cx - $x, $cy - $y))}
  }
}

set core [$block getCoreArea]
set gaps [lmap site $sites {
  lassign $site x y
  expr {2.0 * min($x - [$core xMin], [$core xMax] - $x - $width, $y - [$core yMin], [$core yMax] - $y - $rows * $row_height)}
}]
foreach taken $chosen {
  set gaps [take_site $sites $gaps $taken]
}

while {[llength $chosen] < $clusters} {
  set best ""
  set best_gap -1
  foreach site $sites gap $gaps {
    if {$gap > $best_gap} {
      set best $site
      set best_gap $gap
    }
  }
  lappend chosen [list {*}$best ""]
  set gaps [take_site $sites $gaps $best]
}

# ============================================================================
# Spare cells
# ============================================================================
proc tie_net {block master inst_name net_name} {
  set tie [odb::dbInst_create $block $master $inst_name]
  set net [odb::dbNet_create $block $net_name]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  return [list $tie $net]
}

set tie_high [$db findMaster TIEHIx1_ASAP7_75t_L]
set tie_low  [$db findMaster TIELOx1_ASAP7_75t_L]
set kept_cells {}
set kept_nets  {}
set spare_flops 0

set index 0
foreach cluster $chosen {
  lassign $cluster origin_x origin_y unit
  set prefix [format spare_%02d $index]

  # Spare flops are clocked like the control unit beside them, so that the
  # tree builder balances them and a fix can use them without clock work.
  set clock clk
  if {$unit eq "u_ring_node"} {
    set clock ring_clk
  }
  set clock_net [[$block findBTerm $clock] getNet]

  # Gates and flops
  set members {}
  set high_inputs {}
  set low_inputs {}
  foreach {master_name count} $cluster_cells {
    set master [$db findMaster $master_name]
    set cell [lindex [split $master_name _] 0]
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master ${prefix}_${cell}_$copy]
      lappend members $inst
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } elseif {$master_name in $high_tied} {
          lappend high_inputs $iterm
        } else {
          lappend low_inputs $iterm
        }
      }
      if {[$master isSequential]} {
        incr spare_flops
      } else {
        lappend kept_cells [$inst getName]
      }
    }
  }

  # Ties
  # Inputs of NAND2 and AND2 are held high and all others low, the level at
  # which an unused input of each most often stays in a fix.
  foreach {master inputs level} [list $tie_high $high_inputs high $tie_low $low_inputs low] {
    set cell [lindex [split [$master getName] _] 0]
    for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
      set number [expr {$first / $tie_fanout}]
      lassign [tie_net $block $master ${prefix}_${cell}_$number ${prefix}_${level}_$number] tie net
      foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] {
        $iterm connect $net
      }
      set members [linsert $members 0 $tie]
      lappend kept_cells [$tie getName]
      lappend kept_nets [$net getName]
    }
  }

  # Rows of the footprint, legalized with the rest in detailed placement
  set x $origin_x
  set y $origin_y
  foreach inst $members {
    set cell_width [[$inst getMaster] getWidth]
    if {$x + $cell_width > $origin_x + $width} {
      set x $origin_x
      incr y $row_height
    }
    $inst setOrient [dict get $orients $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x $cell_width
  }

  puts [format "spare cluster %s: %2d cells at (%.2f, %.2f) um, flops on %s%s" $prefix [llength $members] \
          [expr {$origin_x / double($dbu)}] [expr {$origin_y / double($dbu)}] $clock \
          [expr {$unit eq "" ? "" : ", beside $unit"}]]
  incr index
}

# Repair and buffer removal must leave the gates, ties and tie nets alone.
# The flops stay free, since the tree builder stops on a kept sink.
set_dont_touch [get_cells $kept_cells]
set_dont_touch [get_nets $kept_nets]
global_connect

puts "spares: $index clusters, [expr {[llength $kept_cells] + $spare_flops}] cells, $spare_flops of them flops"
