# Cell list of a database

foreach name {ODB CELLS_TSV} {
  if {![info exists ::env($name)]} {
    puts "count_cells: $name is not set"
    exit 1
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

# Take the core as the box of the rows, as the utilization measurement does; a netlist has none
set core_area 0.0
set rows [$block getRows]
if {[llength $rows]} {
  set box [[lindex $rows 0] getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  foreach row $rows {
    set box [$row getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set core_area [expr {($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
}

# Write one line a cell, with its kind from the master's LEF class
set out [open $::env(CELLS_TSV) w]
puts $out [format "# core_area_um2\t%.6f" $core_area]
puts $out "name\tmaster\tarea_um2\tkind"
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[string match BLOCK* $type]} {
    set kind macro
  } elseif {$type eq "CORE_SPACER"} {
    set kind fill
  } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    set kind tap
  } elseif {$type eq "CORE_ANTENNACELL"} {
    set kind physical
  } elseif {[string match CORE* $type]} {
    set kind logic
  } else {
    set kind physical
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  puts $out [format "%s\t%s\t%.6f\t%s" [$inst getName] [$master getName] $area $kind]
  incr count
}
close $out
puts [format "count_cells: %d cells of %s, core %.1f um2" $count [file tail $::env(ODB)] $core_area]
