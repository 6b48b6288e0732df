# ----------------------------------------------------------------------------
# check_placed.tcl : constraints, macros and supplies of a placed design
# ----------------------------------------------------------------------------
# Environment: CHECK_ODB (in), CHECK_DEF and CHECK_NETLIST (out), KDOA_SDC.

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set failures {}

# ============================================================================
# Design at the slow corner
# ============================================================================
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach macro {fakeram_256x128 fakeram7_256x34 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(CHECK_ODB)
source $platform/setRC.tcl

# ============================================================================
# Constraints
# ============================================================================
# The file is read afresh, since the flow's own copy was rewritten by the timer.
with_output_to_variable sdc_log {
  read_sdc $::env(KDOA_SDC)
}
puts $sdc_log
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|does nothing|is empty|no valid} $line]} {
    lappend failures "constraint matches nothing: $line"
  }
}

estimate_parasitics -placement
with_output_to_variable setup_log {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}
puts $setup_log
foreach line [split $setup_log "\n"] {
  if {[regexp {unconstrained|no clock|loop} $line]} {
    lappend failures "timing: $line"
  }
}

# ============================================================================
# Macros
# ============================================================================
set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  lassign [$inst getOrigin] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
    lappend failures "macro $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro $name is turned to [$inst getOrient]"
  }
}

for {set first 0} {$first < [llength $macros]} {incr first} {
  set one [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set two [[lindex $macros $second] getBBox]
    if {[$one xMin] < [$two xMax] && [$two xMin] < [$one xMax] && [$one yMin] < [$two yMax] && [$two yMin] < [$one yMax]} {
      lappend failures "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
    }
  }
}

# ============================================================================
# Supplies
# ============================================================================
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr unconnected
      if {$unconnected <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$unconnected > 10} {
  lappend failures "[expr {$unconnected - 10}] more supply pins are not on a supply net"
}

# The platform gives M8 and M9 no resistance, which the grid check refuses.
# Values from the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply $net: $message"
  }
}

# ============================================================================
# Outputs for the later checks
# ============================================================================
write_def $::env(CHECK_DEF)
write_verilog $::env(CHECK_NETLIST)

foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "placed design: constraints, macros and supplies hold"
