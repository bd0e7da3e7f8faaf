# Scan chain stitching

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set chain_count 32

# Follow a clock net up through gates and buffers to the clock unit's output that feeds it
proc clock_root {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return [$net getName]
}

# Name each domain after the clock unit's output that clocks it, or the clocks of the
# test mux that synthesis made of plain gates
proc domain_of {block root} {
  set names [list $root]
  set front [list [$block findInst $root]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach inst $front {
      if {$inst eq "NULL"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
          continue
        }
        lappend names [$net getName]
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [$iterm isInputSignal]} {
          lappend names [[$driver getInst] getName]
          lappend next [$driver getInst]
        }
      }
    }
    set front $next
  }
  foreach {pattern domain} {*occ_core* core *occ_l1* l1 clk_mac mac *mac* mac *cfg_divider* cfg *cfg* cfg} {
    foreach name $names {
      if {[string match $pattern $name]} {
        return $domain
      }
    }
  }
  return ""
}

# Collect the scan flops with a free scan input, by domain
set roots [dict create]
set flops [dict create core {} l1 {} mac {} cfg {}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  set domain [domain_of $block $root]
  if {$domain eq ""} {
    error "scan: no domain for $root, which clocks [$inst getName]"
  }
  dict incr roots "$domain $root"
  set box [$inst getBBox]
  dict lappend flops $domain [list [$inst getName] [expr {[$box xCenter] / $dbu}] [expr {[$box yCenter] / $dbu}]]
}
dict for {key count} $roots {
  puts "scan: [lindex $key 0] domain clocked from [lindex $key 1], $count flops"
}

# Share the chains out by flop count, at least one a domain, largest remainders first
set total 0
dict for {domain list} $flops {
  incr total [llength $list]
}
set shares {}
set given 0
dict for {domain list} $flops {
  set exact [expr {double($chain_count) * [llength $list] / $total}]
  set chains [expr {max(1, int($exact))}]
  dict set shares $domain $chains
  lappend remainders [list $domain [expr {$exact - $chains}]]
  incr given $chains
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if {$given >= $chain_count} {
    break
  }
  dict incr shares [lindex $entry 0]
  incr given
}

# Order a stripe: up its west half and back down its east half, in bands that alternate direction
proc snake {members ascending} {
  set band 5.0
  set keyed {}
  foreach flop $members {
    set row [expr {int(floor([lindex $flop 2] / $band))}]
    set x [lindex $flop 1]
    if {($row % 2) == 1} {
      set x [expr {-$x}]
    }
    if {!$ascending} {
      set row [expr {-$row}]
      set x [expr {-$x}]
    }
    lappend keyed [list $row $x $flop]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

# Cut each domain into stripes of equal count across x, one chain a stripe
set chains {}
dict for {domain list} $flops {
  set sorted [lsort -real -index 1 $list]
  set count [dict get $shares $domain]
  set size [llength $sorted]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $size / $count}]
    set last [expr {($chain + 1) * $size / $count - 1}]
    set stripe [lrange $sorted $first $last]
    set half [expr {[llength $stripe] / 2}]
    set west [lrange $stripe 0 [expr {$half - 1}]]
    set east [lrange $stripe $half end]
    set order [concat [snake $west 1] [snake $east 0]]

    # End no chain on a synchronizer stage: its output must reach only the next stage
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [string match *sync.stage* [lindex $order $end 0]]} {
      incr end -1
    }
    if {$end < [llength $order] - 1} {
      set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]
    }

    set center [expr {([lindex $stripe 0 1] + [lindex $stripe end 1]) / 2.0}]
    lappend chains [list $center $domain $order]
  }
}

# Give the chains to the scan port pairs from west to east
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    set box [$bterm getBBox]
    lappend ports [list $index [expr {[$box xCenter] / $dbu}]]
  }
}
set ports [lsort -real -index 1 $ports]
set chains [lsort -real -index 0 $chains]

# Net that a scan input reaches: the output of its port buffer where the flow placed one
proc scan_in_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
    return $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      set out [$inst findITerm Y]
      if {[$out getNet] eq "NULL"} {
        $out connect [odb::dbNet_create $block "${name}_buffered"]
      }
      return [$out getNet]
    }
  }
  return $net
}

# Output net of a scan flop, made if the flop drives nothing
proc flop_output {block inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $pin connect $net
  }
  return $net
}

# Stitch each chain from scan_in to scan_out
set released [dict create]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set report [open $::env(REPORTS_DIR)/scan_chains.csv w]
puts $report "chain,domain,length"
foreach port $ports entry $chains {
  set index [lindex $port 0]
  lassign $entry center domain order
  set previous [scan_in_net $block "scan_in\[$index\]"]
  foreach flop $order {
    set inst [$block findInst [lindex $flop 0]]
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $previous
    set previous [flop_output $block $inst]
  }

  # Drive the port through a buffer of its own from the last flop. The net it leaves can also
  # carry constants that synthesis tied to the same cell, so its driver and loads stay as they are.
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set old_net [$bterm getNet]
  $bterm disconnect
  set buffer [odb::dbInst_create $block $port_buffer "scan_out_${index}_buffer"]
  set last_box [[$block findInst [lindex $order end 0]] getBBox]
  $buffer setLocation [$last_box xMin] [$last_box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set out_net [odb::dbNet_create $block "scan_out_${index}_net"]
  [$buffer findITerm Y] connect $out_net
  $bterm connect $out_net
  if {$old_net ne "NULL"} {
    # The net keeps the port's name; rename it, or the netlist names two nets alike
    $old_net rename "scan_out_${index}_released"
    dict set released [$old_net getName] 1
  }
  puts $report "$index,$domain,[llength $order]"
  puts [format "scan: chain %2d %-4s %5d flops, stripe at x %.1f um" $index $domain [llength $order] $center]
}
close $report

# Remove the buffers and ties that drove only the scan outputs
foreach name [dict keys $released] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set input_nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend input_nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input_net $input_nets {
      if {[llength [$input_net getITerms]] == 1} {
        set tie [[lindex [$input_net getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $input_net
        }
      }
    }
  }
  odb::dbNet_destroy $net
}

# Set the scan enable gate in the first row between its two pins; detailed placement legalizes it
set scan_en_gate [$block findInst scan_en_gate]
if {$scan_en_gate ne "NULL"} {
  set core [$block getCoreArea]
  set pins {}
  foreach port {scan_en test_mode} {
    lappend pins [[[$block findBTerm $port] getBBox] xCenter]
  }
  set x [expr {([lindex $pins 0] + [lindex $pins 1]) / 2}]
  $scan_en_gate setLocation $x [expr {[$core yMin] + int(0.27 * $dbu)}]
  $scan_en_gate setPlacementStatus PLACED
  puts [format "scan: scan_en_gate set at %.1f um beside scan_en and test_mode" [expr {$x / $dbu}]]
}
