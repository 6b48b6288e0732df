# ----------------------------------------------------------------------------
# metal_attempt.tcl : spares for a metal-only fix, counted
# ----------------------------------------------------------------------------
# Environment: ATTEMPT_ODB (routed database of the base), ATTEMPT_CELLS (cells
# that the fix needs), ATTEMPT_REACH (furthest distance in um at which a spare
# can stand in for a cell).
read_db $::env(ATTEMPT_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {$::env(ATTEMPT_REACH) * $dbu}]

source [file dirname [info script]]/spare_cells.tcl

# ============================================================================
# Free spares
# ============================================================================
# A spare is free while none of its inputs leaves its tie net and its output
# drives nothing, as flow/spares.tcl left it.
set free [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set usable 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set usable [expr {$usable && ([$iterm getNet] eq "NULL")}]
    } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
      set usable [expr {$usable && [is_tie_net [$iterm getNet]]}]
    }
  }
  if {$usable} {
    dict lappend free [function_of [$inst getMaster]] $inst
  }
}
foreach function [lsort [dict keys $free]] {
  puts "metal_attempt: free spares $function [llength [dict get $free $function]]"
}

# ============================================================================
# Spares for each group of cells
# ============================================================================
# Each group takes the free spares of its function nearest to the centre of
# the instances that it joins, or of a function that can stand in for it (the
# list after a comma). A spare once taken serves no other group.
set short     0
set far       0
set taken     [dict create]
set cells     [open $::env(ATTEMPT_CELLS)]
while {[gets $cells line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line function count pattern
  set role [lrange $line 3 end]

  set anchors [lmap inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    centre $inst
  }]
  if {[llength $anchors] == 0} {
    puts "metal_attempt: FAIL no instance matches $pattern"
    exit 2
  }
  set x [expr {[tcl::mathop::+ {*}[lmap anchor $anchors {lindex $anchor 0}]] / [llength $anchors]}]
  set y [expr {[tcl::mathop::+ {*}[lmap anchor $anchors {lindex $anchor 1}]] / [llength $anchors]}]

  set candidates {}
  foreach stand_in [split $function ,] {
    if {![dict exists $free $stand_in]} {
      continue
    }
    foreach spare [dict get $free $stand_in] {
      if {[dict exists $taken [$spare getName]]} {
        continue
      }
      lassign [centre $spare] spare_x spare_y
      lappend candidates [list [expr {abs($spare_x - $x) + abs($spare_y - $y)}] $spare]
    }
  }
  set candidates [lsort -real -index 0 $candidates]
  set used [lrange $candidates 0 [expr {$count - 1}]]
  foreach candidate $used {
    dict set taken [[lindex $candidate 1] getName] 1
  }
  set within 0
  foreach candidate $used {
    if {[lindex $candidate 0] <= $reach} {
      incr within
    }
  }
  set missing [expr {$count - [llength $used]}]
  set beyond  [expr {[llength $used] - $within}]
  incr short $missing
  incr far $beyond
  set nearest  0.0
  set furthest 0.0
  if {[llength $used] > 0} {
    set nearest  [expr {[lindex $used 0 0] / double($dbu)}]
    set furthest [expr {[lindex $used end 0] / double($dbu)}]
  }
  puts [format "metal_attempt: %-7s %3d needed near %-36s %3d found, %3d within reach, %3d short, %6.1f to %6.1f um (%s)" \
          $function $count $pattern [llength $used] $within $missing $nearest $furthest $role]
}
close $cells

# ============================================================================
# Verdict
# ============================================================================
if {$short > 0 || $far > 0} {
  puts "metal_attempt: NOT POSSIBLE from the spares: $short cells without a free spare of their function, $far more beyond $::env(ATTEMPT_REACH) um"
  exit 1
}
puts "metal_attempt: every cell has a free spare of its function within $::env(ATTEMPT_REACH) um"
