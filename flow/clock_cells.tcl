# Clock roots, spines and gates

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set core [$block getCoreArea]
set spine_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set spine_step [expr {int(60.0 * $dbu)}]
set ::held_cells {}

# Cells on a clock's way from its port to the tree's root: the unit's own cells by name, and the
# gates that synthesis made of its muxes, found from the port and the gates' outputs
proc clock_path_cells {block port patterns} {
  set found [dict create]
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        dict set found [$inst getName] $inst
      }
    }
  }
  set nets [list [[$block findBTerm $port] getNet]]
  dict for {name inst} $found {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $nets {
      set loads [$net getITerms]
      if {[llength $loads] > 12} {
        continue
      }
      foreach iterm $loads {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || [dict exists $found [$inst getName]] || [regexp {^(S?DF|ICG|fake)} $master]} {
          continue
        }
        dict set found [$inst getName] $inst
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [dict values $found]
}

# Set cells in rows from a point inward; detailed placement legalizes them
proc place_from {block cells x y inward} {
  set dbu [expr {double([$block getDefUnits])}]
  set start_x [expr {int($x)}]
  set y [expr {int($y)}]
  set cursor $start_x
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {$inward > 0 ? $cursor : $cursor - $width}] $y
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + $inward * $width}]
    if {abs($cursor - $start_x) > int(5.0 * $dbu)} {
      set cursor $start_x
      set y [expr {$y + int(0.27 * $dbu)}]
    }
  }
}

# Set cells in rows just inside the core next to a port, past any macro in front of it (an L1
# register file at clk_l1), so that legalization does not scatter them around it
proc place_beside {block port cells} {
  set dbu [expr {double([$block getDefUnits])}]
  set core [$block getCoreArea]
  set pin [[$block findBTerm $port] getBBox]
  set inward [expr {[$pin xCenter] < [$core xCenter] ? 1 : -1}]
  set x [expr {$inward > 0 ? [$core xMin] + int(1.0 * $dbu) : [$core xMax] - int(6.0 * $dbu)}]
  set y [expr {[$pin yCenter] - int(1.0 * $dbu)}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      if {[$box xMin] < $x + int(6.0 * $dbu) && [$box xMax] > $x - int(1.0 * $dbu) &&
          [$box yMin] < $y + int(3.0 * $dbu) && [$box yMax] > $y} {
        set x [expr {$inward > 0 ? [$box xMax] + int(1.0 * $dbu) : [$box xMin] - int(6.0 * $dbu)}]
        set moved 1
      }
    }
  }
  place_from $block $cells $x $y 1
  puts [format "clocks: %d cells beside %s at %.1f %.1f um" [llength $cells] $port [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# Add a held buffer at a place and return the net that it drives
proc spine_buffer {block master input name x y} {
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_out]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  lappend ::held_cells $inst
  return $output
}

# Buffer a run of straight legs through the given points, a buffer at the start of each step,
# and return the net that reaches the last point
proc spine {block master step input name points} {
  set net $input
  set index 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil(double($length) / $step)))}]
    for {set part 0} {$part < $count} {incr part} {
      set share [expr {double($part) / $count}]
      set net [spine_buffer $block $master $net ${name}_$index [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
      incr index
    }
  }
  puts [format "clocks: %s spine of %d buffers" $name $index]
  return $net
}

# Move a list of load pins onto a net
proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Centre of a list of instances
proc centre_of {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Find the band between the grid's halves and the channel that clk_scan enters by
set lower_top [$core yMin]
set upper_bottom [$core yMax]
set middle_y [$core yCenter]
set columns {}
foreach inst [$block getInsts] {
  if {![string match fakeram_256x128* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yCenter] < $middle_y} {
    set lower_top [expr {max($lower_top, [$box yMax])}]
  } else {
    set upper_bottom [expr {min($upper_bottom, [$box yMin])}]
  }
  lappend columns [list [$box xMin] [$box xMax]]
}
set root_y [expr {($lower_top + $upper_bottom) / 2}]
set scan_pin [[$block findBTerm clk_scan] getBBox]
set root_x [$scan_pin xCenter]
puts [format "clocks: band from %.1f to %.1f um, root at %.1f %.1f um" [expr {$lower_top / $dbu}] \
  [expr {$upper_bottom / $dbu}] [expr {$root_x / $dbu}] [expr {$root_y / $dbu}]]

# Buffer the link clock's port, which otherwise drives its test mux directly
set mac_net [[$block findBTerm clk_mac] getNet]
set mac_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] clk_mac_buffer]
set buffered [odb::dbNet_create $block clk_mac_buffered]
move_loads [$mac_net getITerms] $buffered
[$mac_buffer findITerm A] connect $mac_net
[$mac_buffer findITerm Y] connect $buffered

# Keep OCC_l1 beside clk_l1 and the link clock's test mux beside clk_mac
place_beside $block clk_l1 [clock_path_cells $block clk_l1 {u_clocks.u_occ_l1.*}]
set mac_cells [clock_path_cells $block clk_mac {}]
place_beside $block clk_mac $mac_cells

# Stand OCC_core, the clk_cfg divider and its test mux at the root in the band. The divider and
# its synchronizer run on the raw clk_core, so they hang on the clk_core spine and stay out of the
# core tree.
set root_cells [clock_path_cells $block clk_core {u_clocks.u_occ_core.* u_clocks.u_cfg_divider.* u_clocks.u_divider_sync.*}]
place_from $block $root_cells [expr {$root_x + int(2.0 * $dbu)}] [expr {$root_y - int(2.0 * $dbu)}] 1
puts "clocks: [llength $root_cells] cells at the root"

# Run clk_core from its port east along the band to the root
set core_port_net [[$block findBTerm clk_core] getNet]
set core_loads [$core_port_net getITerms]
set core_pin [[$block findBTerm clk_core] getBBox]
set core_end [spine $block $spine_master $spine_step $core_port_net clk_core_spine [list \
  [list [expr {[$core xMin] + int(1.0 * $dbu)}] [$core_pin yCenter]] \
  [list $root_x [$core_pin yCenter]] [list $root_x $root_y]]]
move_loads $core_loads $core_end

# Run clk_scan from its pin north up the channel to the root, then along the band to OCC_l1
# and to the link clock's test mux
set scan_net [[$block findBTerm clk_scan] getNet]
set l1_scan_gate [$block findInst u_clocks.u_occ_l1.u_scan_gate.u_icg]
set root_loads {}
set l1_loads {}
set mac_loads {}
foreach iterm [$scan_net getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $l1_scan_gate} {
    lappend l1_loads $iterm
  } elseif {$inst in $mac_cells} {
    lappend mac_loads $iterm
  } else {
    lappend root_loads $iterm
  }
}
set scan_end [spine $block $spine_master $spine_step $scan_net clk_scan_spine [list \
  [list $root_x [expr {[$core yMin] + int(0.5 * $dbu)}]] [list $root_x [expr {$root_y - int(3.0 * $dbu)}]]]]
move_loads $root_loads $scan_end
set l1_end [spine $block $spine_master $spine_step $scan_end clk_scan_east [list \
  [list $root_x $root_y] [centre_of [list $l1_scan_gate]]]]
move_loads $l1_loads $l1_end
set mac_end [spine $block $spine_master $spine_step $scan_end clk_scan_west [list \
  [list $root_x $root_y] [centre_of $mac_cells]]]
move_loads $mac_loads $mac_end

# Run clk_cfg from its test mux at the root to the configuration registers in the north-west. The
# port may already sit behind a buffer of its own, so the mux is found by walking back from it.
set cfg_net [[$block findBTerm clk_cfg_out] getNet]
while {[string match BUF* [[[[$cfg_net getFirstOutput] getInst] getMaster] getName]]} {
  set cfg_net [[[[$cfg_net getFirstOutput] getInst] findITerm A] getNet]
}
set cfg_loads [lsearch -all -inline -exact -not [$cfg_net getITerms] [$cfg_net getFirstOutput]]
lassign [centre_of [lmap iterm $cfg_loads {$iterm getInst}]] cfg_x cfg_y
set cfg_end [spine $block $spine_master $spine_step $cfg_net clk_cfg_spine [list \
  [list $root_x $root_y] [list $cfg_x $root_y] [list $cfg_x $cfg_y]]]
move_loads $cfg_loads $cfg_end
foreach bterm [$cfg_net getBTerms] {
  $bterm disconnect
  $bterm connect $cfg_end
}

# Hold OCC_core's and OCC_l1's gates and the OR after each, the OR at the size that the tree
# builder gives it, so that repair and the tree builder leave the roots where they stand
set or_master [[ord::get_db] findMaster OR2x6_ASAP7_75t_SL]
set core_root_net ""
foreach occ {u_occ_core u_occ_l1} {
  set fast_gate [$block findInst u_clocks.$occ.u_fast_gate.u_icg]
  set scan_gate [$block findInst u_clocks.$occ.u_scan_gate.u_icg]
  foreach iterm [[[$fast_gate findITerm GCLK] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match OR2x* [[$inst getMaster] getName]]} {
      $inst swapMaster $or_master
      $inst setDoNotTouch 1
      if {$occ eq "u_occ_core"} {
        set core_root_net [[$inst findITerm Y] getNet]
      }
      puts "clocks: [$inst getName] after $occ held as [$or_master getName]"
    }
  }
  $fast_gate setDoNotTouch 1
  $scan_gate setDoNotTouch 1
}

# Hold the spines once they are wired, and route them wide on the upper layers
create_ndr -name clock_spine -width {M5:M7 *2} -spacing {M5:M7 *2}
set spine_rule [$block findNonDefaultRule clock_spine]
foreach inst $::held_cells {
  $inst setDoNotTouch 1
  set net [[$inst findITerm Y] getNet]
  $net setDoNotTouch 1
  $net setNonDefaultRule $spine_rule
}

# Free the last net of the clk_cfg spine, where the tree builder starts the configuration tree
$cfg_end setDoNotTouch 0
foreach port {clk_core clk_scan} {
  set net [[$block findBTerm $port] getNet]
  $net setDoNotTouch 1
  $net setNonDefaultRule $spine_rule
}

# Split each core clock gate by region, one copy per 60 um tile that holds eight or more of its
# registers, and stand every gate at the centre of its registers, so that one buffer level at
# most follows a gate. A gate far from its registers left three levels behind it.
set tile [expr {60.0 * $dbu}]
set gate_count 0
set copy_count 0
foreach iterm [$core_root_net getITerms] {
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]] || [$gate isDoNotTouch]} {
    continue
  }
  set out_net [[$gate findITerm GCLK] getNet]
  set groups [dict create]
  foreach load [$out_net getITerms] {
    if {[$load getIoType] ne "INPUT"} {
      continue
    }
    set box [[$load getInst] getBBox]
    set key "[expr {int(([$box xCenter] - [$core xMin]) / $tile)}] [expr {int(([$box yCenter] - [$core yMin]) / $tile)}]"
    dict lappend groups $key $load
  }

  # Fold tiles of fewer than eight registers into the nearest larger one
  set large [dict filter $groups script {key loads} {expr {[llength $loads] >= 8}}]
  if {[dict size $large] == 0} {
    set large [dict create all [concat {*}[dict values $groups]]]
  }
  dict for {key loads} $groups {
    if {[dict exists $large $key] || [llength $loads] >= 8} {
      continue
    }
    lassign [centre_of [lmap load $loads {$load getInst}]] x y
    set best ""
    set best_distance 1e30
    dict for {other other_loads} $large {
      lassign [centre_of [lmap load $other_loads {$load getInst}]] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    dict set large $best [concat [dict get $large $best] $loads]
  }

  # Give the first group to the gate and each other group to a copy
  set copy 0
  dict for {key loads} $large {
    if {$copy == 0} {
      set target $gate
    } else {
      set target [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$copy"]
      foreach pin {CLK ENA SE} {
        [$target findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$out_net getName]_copy$copy"]
      [$target findITerm GCLK] connect $net
      move_loads $loads $net
      incr copy_count
    }
    lassign [centre_of [lmap load $loads {$load getInst}]] x y
    $target setLocation [expr {int($x)}] [expr {int($y)}]
    $target setPlacementStatus PLACED
    incr copy
  }
  incr gate_count
}
puts "clocks: $gate_count core clock gates at their registers' centres, $copy_count copies by region"
