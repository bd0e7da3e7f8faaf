# Core clock trunk
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set core [$block getCoreArea]
set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set tap_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]

# Find the channels between grid columns and the strips beside them, and the rows of macros
set spans {}
set lower {}
set upper {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[string match fakeram_256x128* [[$inst getMaster] getName]]} {
    lappend spans [list [$box xMin] [$box xMax]]
    if {[$box yCenter] < [$core yCenter]} { lappend lower [$box yCenter] } else { lappend upper [$box yCenter] }
  }
}
set spans [lsort -unique -integer -index 0 $spans]
set channels {}
set previous [$core xMin]
set west_edge [$core xMin]
foreach inst [$block getInsts] {
  if {[string match fakeram_256x64* [[$inst getMaster] getName]]} { set west_edge [expr {max($west_edge, [[$inst getBBox] xMax])}] }
}
set previous $west_edge
foreach span $spans {
  if {[lindex $span 0] - $previous > 5 * $dbu} { lappend channels [expr {($previous + [lindex $span 0]) / 2}] }
  set previous [lindex $span 1]
}
set east_edge [$core xMax]
foreach inst [$block getInsts] {
  if {[string match fakeregfile* [[$inst getMaster] getName]]} { set east_edge [expr {min($east_edge, [[$inst getBBox] xMin])}] }
}
lappend channels [expr {($previous + $east_edge) / 2}]
set rows [lsort -real -unique [concat $lower $upper]]
set or_inst [$block findInst $::env(ROOT_OR)]
set root_net [[$or_inst findITerm Y] getNet]
set root_box [$or_inst getBBox]
set root_x [$root_box xCenter]
set band_y [expr {([lindex $rows 1] + [lindex $rows 2]) / 2}]
set rows [list [lindex $rows 0] [lindex $rows 1] $band_y [lindex $rows 2] [lindex $rows 3]]
puts "trunk: channels [lmap x $channels {format %.1f [expr {$x/$dbu}]}], rows [lmap y $rows {format %.1f [expr {$y/$dbu}]}]"

proc add_buffer {block master name input x y} {
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  lappend ::trunk_cells $inst
  return $net
}
set ::trunk_cells {}

# Give each sink to its nearest tap
set loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm getIoType] eq "INPUT"} { lappend loads $iterm }
}
set tap_loads [dict create]
foreach iterm $loads {
  set box [[$iterm getInst] getBBox]
  set best ""; set best_d 1e30
  foreach x $channels {
    foreach y $rows {
      set d [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
      if {$d < $best_d} { set best_d $d; set best "$x $y" }
    }
  }
  dict lappend tap_loads $best $iterm
}

# Build: root to west and east drivers, each to its column nodes on the band, each to its taps
set west_net [add_buffer $block $trunk_master trunk_west $root_net [expr {$root_x - 3 * $dbu}] $band_y]
set east_net [add_buffer $block $trunk_master trunk_east $root_net [expr {$root_x + 3 * $dbu}] $band_y]
set index 0
foreach x $channels {
  set side_net [expr {$x < $root_x - 10 * $dbu ? $west_net : ($x > $root_x + 10 * $dbu ? $east_net : $root_net)}]
  set column_net [add_buffer $block $trunk_master trunk_column_$index $side_net $x $band_y]
  set north_net [add_buffer $block $trunk_master trunk_north_$index $column_net $x [expr {($band_y + [lindex $rows 3]) / 2}]]
  set south_net [add_buffer $block $trunk_master trunk_south_$index $column_net $x [expr {($band_y + [lindex $rows 1]) / 2}]]
  foreach y $rows {
    if {![dict exists $tap_loads "$x $y"]} continue
    set feed [expr {$y > $band_y ? $north_net : ($y < $band_y ? $south_net : $column_net)}]
    set tap_net [add_buffer $block $tap_master trunk_tap_${index}_[expr {int($y / $dbu)}] $feed $x $y]
    $tap_net setDoNotTouch 0
    foreach iterm [dict get $tap_loads "$x $y"] { $iterm disconnect; $iterm connect $tap_net }
  }
  incr index
}
foreach inst $::trunk_cells {
  set net [[$inst findITerm Y] getNet]
  if {![string match trunk_tap* [$inst getName]]} { $net setDoNotTouch 1 }
}
$root_net setDoNotTouch 1
puts "trunk: [llength $::trunk_cells] cells, [dict size $tap_loads] taps"
dict for {k v} $tap_loads { puts [format "trunk: tap %.1f %.1f %d sinks" [expr {[lindex $k 0]/$dbu}] [expr {[lindex $k 1]/$dbu}] [llength $v]] }
