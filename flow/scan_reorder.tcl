# Scan chain order by clock leaf

namespace eval scan_order {
  variable block [ord::get_db_block]
  variable dbu [expr {double([$block getDefUnits])}]
  variable arrival [dict create]
  variable leaf_of [dict create]
  variable children [dict create]
  variable branch_count [dict create]
  variable branch_sum [dict create]
  variable clock_paths [dict create]
  variable walk_point {0.0 0.0}

  # Branches whose mean arrival (fast and slow corners summed) lies within this of the latest
  # count as equal, so that the chain can take the nearest of them
  variable arrival_tolerance 6.0

  proc center {inst} {
    variable dbu
    set box [$inst getBBox]
    return [list [expr {[$box xCenter] / $dbu}] [expr {[$box yCenter] / $dbu}]]
  }

  proc bterm_center {bterm} {
    variable dbu
    set box [$bterm getBBox]
    return [list [expr {[$box xCenter] / $dbu}] [expr {[$box yCenter] / $dbu}]]
  }

  # Place of a net's driver, a cell or a port
  proc source_center {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      return [center [$driver getInst]]
    }
    return [bterm_center [lindex [$net getBTerms] 0]]
  }

  proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
  }

  # Find the scan input that a net reaches, directly or through buffers and inverters, and the net
  # that feeds it. The end of a chain is the A pin of its scan_out buffer.
  proc scan_load {net out_buffer} {
    set front [list $net]
    set found {}
    for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
      set next {}
      foreach current $front {
        foreach iterm [$current getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set pin [[$iterm getMTerm] getName]
          set master [[$inst getMaster] getName]
          if {$inst eq $out_buffer || ($pin eq "SI" && [string match SDF* $master])} {
            lappend found [list $iterm $current]
          } elseif {$pin eq "A" && [regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
              lappend next $output
            }
          }
        }
      }
      set front $next
    }
    if {[llength $found] != 1} {
      error "scan: [$net getName] reaches [llength $found] scan inputs"
    }
    return [lindex $found 0]
  }

  # Walk up from a clock net through the tree's cells to its root, and return the cells on the way
  proc clock_path {net {depth 0}} {
    variable clock_paths
    set name [$net getName]
    if {[dict exists $clock_paths $name]} {
      return [dict get $clock_paths $name]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      dict set clock_paths $name [list $name]
      return [list $name]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set inputs [list [$inst findITerm CLK]]
    } else {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs $iterm
        }
      }
    }
    set path {}
    if {[llength $inputs] == 1 && $depth < 64} {
      set path [clock_path [[lindex $inputs 0] getNet] [expr {$depth + 1}]]
    }
    lappend path [$inst getName]
    dict set clock_paths $name $path
    return $path
  }

  proc branch_mean {node} {
    variable branch_count
    variable branch_sum
    set count [dict get $branch_count $node]
    return [lmap total [dict get $branch_sum $node] {expr {$total / $count}}]
  }

  # List the leaves below a node depth first, so that consecutive leaves part as low in the tree as
  # possible. At each node the chain takes the latest branch left, or the nearest of those that
  # count as equal to it.
  proc leaves_below {node} {
    variable children
    variable walk_point
    variable arrival_tolerance
    if {![dict exists $children $node]} {
      set walk_point [lrange [branch_mean $node] 1 2]
      return [list $node]
    }
    set left [dict keys [dict get $children $node]]
    set leaves {}
    while {[llength $left]} {
      set latest -1e30
      foreach child $left {
        set latest [expr {max($latest, [lindex [branch_mean $child] 0])}]
      }
      set best ""
      set best_distance 1e30
      foreach child $left {
        lassign [branch_mean $child] time x y
        set step [distance $walk_point [list $x $y]]
        if {$time >= $latest - $arrival_tolerance && $step < $best_distance} {
          set best $child
          set best_distance $step
        }
      }
      lappend leaves {*}[leaves_below $best]
      set left [lsearch -all -inline -exact -not $left $best]
    }
    return $leaves
  }

  # Order the flops of a leaf from a point, each to the nearest one left
  proc walk_leaf {names from} {
    variable block
    set left {}
    foreach name $names {
      lappend left [list $name [center [$block findInst $name]]]
    }
    set order {}
    while {[llength $left]} {
      set best 0
      set best_distance 1e30
      for {set index 0} {$index < [llength $left]} {incr index} {
        set step [distance $from [lindex $left $index 1]]
        if {$step < $best_distance} {
          set best $index
          set best_distance $step
        }
      }
      lappend order [lindex $left $best 0]
      set from [lindex $left $best 1]
      set left [lreplace $left $best $best]
    }
    return $order
  }

  # Count the steps of an order between leaves, and those to a later clock
  proc leaf_steps {names} {
    variable leaf_of
    variable arrival
    set steps 0
    set later 0
    set previous ""
    foreach name $names {
      if {$previous ne "" && [dict get $leaf_of $previous] ne [dict get $leaf_of $name]} {
        incr steps
        if {[dict get $arrival $name] > [dict get $arrival $previous]} {
          incr later
        }
      }
      set previous $name
    }
    return [list $steps $later]
  }
}

set scan_block $scan_order::block
set scan_started [clock seconds]

# Read each chain's domain from the stitcher's report
set scan_report [file join $::env(REPORTS_DIR) scan_chains.csv]
set scan_file [open $scan_report]
if {[string trim [gets $scan_file]] ne "chain,domain,length"} {
  error "scan: $scan_report does not begin with chain,domain,length"
}
set scan_domains [dict create]
while {[gets $scan_file line] >= 0} {
  if {[string trim $line] ne ""} {
    lassign [split [string trim $line] ,] index domain
    dict set scan_domains $index $domain
  }
}
close $scan_file

# Follow each chain from scan_in to scan_out, noting the net that carries each flop's scan output
set scan_chains [dict create]
set scan_out_net [dict create]
set scan_flop_domain [dict create]
set scan_wire_before 0.0
set scan_long_before 0
dict for {index domain} $scan_domains {
  set out_bterm [$scan_block findBTerm "scan_out\[$index\]"]
  set out_buffer [[[$out_bterm getNet] getFirstOutput] getInst]
  set in_bterm [$scan_block findBTerm "scan_in\[$index\]"]
  lassign [scan_order::scan_load [$in_bterm getNet] $out_buffer] iterm head_net
  set flops {}
  set from [scan_order::source_center $head_net]
  while {[$iterm getInst] ne $out_buffer} {
    set flop [$iterm getInst]
    set link [scan_order::distance $from [scan_order::center $flop]]
    set scan_wire_before [expr {$scan_wire_before + $link}]
    incr scan_long_before [expr {$link > 50.0}]
    lappend flops [$flop getName]
    dict set scan_flop_domain [$flop getName] $domain
    lassign [scan_order::scan_load [[$flop findITerm QN] getNet] $out_buffer] iterm net
    dict set scan_out_net [$flop getName] $net
    set from [scan_order::source_center $net]
  }
  set buffer_at [scan_order::center $out_buffer]
  set scan_wire_before [expr {$scan_wire_before + [scan_order::distance $from $buffer_at] + \
    [scan_order::distance $buffer_at [scan_order::bterm_center $out_bterm]]}]
  dict set scan_chains $index [dict create domain $domain flops $flops head_net $head_net \
    out_buffer $out_buffer out_bterm $out_bterm port_x [lindex [scan_order::bterm_center $in_bterm] 0]]
}
puts [format "scan: %d chains of %d flops" [dict size $scan_chains] [dict size $scan_flop_domain]]

# Time the tree as built
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Give each flop its leaf and its clock arrival, early at the fast corner plus late at the slow
# one so that the order holds at both, and record its branch in its domain's own tree
set scan_leaf_flops [dict create]
dict for {name domain} $scan_flop_domain {
  set flop [$scan_block findInst $name]
  set clock_net [[$flop findITerm CLK] getNet]
  set pin [get_pins -quiet "$name/CLK"]
  if {[llength $pin] != 1} {
    error "scan: no timing pin for $name/CLK"
  }
  set time [expr {[get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]}]
  dict set scan_order::arrival $name $time
  set record [list $time {*}[scan_order::center $flop]]
  set path [list "$domain root"]
  foreach node [scan_order::clock_path $clock_net] {
    lappend path "$domain cell $node"
  }
  lappend path "$domain leaf [$clock_net getName]"
  set parent ""
  foreach node $path {
    if {$parent ne ""} {
      dict set scan_order::children $parent $node 1
    }
    dict incr scan_order::branch_count $node
    if {![dict exists $scan_order::branch_sum $node]} {
      dict set scan_order::branch_sum $node {0.0 0.0 0.0}
    }
    dict set scan_order::branch_sum $node \
      [lmap total [dict get $scan_order::branch_sum $node] add $record {expr {$total + $add}}]
    set parent $node
  }
  dict set scan_order::leaf_of $name $parent
  dict lappend scan_leaf_flops $parent $name
}
set scan_steps_before {0 0}
dict for {index chain} $scan_chains {
  set scan_steps_before [lmap total $scan_steps_before add [scan_order::leaf_steps [dict get $chain flops]] \
    {expr {$total + $add}}]
}
puts [format "scan: %d leaves; before, %d steps between leaves, %d of them to a later clock" \
  [dict size $scan_leaf_flops] {*}$scan_steps_before]

# Cut each domain's leaf sequence into as many pieces as it has chains, as evenly as the stitcher
# does, and give the pieces to the domain's port pairs from west to east by where they lie
set scan_new_order [dict create]
foreach domain [lsort -unique [dict values $scan_domains]] {
  set sequence {}
  set scan_order::walk_point {0.0 0.0}
  foreach leaf [scan_order::leaves_below "$domain root"] {
    foreach name [dict get $scan_leaf_flops $leaf] {
      lappend sequence [list $name $leaf]
    }
  }
  set ports {}
  dict for {index chain} $scan_chains {
    if {[dict get $chain domain] eq $domain} {
      lappend ports [list $index [dict get $chain port_x]]
    }
  }
  set count [llength $ports]
  set size [llength $sequence]
  set pieces {}
  for {set piece 0} {$piece < $count} {incr piece} {
    set members [lrange $sequence [expr {$piece * $size / $count}] [expr {($piece + 1) * $size / $count - 1}]]
    set x 0.0
    foreach member $members {
      set x [expr {$x + [lindex [scan_order::center [$scan_block findInst [lindex $member 0]]] 0]}]
    }
    lappend pieces [list $members [expr {$x / [llength $members]}]]
  }
  foreach port [lsort -real -index 1 $ports] piece [lsort -real -index 1 $pieces] {
    set index [lindex $port 0]
    set members [lindex $piece 0]

    # Walk each leaf from where the chain stands
    set from [scan_order::source_center [dict get $scan_chains $index head_net]]
    set order {}
    set start 0
    while {$start < [llength $members]} {
      set leaf [lindex $members $start 1]
      set end $start
      while {$end + 1 < [llength $members] && [lindex $members [expr {$end + 1}] 1] eq $leaf} {
        incr end
      }
      set walked [scan_order::walk_leaf [lmap member [lrange $members $start $end] {lindex $member 0}] $from]
      lappend order {*}$walked
      set from [scan_order::center [$scan_block findInst [lindex $walked end]]]
      set start [expr {$end + 1}]
    }

    # End no chain on a synchronizer stage or on the register that feeds a synchronizer (a Gray
    # pointer or a reset phase bit): their outputs must reach only flops, not the scan output
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [regexp {sync\.stage|_gray\\?\[|_xing\.u_side_[ab]\.phase} [lindex $order $end]]} {
      incr end -1
    }
    if {$end < [llength $order] - 1} {
      set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]
    }
    dict set scan_new_order $index $order
  }
}

# Take every chain's scan inputs and scan_out buffers off their links
dict for {index chain} $scan_chains {
  foreach name [dict get $chain flops] {
    [[$scan_block findInst $name] findITerm SI] disconnect
  }
  [[dict get $chain out_buffer] findITerm A] disconnect
}

# Link each flop from the net that carried the scan output of the one before it, and rewrite the
# report
set scan_wire_after 0.0
set scan_long_after 0
set scan_steps_after {0 0}
set scan_file [open $scan_report w]
puts $scan_file "chain,domain,length"
foreach index [lsort -integer [dict keys $scan_new_order]] {
  set chain [dict get $scan_chains $index]
  set order [dict get $scan_new_order $index]
  set net [dict get $chain head_net]
  foreach name $order {
    set flop [$scan_block findInst $name]
    [$flop findITerm SI] connect $net
    set link [scan_order::distance [scan_order::source_center $net] [scan_order::center $flop]]
    set scan_wire_after [expr {$scan_wire_after + $link}]
    incr scan_long_after [expr {$link > 50.0}]
    set net [dict get $scan_out_net $name]
  }

  # Set the port buffer at the new last flop, as the stitcher does, so that the long wire to the
  # pin hangs on the buffer and not on a functional output
  set out_buffer [dict get $chain out_buffer]
  set last_box [[$scan_block findInst [lindex $order end]] getBBox]
  $out_buffer setLocation [$last_box xMin] [$last_box yMin]
  $out_buffer setPlacementStatus PLACED
  [$out_buffer findITerm A] connect $net
  set buffer_at [scan_order::center $out_buffer]
  set scan_wire_after [expr {$scan_wire_after + [scan_order::distance [scan_order::source_center $net] $buffer_at] + \
    [scan_order::distance $buffer_at [scan_order::bterm_center [dict get $chain out_bterm]]]}]

  set scan_steps_after [lmap total $scan_steps_after add [scan_order::leaf_steps $order] {expr {$total + $add}}]
  puts $scan_file "$index,[dict get $chain domain],[llength $order]"
  puts [format "scan: chain %2d %-4s %5d flops from %s" $index [dict get $chain domain] [llength $order] [lindex $order 0]]
}
close $scan_file
puts [format "scan: after, %d steps between leaves, %d of them to a later clock" {*}$scan_steps_after]
puts [format "scan: links %.0f um before and %.0f um after, %d and %d over 50 um; reordered in %d s" \
  $scan_wire_before $scan_wire_after $scan_long_before $scan_long_after [expr {[clock seconds] - $scan_started}]]
