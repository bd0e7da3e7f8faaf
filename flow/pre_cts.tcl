# Clock cells before the tree

# Swap OCC_core's gates to SLVT. At RVT its fast gate took 39 ps of the core insertion and at
# SLVT 28 ps.
foreach gate {u_occ_core.u_fast_gate u_occ_core.u_scan_gate} {
  set inst [[ord::get_db_block] findInst u_clocks.$gate.u_icg]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
  $inst setDoNotTouch 1
}

# Clone the core clock gates by leaf cluster
source [file join [file dirname [info script]] gate_clones.tcl]

# Build the core tree from the floorplan
source [file join [file dirname [info script]] clock_tree.tcl]
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set core [$block getCoreArea]
set core_middle [expr {[$core yCenter] / $dbu}]

# Find the band between the macro rows, and the channels and strips between the macro columns
set band_low 0.0
set band_high [expr {[$core yMax] / $dbu}]
set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set y0 [expr {[$box yMin] / $dbu}]
  set y1 [expr {[$box yMax] / $dbu}]
  if {$y1 < $core_middle} {
    set band_low [expr {max($band_low, $y1)}]
  } elseif {$y0 > $core_middle} {
    set band_high [expr {min($band_high, $y0)}]
  }
  lappend columns [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]]
}
set rib_xs {}
set edge [expr {[$core xMin] / $dbu}]
foreach column [lsort -real -index 0 $columns] {
  lassign $column x0 x1
  if {$x0 - $edge > 8.0} {
    lappend rib_xs [expr {($x0 + $edge) / 2.0}]
  }
  set edge [expr {max($edge, $x1)}]
}
if {[$core xMax] / $dbu - $edge > 8.0} {
  lappend rib_xs [expr {([$core xMax] / $dbu + $edge) / 2.0}]
}
set spine_y [expr {($band_low + $band_high) / 2.0}]
puts [format "clock_tree: spine at y %.1f um, ribs at x %s um" $spine_y [join [lmap x $rib_xs {format %.1f $x}] ", "]]

# Start the spine beside the OR behind OCC_core's fast gate. The clock unit's registers that the
# tree step moves beside the divider stay on the root until then.
set fast_gate [$block findInst u_clocks.u_occ_core.u_fast_gate.u_icg]
set core_root ""
foreach iterm [[[$fast_gate findITerm GCLK] getNet] getITerms] {
  if {[$iterm isInputSignal] && [string match OR2* [[[$iterm getInst] getMaster] getName]]} {
    set core_root [[$iterm getInst] findITerm Y]
  }
}
if {$core_root eq ""} {
  error "clock_tree: no OR behind OCC_core's fast gate"
}
lassign [::clock_tree::pin_xy $core_root] core_x core_y
::clock_tree::build [$core_root getNet] {^u_clocks\.(u_divider_sync\.|u_cfg_reset\.|cfg_port_hold)} \
  [expr {$core_x + 3.0}] $spine_y $rib_xs 110.0 125.0
detailed_placement

# Hold the tree's cells and keep the builder off its nets. The nets are held once the taps are
# padded, after the builder has built the other trees.
set tree_nets [list [[$core_root getNet] getName]]
foreach inst [$block getInsts] {
  if {[string match clktree_core_* [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend tree_nets [[[$inst findITerm Y] getNet] getName]
  }
}
set_cts_config -skip_nets $tree_nets
