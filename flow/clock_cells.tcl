# Clock cells beside their ports

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set core [$block getCoreArea]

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

# Set cells in rows just inside the core next to a port; detailed placement legalizes them
proc place_beside {block port cells} {
  set dbu [expr {double([$block getDefUnits])}]
  set core [$block getCoreArea]
  set pin [[$block findBTerm $port] getBBox]
  set pin_x [$pin xCenter]
  set pin_y [$pin yCenter]
  set inward [expr {$pin_x < [$core xCenter] ? 1 : -1}]
  set start_x [expr {$inward > 0 ? [$core xMin] + int(1.0 * $dbu) : [$core xMax] - int(6.0 * $dbu)}]
  set y [expr {$pin_y - int(1.0 * $dbu)}]

  # Step inward past a macro in front of the port (an L1 register file at clk_l1), so that
  # legalization does not scatter the cells around it
  set moved 1
  while {$moved} {
    set moved 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      if {[$box xMin] < $start_x + int(6.0 * $dbu) && [$box xMax] > $start_x - int(1.0 * $dbu) &&
          [$box yMin] < $y + int(3.0 * $dbu) && [$box yMax] > $y} {
        set start_x [expr {$inward > 0 ? [$box xMax] + int(1.0 * $dbu) : [$box xMin] - int(6.0 * $dbu)}]
        set moved 1
      }
    }
  }
  set x $start_x
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + $width}]
    if {abs($x - $start_x) > int(5.0 * $dbu)} {
      set x $start_x
      set y [expr {$y + int(0.27 * $dbu)}]
    }
  }
  puts [format "clocks: %d cells beside %s at %.1f %.1f um" [llength $cells] $port [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# Buffer the link clock's port, which otherwise drives its test mux directly
set mac_port [$block findBTerm clk_mac]
set mac_net [$mac_port getNet]
set mac_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] clk_mac_buffer]
set mac_loads [$mac_net getITerms]
set buffered [odb::dbNet_create $block clk_mac_buffered]
foreach iterm $mac_loads {
  $iterm disconnect
  $iterm connect $buffered
}
[$mac_buffer findITerm A] connect $mac_net
[$mac_buffer findITerm Y] connect $buffered

# Keep data loads off the clk_cfg path. From the divider to its test mux each net drives only the
# next cell of the path, and any other loads move behind a buffer of their own. Synthesis hung the
# enable of the AXI4-Lite port's reset gate on the weak inverter before the mux, which made
# clk_cfg about 90 ps later.
proc input_terms {inst} {
  set terms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend terms $iterm
    }
  }
  return $terms
}

proc leads_to {inst target depth} {
  if {$inst eq $target} {
    return 1
  }
  if {$depth > 3 || [llength [input_terms $inst]] != 1} {
    return 0
  }
  foreach out [$inst getITerms] {
    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
      foreach load [[$out getNet] getITerms] {
        if {[$load isInputSignal] && [leads_to [$load getInst] $target [expr {$depth + 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

set cfg_net [[$block findBTerm clk_cfg_out] getNet]
set cfg_mux NULL
for {set depth 0} {$depth < 32 && $cfg_mux eq "NULL"} {incr depth} {
  set driver [$cfg_net getFirstOutput]
  if {$driver eq "NULL"} {
    error "clocks: clk_cfg_out has no test mux behind it"
  }
  set inputs [input_terms [$driver getInst]]
  if {[llength $inputs] > 1} {
    set cfg_mux [$driver getInst]
  } else {
    set cfg_net [[lindex $inputs 0] getNet]
  }
}
set divider [$block findInst {u_clocks.u_cfg_divider.clk_div$_DFF_P_}]
if {$divider eq "NULL" || $cfg_mux eq "NULL"} {
  error "clocks: no clk_cfg divider or test mux"
}
set path_net [[$divider findITerm QN] getNet]
set side_buffers 0
while {$path_net ne "NULL"} {
  set next NULL
  set side {}
  foreach iterm [$path_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {$inst eq $cfg_mux} {
      continue
    }
    if {[leads_to $inst $cfg_mux 0]} {
      set next $inst
    } else {
      lappend side $iterm
    }
  }
  if {[llength $side]} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] clk_cfg_data_buffer_$side_buffers]
    set side_net [odb::dbNet_create $block clk_cfg_data_$side_buffers]
    foreach iterm $side {
      $iterm disconnect
      $iterm connect $side_net
    }
    [$buffer findITerm A] connect $path_net
    [$buffer findITerm Y] connect $side_net
    incr side_buffers
  }
  set path_net NULL
  if {$next ne "NULL"} {
    foreach out [$next getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        set path_net [$out getNet]
      }
    }
  }
}
puts "clocks: $side_buffers buffers take data loads off the clk_cfg path to [$cfg_mux getName]"

# OCC_core and the divider at the middle of the west edge, OCC_l1 at the east edge, and the link
# clock's test mux beside clk_mac
place_beside $block clk_core [clock_path_cells $block clk_core {u_clocks.u_occ_core.* u_clocks.u_cfg_divider.* u_clocks.u_divider_sync.*}]
place_beside $block clk_l1 [clock_path_cells $block clk_l1 {u_clocks.u_occ_l1.*}]
place_beside $block clk_mac [clock_path_cells $block clk_mac {}]

# Buffer clk_scan from its pin on the south edge to the OCCs and the test muxes, one SLVT buffer
# every 70 um at most. The layout's constraints hold clk_scan low, so the tree builder never builds
# it, and repair strung three RVT x3 buffers along its 480 um. The buffers are held so that repair
# keeps them.
set scan_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set scan_step [expr {int(70.0 * $dbu)}]
set ::scan_buffers 0
set ::scan_cells {}

# Add a buffer at a place and return the net that it drives
proc scan_buffer {block master input x y} {
  set index $::scan_buffers
  incr ::scan_buffers
  set inst [odb::dbInst_create $block $master clk_scan_buffer_$index]
  set output [odb::dbNet_create $block clk_scan_$index]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  lappend ::scan_cells $inst
  return $output
}

# Start each step of a straight run with a buffer, and return the net that reaches its end
proc scan_run {block master input from to step} {
  lassign $from x0 y0
  lassign $to x1 y1
  set count [expr {max(1, int(ceil(double(abs($x1 - $x0) + abs($y1 - $y0)) / $step)))}]
  set net $input
  for {set index 0} {$index < $count} {incr index} {
    set share [expr {double($index) / $count}]
    set net [scan_buffer $block $master $net [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
  }
  return $net
}

# Take out the buffers that timing-driven placement put on clk_scan, so that the run below reaches
# its real loads. On one netlist placement buffered the two test muxes at 44 um from the pin, which
# pulled the run's junction 80 um south of OCC_core and made clk_cfg 226 ps later in shift.
set scan_net [[$block findBTerm clk_scan] getNet]
set removed 0
set found 1
while {$found} {
  set found 0
  foreach iterm [$scan_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set output_net [[$inst findITerm Y] getNet]
    foreach load [$output_net getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $scan_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    incr removed
    set found 1
    break
  }
}
puts "clocks: $removed placement buffers taken off clk_scan"

# Sort the loads by side and find where each side sits
set scan_loads [dict create west {} east {}]
foreach iterm [$scan_net getITerms] {
  set box [[$iterm getInst] getBBox]
  set side [expr {[$box xCenter] < [$core xCenter] ? "west" : "east"}]
  dict lappend scan_loads $side [list $iterm [$box xCenter] [$box yCenter]]
}
foreach side {west east} {
  set xs [lmap load [dict get $scan_loads $side] {lindex $load 1}]
  set ys [lmap load [dict get $scan_loads $side] {lindex $load 2}]
  dict set scan_ends $side [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Run north from the pin to the west loads, then east along their row to the east loads
set scan_pin [[$block findBTerm clk_scan] getBBox]
set scan_x [$scan_pin xCenter]
set scan_start [list $scan_x [expr {[$core yMin] + int(0.5 * $dbu)}]]
set scan_junction [list $scan_x [lindex [dict get $scan_ends west] 1]]
set west_net [scan_run $block $scan_master $scan_net $scan_start $scan_junction $scan_step]
set east_net [scan_run $block $scan_master $west_net $scan_junction [dict get $scan_ends east] $scan_step]
foreach side {west east} net [list $west_net $east_net] {
  foreach load [dict get $scan_loads $side] {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $net
  }
}

# Hold the buffers and their nets once they are wired
foreach inst $::scan_cells {
  $inst setDoNotTouch 1
  [[$inst findITerm Y] getNet] setDoNotTouch 1
}
puts [format "clocks: clk_scan buffered by %d cells, %d loads west and %d east" $::scan_buffers \
  [llength [dict get $scan_loads west]] [llength [dict get $scan_loads east]]]

# Hold each OCC's two gates and the OR after them beside the port, the OR at the size that the tree
# builder gives it. Left free, the tree builder moved OCC_core's fast gate and OR to the middle of
# the core on one placement, behind three buffers and 91 ps from the port, and it moves OCC_l1's
# 51 um away from the scan gate.
set or_master [[ord::get_db] findMaster OR2x6_ASAP7_75t_SL]
foreach occ {u_occ_core u_occ_l1} {
  set fast_gate [$block findInst u_clocks.$occ.u_fast_gate.u_icg]
  set scan_gate [$block findInst u_clocks.$occ.u_scan_gate.u_icg]
  foreach iterm [[[$fast_gate findITerm GCLK] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match OR2x* [[$inst getMaster] getName]]} {
      $inst swapMaster $or_master
      $inst setDoNotTouch 1
      puts "clocks: [$inst getName] after $occ held as [$or_master getName]"
    }
  }
  $fast_gate setDoNotTouch 1
  $scan_gate setDoNotTouch 1
}
