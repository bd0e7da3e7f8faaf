# Global route: the stage's repair pads no end that meets the hold margin

# Estimate the routes' wires as the router's hook gives them
if {[info exists ::env(GRT_ESTIMATE_TCL)]} {
  source $::env(GRT_ESTIMATE_TCL)
}

# The stock repair pads ends that meet the margin narrowly too: 6,555 hold cells here on the
# release layout, 901 without.

if {[info commands ::repair_timing_stock] eq ""} {
  rename ::repair_timing_helper ::repair_timing_stock
  proc ::repair_timing_helper {args} {
    ::repair_timing_stock -hold_missed_only {*}$args
  }
}
