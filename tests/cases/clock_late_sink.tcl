# ----------------------------------------------------------------------------
# clock_late_sink.tcl : routed design with one flop clocked late
# ----------------------------------------------------------------------------
# Environment: CHECK_ODB (in), CHECK_LATE_ODB (out). Eight buffers are put in
# front of the clock pin of one flop of the result output.

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

foreach inst [$block getInsts] {
  if {[string match {u_result_output.detections*} [$inst getName]]} {
    set flop $inst
    break
  }
}
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$flop getLocation] x y

for {set stage 0} {$stage < 8} {incr stage} {
  set delay [odb::dbInst_create $block $buffer late_clock_$stage]
  set next [odb::dbNet_create $block late_clock_net_$stage]
  [$delay findITerm A] connect $net
  [$delay findITerm Y] connect $next
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  set net $next
}
$clock_pin connect $net

write_db $::env(CHECK_LATE_ODB)
