# ----------------------------------------------------------------------------
# router_drc.tcl : the violations that detailed routing left
# ----------------------------------------------------------------------------
# The router writes its report of the violations left at the end of a route
# (detailed_route -output_drc), empty when it left none. A stage that routes
# stops on any of them: each is a wiring fault by the router's own rules,
# which sign-off's deck may not reach (it runs on a share of the die).

# Number of violations in the router's report FILE. A report that is missing,
# or that holds text naming no violation, is an error, never a clean route.
proc router_violations {report} {
  if {![file exists $report]} {
    error "the router wrote no violation report $report"
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set count [regexp -all -line {^\s*violation type:} $text]
  if {$count == 0 && [string trim $text] ne ""} {
    error "the router's report $report holds text that names no violation"
  }
  return $count
}
