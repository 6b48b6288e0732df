# ----------------------------------------------------------------------------
# scan_swap.tcl : replace plain flops with scan flops
# ----------------------------------------------------------------------------
# The platform has no scan replacement that works on ASAP7, so each DFFHQNxN
# is rebuilt as the SDFHxN of the same drive and Vt, under the same name. The
# scan inputs stay open until the chains are stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set other_sequential {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name] && ![regexp {^SDFH} $master_name]} {
      lappend other_sequential "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 101 "no scan flop for $master_name"
  }

  # Record and rebuild
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set group [$inst getGroup]
  set region [$inst getRegion]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  if {$region ne "NULL"} {
    $region addInst $scan_inst
  }
  incr swapped
}

# Clock gates from synthesis come with their test enable tied low, and
# their flops would not shift. The RTL's own gates already take scan_en.
set gates_joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  # A gate whose enable is tied holds flops that only a scan shift can load,
  # and leaves the inputs that they drive untimed in both modes.
  set enable_net [[$inst findITerm ENA] getNet]
  if {$enable_net ne "NULL"} {
    foreach driver [$enable_net getITerms] {
      if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        utl::error FLW 104 "clock gate [$inst getName] has a tied enable"
      }
    }
  }

  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  if {$net ne "NULL"} {
    set driven_by_tie 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        set driven_by_tie 1
      }
    }
    if {!$driven_by_tie} {
      utl::error FLW 103 "clock gate [$inst getName] has its test enable on [$net getName]"
    }
    $test_enable disconnect
  }
  $test_enable connect $scan_enable
  incr gates_joined
}

# Report
puts "scan swap: $swapped flops now scan flops"
puts "scan swap: $gates_joined clock gates now take scan_en"
if {[llength $other_sequential] > 0} {
  foreach entry $other_sequential {
    puts "scan swap: left as is, $entry"
  }
  utl::error FLW 102 "[llength $other_sequential] sequential cells have no scan replacement"
}
