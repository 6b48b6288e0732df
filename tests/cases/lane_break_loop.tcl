# ----------------------------------------------------------------------------
# lane_break_loop.tcl : routed design with a register inside a loop
# ----------------------------------------------------------------------------
# Environment: CHECK_ODB (in), CHECK_BROKEN_ODB (out). A flop is put in front
# of one accumulator bit of lane 0, as a retimed loop would have it.

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[regexp {^u_core\.g_lane\\?\[0\\?\]\.u_lane\.accumulator\\?\[0\\?\]\\?\[0\\?\]} [$inst getName]]} {
    set flop $inst
  }
}
set d_pin [$flop findITerm D]
set sum [$d_pin getNet]

set breaker [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] loop_breaker]
set middle [odb::dbNet_create $block loop_breaker_qn]
$d_pin disconnect
[$breaker findITerm D] connect $sum
[$breaker findITerm QN] connect $middle
[$breaker findITerm CLK] connect [[$flop findITerm CLK] getNet]
$d_pin connect $middle
lassign [$flop getLocation] x y
$breaker setLocation $x $y
$breaker setPlacementStatus PLACED

write_db $::env(CHECK_BROKEN_ODB)
