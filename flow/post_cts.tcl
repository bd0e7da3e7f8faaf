# Timing repair against the built tree

# Pad the core tree's early taps, in rounds timed on the placement with wires estimated from the
# extraction rules. The plain estimate put the far taps 30 ps late on average (6 to 53 ps) against
# the extracted routed layout, and padding timed on it left 83 ps of skew once routed; with the
# rules the taps read 4.6 ps late on average (-3 to +12 ps). The rules stay in force for the rest of
# the stage, so that its trees and repairs read the core tree as it will be routed. This waits for
# the tree builder, whose own trees change the estimates.
source [file join [file dirname [info script]] clock_tree.tcl]
set block [ord::get_db_block]
set core_taps {}
foreach inst [$block getInsts] {
  if {[string match clktree_core_tap_* [$inst getName]]} {
    lappend core_taps [$inst findITerm A]
  }
}
source $::env(GRT_ESTIMATE_TCL)
foreach round {1 2 3 4} {
  estimate_parasitics -placement
  ::clock_tree::pad $core_taps 8.0
  detailed_placement
}
foreach inst [$block getInsts] {
  if {[string match clktree_core_* [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}

# Build the clk_cfg tree again with clusters of up to 64 sinks within 100 um. With the stock
# clusters its 1,382 registers and the clk_cfg_out pin sat six levels behind the test mux, and
# the tree reached the pin 477 ps after clk_core, over the 450 ps limit.
set cfg_net [[[ord::get_db_block] findBTerm clk_cfg_out] getNet]
while {[string match BUF* [[[[$cfg_net getFirstOutput] getInst] getMaster] getName]]} {
  set cfg_net [[[[$cfg_net getFirstOutput] getInst] findITerm A] getNet]
}
clock_tree_synthesis -clk_nets [list [$cfg_net getName]] -max_skew 60 \
  -sink_clustering_size 64 -sink_clustering_max_diameter 100 \
  -buf_list {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
detailed_placement

# Swap OCC_l1's gates to SLVT, as OCC_core's are before the tree
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach gate {u_fast_gate u_scan_gate} {
  set inst [$block findInst u_clocks.u_occ_l1.$gate.u_icg]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
  $inst setDoNotTouch 1
}

# Give each OCC's scan gate a run of its own from the clk_scan pin, one held SLVT buffer every
# 120 um at most: north along the west edge to OCC_core, and east along the south edge and north
# up the east strip to OCC_l1. A BUFx16f stage at SS costs 0.41 ps/um over 100 um of wire against
# 0.49 ps/um over 60 um. On the run that placement builds, one buffer every 70 um with the test
# muxes' loads on its way, OCC_l1 sat seven buffers from the pin, and L1 insertion in shift read
# 394.9 ps on release 1.5. That run keeps the test muxes.
set scan_port_net [[$block findBTerm clk_scan] getNet]
set scan_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set scan_step [expr {120.0 * $dbu}]
set pin_box [[$block findBTerm clk_scan] getBBox]
set start_x [$pin_box xCenter]
set start_y [expr {[[$block getCoreArea] yMin] + int(0.5 * $dbu)}]
set express_cells {}
foreach occ {u_occ_core u_occ_l1} {
  set gate_pin [$block findITerm u_clocks.$occ.u_scan_gate.u_icg/CLK]
  set gate_box [[$gate_pin getInst] getBBox]
  set end_x [$gate_box xCenter]
  set end_y [$gate_box yCenter]

  # Corners of the way: north first to OCC_core, east first to OCC_l1
  if {$occ eq "u_occ_core"} {
    set corner [list $start_x $end_y]
  } else {
    set corner [list $end_x $start_y]
  }
  set first [expr {abs([lindex $corner 0] - $start_x) + abs([lindex $corner 1] - $start_y)}]
  set length [expr {$first + abs($end_x - [lindex $corner 0]) + abs($end_y - [lindex $corner 1])}]
  set count [expr {int(ceil($length / $scan_step))}]
  set net $scan_port_net
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {double($length) * $index / $count}]
    if {$along <= $first} {
      set share [expr {$first > 0 ? $along / $first : 0.0}]
      set x [expr {$start_x + $share * ([lindex $corner 0] - $start_x)}]
      set y [expr {$start_y + $share * ([lindex $corner 1] - $start_y)}]
    } else {
      set share [expr {($along - $first) / double($length - $first)}]
      set x [expr {[lindex $corner 0] + $share * ($end_x - [lindex $corner 0])}]
      set y [expr {[lindex $corner 1] + $share * ($end_y - [lindex $corner 1])}]
    }
    set inst [odb::dbInst_create $block $scan_master clk_scan_${occ}_$index]
    set next [odb::dbNet_create $block clk_scan_${occ}_${index}_net]
    $next setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $next
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    lappend express_cells $inst
    set net $next
  }

  # Move the gate onto its run, and take out the old run's buffers that then drive nothing
  set old_net [$gate_pin getNet]
  $old_net setDoNotTouch 0
  [$gate_pin getInst] setDoNotTouch 0
  $gate_pin disconnect
  $gate_pin connect $net
  [$gate_pin getInst] setDoNotTouch 1
  while {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    if {![string match clk_scan_buffer_* [$driver getName]]} {
      break
    }
    set input_net [[$driver findITerm A] getNet]
    $input_net setDoNotTouch 0
    $driver setDoNotTouch 0
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $input_net
  }
  puts "clocks: [[$gate_pin getInst] getName] on a run of $count buffers from the clk_scan pin, [format %.0f [expr {$length / $dbu}]] um"
}
foreach inst $express_cells {
  $inst setDoNotTouch 1
  [[$inst findITerm Y] getNet] setDoNotTouch 1
}
$scan_port_net setDoNotTouch 1

# Drive the clk_cfg_out port's buffer from the net one level above its leaf. As a leaf in the
# corner of the die it was the domain's latest sink, 424.8 ps routed and 443.1 ps at the tree
# estimate against the 450 ps limit. The port then leads the clk_cfg registers by up to about 30 ps,
# which the hold repair below covers on the configuration inputs.
set port_buffer [[[[ord::get_db_block] findBTerm clk_cfg_out] getNet] getFirstOutput]
set leaf_net [[[$port_buffer getInst] findITerm A] getNet]
set leaf_buffer [$leaf_net getFirstOutput]
if {$leaf_buffer eq "NULL" || ![string match clkbuf* [[$leaf_buffer getInst] getName]]} {
  error "clocks: the clk_cfg_out buffer hangs on no leaf of the clk_cfg tree"
}
set parent_net [[[$leaf_buffer getInst] findITerm A] getNet]
[[$port_buffer getInst] findITerm A] disconnect
[[$port_buffer getInst] findITerm A] connect $parent_net
[$port_buffer getInst] setDoNotTouch 1
puts "clocks: clk_cfg_out buffer [[$port_buffer getInst] getName] on [$parent_net getName], one level above its leaf"

# Clock the clk_cfg divider straight from the clk_core port. The tree builder balances it with the
# core registers, which starts the clk_cfg tree about 300 ps late and spends that on every path
# between the two domains.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set port_net [[$block findBTerm clk_core] getNet]
set divider_pin [$block findITerm {u_clocks.u_cfg_divider.clk_div$_DFF_P_/CLK}]
if {$divider_pin eq "NULL"} {
  error "clocks: no clk_cfg divider register"
}

# Clock the divider's synchronizer, the configuration reset and its copy for the AXI4-Lite port
# from one buffer on the port, beside the divider, since the reset stretcher and the copy sample
# the divider. Left on the tree, 300 ps after the divider, the stretcher took about 180 ps of hold
# cells at its input, on the path from the synchronizer that also ends there, and the copy slowed
# clk_cfg by loading the divider's output with hold cells. The buffer keeps their wire off the
# port net.
set unit_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set unit_buffer [odb::dbInst_create $block $unit_master clk_core_unit_buffer]
set unit_net [odb::dbNet_create $block clk_core_unit]
$unit_net setSigType CLOCK
[$unit_buffer findITerm A] connect $port_net
[$unit_buffer findITerm Y] connect $unit_net
set divider_box [[$divider_pin getInst] getBBox]
$unit_buffer setLocation [$divider_box xMin] [expr {[$divider_box yMin] + int(0.27 * $dbu)}]
$unit_buffer setPlacementStatus PLACED
$unit_buffer setDoNotTouch 1

# Move a clock pin onto a net, and remove the tree buffers that then drive nothing
proc move_clock_pin {clock_pin net} {
  set old_net [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $net
  while {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    if {![string match clkbuf* [$driver getName]]} {
      break
    }
    set input_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $input_net
  }
}
move_clock_pin $divider_pin $port_net

# A register behind the counter's gate keeps it, and the gate moves
set unit_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_clocks\.(u_divider_sync\.|u_cfg_reset\.|cfg_port_hold)} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    lappend unit_registers $inst
  }
}
set moved {}
foreach inst $unit_registers {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match clkbuf* [[$driver getInst] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set inst [$driver getInst]
  }
  if {$inst ni $moved} {
    lappend moved $inst
    move_clock_pin [$inst findITerm CLK] $unit_net
  }
}
puts "clocks: the clk_cfg divider on the clk_core port, [llength $moved] cells of the clock unit on a buffer beside it"

# Build a tree below that buffer, waiting for no other tree. The stretcher stands 190 um from it,
# and a bare net left 131 ps of slew at its clock pin at TT, against sign-off's 60 ps.
clock_tree_synthesis -clk_nets [list [$unit_net getName]] -max_skew 60 -no_tree_balance \
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
detailed_placement

# Re-order the chains by clock leaf before any hold repair
source [file join [file dirname [info script]] scan_reorder.tcl]

# Give each scan input that reaches a flop directly a buffer of its own at its pin. Sign-off's
# electrical check fails a port that meets logic with no buffer, and after the re-order one chain
# head hung on its port with nothing between them. Every buffer on a scan input is held, since
# the repairs that follow may otherwise take it out (scan_in[30] on two layouts).
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set port_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set direct 1
    }
  }
  if {!$direct} {
    foreach iterm [$net getITerms] {
      [$iterm getInst] setDoNotTouch 1
    }
    puts "scan: [$bterm getName] keeps its buffer"
    continue
  }
  set index [string trim [string range [$bterm getName] 7 end] {[]}]
  set buffer [odb::dbInst_create $block $port_master "scan_in_${index}_buffer"]
  set buffered [odb::dbNet_create $block "scan_in_${index}_buffered"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set pin [$bterm getBBox]
  $buffer setLocation [$pin xCenter] [expr {[[$block getCoreArea] yMin] + $dbu}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  puts "scan: [$bterm getName] buffered at its pin"
}
global_connect

# Time the ports from the tree's own arrivals
set ::clock_tree_built 1
read_sdc $::env(FHR_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold at both corners. Ends that already meet the hold margin get no padding
# (the default pads them too); the routed repairs judge every mode on extracted wires.
repair_timing_helper -hold_missed_only
detailed_placement
check_placement -verbose
