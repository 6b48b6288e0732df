# ----------------------------------------------------------------------------
# place.tcl : room for hold buffers below the SRAM band
# ----------------------------------------------------------------------------
# Every SRAM input needs a few hold buffers at each corner, and the pin
# channels hold no rows. A strip along the foot of the macro band is kept
# free in global placement, so that those buffers can stand there later
# without moving logic. It is soft because the taps in its rows are fixed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set depth 6.0
set halo 2.0

set left   1e9
set right  -1e9
set bottom 1e9
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set box [$inst getBBox]
    set left   [expr {min($left, [$box xMin] / double($dbu))}]
    set right  [expr {max($right, [$box xMax] / double($dbu))}]
    set bottom [expr {min($bottom, [$box yMin] / double($dbu))}]
  }
}

if {$right > $left} {
  set top [expr {$bottom - $halo}]
  create_blockage -region [list $left [expr {$top - $depth}] $right $top] -soft
}
