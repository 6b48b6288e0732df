# ----------------------------------------------------------------------------
# cts_trunk.tcl : clock trunk from the south-west pin to the spine
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Clock wire estimate
# The platform estimates clock wires at about 51 ohm/um, while the tree runs
# on M5 and above (19 ohm/um on M5), which overstated insertion delay.
set_wire_rc -clock -layer M5

# ============================================================================
# SRAM clock pins
# ============================================================================
# The tree builder would put the nine SRAMs on a tree of their own, clocked
# well before the registers. Their clock pins are taken off here and hung on
# the nearest leaf of the register tree in cts_post.tcl, so that they are
# balanced with the registers and count in the skew.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set iterm [$inst findITerm clk]
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# ============================================================================
# Trunk
# ============================================================================
# Buffers stand in the channel along the south edge, at most 130 um apart,
# from the clock pin to the centre of the spine. Every sink of clk hangs
# below the last one, where tree synthesis starts. A BUFx16f drives 130 um of
# clock wire well within the slew limit, and at 60 um spacing the two extra
# stages put the SRAM clock pins 35 ps over the insertion limit (run r04).
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set start_x [expr {max([$pin_box xMin], [$core xMin]) / double($dbu) + 1.0}]
set tap_x   [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set trunk_y [expr {[$core yMin] / double($dbu) + 1.35}]
set stages  [expr {int(ceil(($tap_x - $start_x) / 130.0))}]

set net_name [[[$block findBTerm clk] getNet] getName]
set trunk {}
for {set stage 0} {$stage <= $stages} {incr stage} {
  set x [expr {$start_x + ($tap_x - $start_x) * $stage / $stages}]
  set buffer [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net $net_name \
                -location [list $x $trunk_y] -buffer_name clk_trunk_$stage -net_name clk_trunk_$stage]
  set inst [$block findInst [get_full_name $buffer]]
  set net_name [[[$inst findITerm Y] getNet] getName]
  lappend trunk $buffer
}
set tap_net $net_name

# Tree synthesis would rebuild hand-placed buffers unless they are kept.
foreach buffer $trunk {
  set_dont_touch $buffer
}

# ============================================================================
# Tree synthesis settings
# ============================================================================
# The tree is built from the clock sources through the kept trunk, so that
# branches behind clock gates are balanced against the rest. The skew bound
# leaves room under the limit of 80 ps for routing.
set ::clock_tap_net $tap_net
set ::env(CTS_ARGS) [list -max_skew 60 -sink_clustering_enable -repair_clock_nets -max_slew 30]
puts "clock trunk: [llength $trunk] buffers to $tap_net"
