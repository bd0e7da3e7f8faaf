# Setup repair of the placed design

# Time the stitched design with the flow's own constraints. The floorplan's copy was written before
# the scan swap and the stitching, so it still times every scan input for setup.
read_sdc $::env(FHR_FLOW_SDC)
estimate_parasitics -placement
puts [format "placement: wns %.1f ps before setup repair" [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# Keep the repair off the platform's barred cells; this stage does not set them itself, and the
# first repair here put about 9,000 of the weakest inverters and delay cells into the netlist
set_dont_use $::env(DONT_USE_CELLS)

# Repair setup only, since hold waits for the clock trees
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
estimate_parasitics -placement
puts [format "placement: wns %.1f ps after setup repair" [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# Take the worst path alone once more after legalization, by sizing and buffering only. A second
# full round gained 4 ps, but its routed layout then missed setup and hold in the flow's final
# report, and with buffer removal and pin swaps this pass once rebuilt 663 cones and took WNS
# from +7.0 to -14.1 ps.
repair_timing -setup -setup_margin 0 -repair_tns 0 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
detailed_placement
estimate_parasitics -placement
puts [format "placement: wns %.1f ps after repair of the worst path" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
check_placement -verbose
