# Macro placement

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set row [lindex [$block getRows] 0]
set site [$row getSite]
set row_height [expr {[$site getHeight] / $dbu}]
set site_width [expr {[$site getWidth] / $dbu}]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# Find the memories by master
proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set grid [instances_of $block fakeram_256x128]
set table [instances_of $block fakeram_256x64]
set fifos [instances_of $block fakeregfile_32x46]
if {[llength $grid] != 36 || [llength $table] != 2 || [llength $fifos] != 6} {
  utl::error FLW 901 "floorplan: expected 36, 2 and 6 memories, found [llength $grid], [llength $table] and [llength $fifos]"
}

set grid_master [[lindex $grid 0] getMaster]
set macro_width [expr {[$grid_master getWidth] / $dbu}]
set macro_height [expr {[$grid_master getHeight] / $dbu}]

# Split the height: four macros a column, a clearance at north and south, the band in between.
# Stacked macros stand two rows apart and paired columns ten sites apart: abutted, their M4
# obstructions break the spacing rules.
set clearance [snap 4.32 $row_height]
set stack_gap [expr {2 * $row_height}]
set pair_gap [expr {10 * $site_width}]
set band [expr {$core_height - 4 * $macro_height - 2 * $stack_gap - 2 * $clearance}]
if {$band < 20} {
  utl::error FLW 902 "floorplan: the core is [format %.1f $core_height] um high, which leaves a band of only [format %.1f $band] um"
}
set lower_y [snap [expr {$core_y0 + $clearance}] $row_height]
set upper_y [snap [expr {$core_y1 - $clearance - 2 * $macro_height - $stack_gap}] $row_height]
set band_y0 [expr {$lower_y + 2 * $macro_height + $stack_gap}]
set band_y1 $upper_y

# Split the width: west strip, column 0 and its pair, four channels between the pairs, column 8,
# east strip. Each channel faces the pin edges of two columns.
set free [expr {$core_width - 9 * $macro_width - 4 * $pair_gap}]
set channel [expr {0.55 * $free / 4}]
set west [expr {0.6 * 0.45 * $free}]
set east [expr {$free - 4 * $channel - $west}]
set column_x {}
set x [expr {$core_x0 + $west}]
for {set column 0} {$column < 9} {incr column} {
  set x [expr {ceil($x / $site_width - 1e-6) * $site_width}]
  lappend column_x $x
  set x [expr {$x + $macro_width}]
  if {$column % 2 == 1} {
    set x [expr {$x + $channel}]
  } elseif {$column < 8} {
    set x [expr {$x + $pair_gap}]
  }
}

# Name each grid macro by group and place in the group: macros 0 and 1 below the band, 2 and 3 above
proc grid_place {name} {
  set numbers [regexp -all -inline {[0-9]+} [regsub {^.*?u_grid} $name {}]]
  if {[llength $numbers] >= 2} {
    return [lrange $numbers 0 1]
  }
  set index [lindex $numbers 0]
  return [list [expr {$index / 4}] [expr {$index % 4}]]
}
foreach inst $grid {
  lassign [grid_place [$inst getName]] group slot
  set x [lindex $column_x $group]
  set y [expr {$slot < 2 ? $lower_y + $slot * ($macro_height + $stack_gap) : $upper_y + ($slot - 2) * ($macro_height + $stack_gap)}]

  # Odd columns are mirrored so that their pins face the channel to the east
  set orient [expr {$group % 2 == 1 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# Section table in the west strip, flush with the core edge, one way on each side of the band,
# pins facing east
set table_master [[lindex $table 0] getMaster]
set table_height [expr {[$table_master getHeight] / $dbu}]
place_macro -macro_name [[lindex $table 0] getName] \
  -location [list $core_x0 [snap [expr {$band_y0 - $table_height}] $row_height]] -orientation MY
place_macro -macro_name [[lindex $table 1] getName] \
  -location [list $core_x0 $band_y1] -orientation MY

# Output FIFO macros in the east strip, flush with the core edge, port 0 below mid height and port 1
# above, pins facing west
set fifo_master [[lindex $fifos 0] getMaster]
set fifo_width [expr {[$fifo_master getWidth] / $dbu}]
set fifo_height [expr {[$fifo_master getHeight] / $dbu}]
set fifo_x [snap [expr {$core_x1 - $fifo_width}] $site_width]
set middle [expr {($band_y0 + $band_y1) / 2}]
foreach inst $fifos index {0 1 2 3 4 5} {
  if {$index < 3} {
    set y [expr {$middle - 2 - ($index + 1) * ($fifo_height + 2)}]
  } else {
    set y [expr {$middle + 2 + ($index - 3) * ($fifo_height + 2)}]
  }
  place_macro -macro_name [$inst getName] -location [list $fifo_x [snap $y $row_height]] -orientation R0
}

# Lock the memories so that the macro placer leaves them
foreach inst [concat $grid $table $fifos] {
  $inst setPlacementStatus FIRM
}

puts [format "floorplan: band %.2f um high at y %.2f to %.2f; west strip %.2f um, channels %.2f um, east strip %.2f um" \
  $band $band_y0 $band_y1 $west $channel $east]
