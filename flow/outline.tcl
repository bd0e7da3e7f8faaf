# Die and core outline

# Sum the netlist's area, with every flop counted as its scan twin
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDefUnits])}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFF([HL])QN(x[0-9]+)_} [$master getName] {SDF\1\2_} twin]} {
    set scan_master [$db findMaster $twin]
    if {$scan_master ne "NULL"} { set master $scan_master }
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Estimate taps and end caps for a given core: one tap every 50 um of row, two end caps for each
# piece of row, and six pieces in the rows that cross the grid columns
set site NULL
foreach lib [$db getLibs] {
  if {$site eq "NULL"} { set site [$lib findSite $::env(PLACE_SITE)] }
}
set row_height [expr {[$site getHeight] / $dbu}]
set site_width [expr {[$site getWidth] / $dbu}]
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[$tap getWidth] * [$tap getHeight] / $dbu / $dbu}]
proc tap_estimate {width height row_height tap_area} {
  set rows [expr {$height / $row_height}]
  set grid_rows [expr {min($rows, 4 * 84.0 / $row_height)}]
  set count [expr {$rows * ($width / 50.0 + 2) + $grid_rows * 10}]
  return [expr {$count * $tap_area}]
}

# Solve for the core at the target utilization, inside a die of the target aspect ratio (height
# over width): (w + 2m) * aspect - 2m = h and w * h = area
set utilization $::env(FLOORPLAN_UTILIZATION)
set aspect $::env(FLOORPLAN_ASPECT)
set margin $::env(CORE_MARGIN_UM)
set taps 0.0
for {set pass 0} {$pass < 4} {incr pass} {
  set core_area [expr {($cell_area + $macro_area + $taps) / $utilization}]
  set b [expr {2 * $margin * ($aspect - 1)}]
  set core_width [expr {(-$b + sqrt($b * $b + 4 * $aspect * $core_area)) / (2 * $aspect)}]
  set core_height [expr {$core_area / $core_width}]
  set taps [tap_estimate $core_width $core_height $row_height $tap_area]
}

# Snap the core to whole sites and rows
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]

# Keep the core that the RTL freeze fixed, and report what the netlist alone would have sized
if {[info exists ::env(FROZEN_CORE_UM)]} {
  puts [format "outline: the netlist alone sizes a core of %.3f x %.3f um" $core_width $core_height]
  lassign $::env(FROZEN_CORE_UM) core_width core_height
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
if {[info exists ::env(CORE_UTILIZATION)]} { unset ::env(CORE_UTILIZATION) }

puts [format "outline: cells %.0f um2 (scan flops counted), macros %.0f um2, taps about %.0f um2" \
  $cell_area $macro_area $taps]
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height \
  [expr {100 * ($cell_area + $macro_area + $taps) / ($core_width * $core_height)}]]
