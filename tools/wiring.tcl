# ----------------------------------------------------------------------------
# wiring.tcl : layout tool's check of the routed wiring by metal alone
# ----------------------------------------------------------------------------
# laypnr's check_wiring traces each signal net's wires and vias and counts
# opens, dead ends, rings and joints; it lists the first 20 in its log. A
# wire piece of type FIXED is counted too, which the router itself leaves
# out of its violations (DRT-9951).
proc wiring_faults {} {
  return [check_wiring]
}
