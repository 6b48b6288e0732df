# ----------------------------------------------------------------------------
# cts_trunk.tcl : clock gates, trunk and tree settings
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Clock wire estimate
# The platform estimates clock wires at about 51 ohm/um, while the tree runs
# on M5 and above (19 ohm/um on M5), which overstated insertion delay.
set_wire_rc -clock -layer M5

# Where the layout tool can take the extraction rules into its estimates, a
# hook gives them, so that the tree is balanced on the delays of the routed
# tree. On the wire setting alone the tree read 33 ps of skew and routed at
# 65.6 ps (run r38).
if {[info exists ::env(LAYOUT_ESTIMATE_TCL)]} {
  source $::env(LAYOUT_ESTIMATE_TCL)
}

# ============================================================================
# Clock gates in low Vt
# ============================================================================
# Three of four registers sit behind a clock gate, so the gate is a stage of
# the latest clock paths. Synthesis and the RTL wrapper give the regular-Vt
# cell; its low-Vt twin has the same footprint and pins and is about 10 ps
# faster at SS (run r17).
set swapped 0
foreach inst [$block getInsts] {
  if {[regexp {^(ICGx\w+)_ASAP7_75t_R$} [[$inst getMaster] getName] -> size]} {
    $inst swapMaster [$db findMaster ${size}_ASAP7_75t_L]
    incr swapped
  }
}
puts "clock gates: $swapped swapped to low Vt"

# ============================================================================
# SRAM clock gates
# ============================================================================
# Each SRAM is clocked through a clock gate of its own, in its wrapper. The
# tree builder would put the nine gates on a tree of their own, clocked well
# before the registers. Their clock inputs are taken off here and hung on the
# nearest leaf of the register tree in cts_post.tcl, so that the SRAMs are
# balanced with the registers and count in the skew.
set ::sram_clock_gates {}
set sram_gate_master [$db findMaster ICGx5_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  set gate "NULL"
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
    utl::error FLW 120 "the clock pin of [$inst getName] is not driven by a clock gate"
  }
  $gate swapMaster $sram_gate_master
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  lappend ::sram_clock_gates [list [$inst getName] [$gate getName]]
  [$gate findITerm CLK] disconnect
}

# ============================================================================
# Trunk
# ============================================================================
# The trunk runs from the clock pin in the south-west corner east along the
# south edge, then north, and ends at the centroid of the
# registers, where tree synthesis starts. Ending there rather than at the
# middle of the south edge saves the tree a level on its way north (run r17).
# Kept BUFx16f stand at most 130 um apart on it. With 170 um the tree builder
# put a buffer of its own halfway, whose size then varied from run to run
# (run r17), and at 60 um spacing the extra stages put the SRAM clock pins
# 35 ps over the insertion limit (run r04).
set sum_x 0.0
set sum_y 0.0
set registers 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr registers
  }
}
set tap_x [expr {$sum_x / $registers / $dbu}]
set tap_y [expr {$sum_y / $registers / $dbu}]

set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set start_x [expr {max([$pin_box xMin], [$core xMin]) / double($dbu) + 1.0}]
set trunk_y [expr {[$core yMin] / double($dbu) + 1.35}]
set east    [expr {$tap_x - $start_x}]
set length  [expr {$east + $tap_y - $trunk_y}]
set stages  [expr {int(ceil($length / 130.0))}]

set net_name [[[$block findBTerm clk] getNet] getName]
set trunk {}
for {set stage 0} {$stage <= $stages} {incr stage} {
  set distance [expr {$length * $stage / $stages}]
  if {$distance <= $east} {
    set location [list [expr {$start_x + $distance}] $trunk_y]
  } else {
    set location [list $tap_x [expr {$trunk_y + $distance - $east}]]
  }
  set buffer [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net $net_name \
                -location $location -buffer_name clk_trunk_$stage -net_name clk_trunk_$stage]
  set inst [$block findInst [get_full_name $buffer]]
  set net_name [[[$inst findITerm Y] getNet] getName]
  lappend trunk $buffer
}
set tap_net $net_name

# Tree synthesis would rebuild hand-placed buffers unless they are kept.
foreach buffer $trunk {
  set_dont_touch $buffer
}

# Double spacing on the trunk, which carries every clock edge across half the
# core, so that its coupling stays low. The router keeps no wider wire on M2
# to M7, whose cuts would have to be as wide, and wrote a double-width rule's
# wires as default-width taper (run r19).
create_ndr -name clock_trunk -spacing *2
foreach buffer $trunk {
  set inst [$block findInst [get_full_name $buffer]]
  assign_ndr -ndr clock_trunk -net [[[$inst findITerm A] getNet] getName]
}
assign_ndr -ndr clock_trunk -net $tap_net

# ============================================================================
# Tree synthesis settings
# ============================================================================
# The tree is built from the clock sources through the kept trunk, so that
# branches behind clock gates are balanced against the rest. The skew bound
# leaves room under the limit of 80 ps for routing, and the upper half of the
# tree's levels gets the tree builder's own non-default rule.
set ::clock_tap_net $tap_net
set ::env(CTS_ARGS) [list -max_skew 60 -sink_clustering_enable -repair_clock_nets -max_slew 30 -apply_ndr half]
puts [format "clock trunk: %d buffers to %s at (%.1f, %.1f) um" [llength $trunk] $tap_net $tap_x $tap_y]
