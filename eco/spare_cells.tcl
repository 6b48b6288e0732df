# ----------------------------------------------------------------------------
# spare_cells.tcl : queries on spare cells of a routed database
# ----------------------------------------------------------------------------
proc function_of {master} {
  regsub {x[0-9p]+_ASAP7_75t_[A-Z]+$} [$master getName] {}
}

proc signal_iterms {inst} {
  lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set iterm
  }
}

proc is_tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
