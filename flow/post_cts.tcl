# Timing repair against the built tree

# Time the ports from the tree's own arrivals
set ::clock_tree_built 1
read_sdc $::env(FHR_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
