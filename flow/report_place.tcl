# Placed timing and congestion

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb

# Time the placed design as sign-off times the functional mode
read_sdc $::env(FHR_FUNC_SDC)
source [file dirname [info script]]/rc.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/placed_timing.rpt
set out [open $report.new w]

# Slack at the slow corner, per clock
puts $out [format "wns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "tns %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $out [format "worst hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
with_output_to_variable ends { report_checks -path_delay max -group_path_count 1 -format end }
puts $out $ends

# Cells, thresholds and utilization over the core
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
puts $out [format "utilization %.1f%% (cells, taps and macros over %.0f um2 of core)" [expr {100 * $area / $core_area}] $core_area]
puts $out [format "cells %d placed, %.1f%% SLVT" $cells [expr {100.0 * $slvt / $cells}]]

# Congestion from a trial global route, not saved
source [file dirname [info script]]/fastroute.tcl
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/placed_congestion.rpt -verbose
close $out
file rename -force $report.new $report

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
  > $::env(REPORTS_DIR)/placed_paths.rpt
