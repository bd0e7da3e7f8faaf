# Core clock tree

# The core tree is built from the floorplan, not by the tree builder, whose depth and detours
# changed with each netlist. Below OCC_core it has four parts. A trunk of held SLVT buffers runs as
# a spine along the middle of the band, with a rib up and a rib down each channel between the macro
# columns, one buffer every 110 um on the ribs and 125 um on the spine. Taps hang on the trunk nets,
# each driving up to 24 leaf cells within 50 um of one channel's region. The leaf cells are the
# clock gate clones, a buffer for each cluster of up to 32 register pins within 40 um, and a buffer
# for each macro. Below them are the register and macro clock pins. No branch crosses a macro
# column or doubles back, and every sink is three cells below the trunk. The early taps are then
# padded with buffer chains to the latest tap's arrival.

namespace eval clock_tree {
  variable block [ord::get_db_block]
  variable dbu [expr {double([$block getDefUnits])}]
  variable trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
  variable pad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  variable fine_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
  variable pad_delay 24.0
  variable fine_delay 16.0
  variable pads 0

  # Place of a pin in um, or its cell's centre
  proc pin_xy {iterm} {
    variable dbu
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [$box xCenter]
      set y [$box yCenter]
    }
    return [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }

  # Halve a list of {object x y weight} across the longer side of its box until each part holds at
  # most max_items, weighs at most max_weight and spans at most max_span each way
  proc clusters_of {items max_items max_weight max_span} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set weight [tcl::mathop::+ {*}[lmap item $items {lindex $item 3}]]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] == 1 || ([llength $items] <= $max_items && $weight <= $max_weight &&
        $width <= $max_span && $height <= $max_span)} {
      return [list $items]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [clusters_of [lrange $sorted 0 $half-1] $max_items $max_weight $max_span] \
      [clusters_of [lrange $sorted $half end] $max_items $max_weight $max_span]]
  }

  proc centre_of {items} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }

  # Rib that serves a place: the nearest channel, and the side of the spine
  proc line_of {x y spine_y rib_xs} {
    set best [lindex $rib_xs 0]
    foreach rib_x $rib_xs {
      if {abs($x - $rib_x) < abs($x - $best)} {
        set best $rib_x
      }
    }
    return [list $best [expr {$y >= $spine_y ? 1 : -1}]]
  }

  # Cluster items within each rib's region
  proc regional_clusters {items spine_y rib_xs max_items max_weight max_span} {
    set groups [dict create]
    foreach item $items {
      dict lappend groups [line_of [lindex $item 1] [lindex $item 2] $spine_y $rib_xs] $item
    }
    set clusters {}
    dict for {line group} $groups {
      set clusters [concat $clusters [clusters_of $group $max_items $max_weight $max_span]]
    }
    return $clusters
  }

  # Buffer size for a count of loads from a list of limits and sizes, the last size for any more
  proc sized_master {loads sizes} {
    foreach {limit name} $sizes {
      if {$loads <= $limit} {
        break
      }
    }
    return [[ord::get_db] findMaster ${name}_ASAP7_75t_SL]
  }

  # Add a buffer at a place, driving a new clock net, and return both
  proc add_buffer {master name input x y} {
    variable block
    variable dbu
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    if {$input ne "NULL"} {
      [$inst findITerm A] connect $input
    }
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {int($x * $dbu - [$master getWidth] / 2)}] [expr {int($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return [list $inst $net]
  }

  # Move a pin to a net; a held gate clone stays held
  proc move_pin {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
    $inst setDoNotTouch $held
  }

  # A chain of trunk buffers from a start along one axis, one step apart, far enough to reach each
  # member {pin distance}. Each member joins the net of the step that it lies in. Returns the first
  # buffer's input pin and the count.
  proc chain {name input x y axis sign step members} {
    variable trunk_master
    set reach [tcl::mathfunc::max 0.0 {*}[lmap member $members {lindex $member 1}]]
    set count [expr {max(1, int(ceil(($reach + 1.0) / $step)))}]
    set chain_nets {}
    set net $input
    for {set index 0} {$index < $count} {incr index} {
      set offset [expr {$sign * $index * $step}]
      if {$axis eq "x"} {
        lassign [add_buffer $trunk_master ${name}_$index $net [expr {$x + $offset}] $y] inst net
      } else {
        lassign [add_buffer $trunk_master ${name}_$index $net $x [expr {$y + $offset}]] inst net
      }
      if {$index == 0} {
        set first [$inst findITerm A]
      }
      lappend chain_nets $net
    }
    foreach member $members {
      lassign $member iterm distance
      set index [expr {max(0, min($count - 1, int($distance / $step)))}]
      move_pin $iterm [lindex $chain_nets $index]
    }
    return [list $first $count]
  }

  # Build the tree on the root net. Loads whose cell names match the keep pattern stay on the root.
  proc build {root keep spine_from spine_y rib_xs rib_step spine_step} {
    # Sort the root's loads into gate clones and the register and macro pins
    set leaves {}
    set registers {}
    set macros {}
    foreach iterm [$root getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp $keep [$inst getName]]} {
        continue
      }
      set master [$inst getMaster]
      if {[$master isBlock]} {
        lappend macros [list $iterm {*}[pin_xy $iterm] 1]
      } elseif {[string match ICG* [$master getName]]} {
        lappend leaves [list $iterm {*}[pin_xy $iterm] 1]
      } else {
        lappend registers [list $iterm {*}[pin_xy $iterm] 1]
      }
    }

    # A leaf buffer for each cluster of register pins, sized so that its delay comes near a clone's,
    # and one for each macro. A macro's pin then arrives a little ahead of the registers, which
    # spares hold cells on the memories' inputs.
    set index 0
    foreach cluster [concat [regional_clusters $registers $spine_y $rib_xs 32 32 40.0] [lmap macro $macros {list $macro}]] {
      lassign [centre_of $cluster] x y
      if {[[[[lindex $cluster 0 0] getInst] getMaster] isBlock]} {
        set master [sized_master 1 {1 BUFx12}]
      } else {
        set master [sized_master [llength $cluster] {12 BUFx4f 24 BUFx8 32 BUFx12}]
      }
      lassign [add_buffer $master clktree_core_leaf_$index NULL $x $y] inst net
      foreach item $cluster {
        move_pin [lindex $item 0] $net
      }
      lappend leaves [list [$inst findITerm A] $x $y 1]
      incr index
    }
    set leaf_buffers $index

    # Taps over the leaf cells
    set taps {}
    set index 0
    foreach cluster [regional_clusters $leaves $spine_y $rib_xs 24 24 50.0] {
      lassign [centre_of $cluster] x y
      lassign [add_buffer [sized_master [llength $cluster] {8 BUFx8 16 BUFx12 24 BUFx16f}] clktree_core_tap_$index NULL $x $y] inst net
      foreach item $cluster {
        move_pin [lindex $item 0] $net
      }
      lappend taps [list [$inst findITerm A] $x $y]
      incr index
    }

    # Ribs: a chain up or down each channel from the spine, carrying the taps of its region
    set lines [dict create]
    foreach tap $taps {
      lassign $tap iterm x y
      dict lappend lines [line_of $x $y $spine_y $rib_xs] [list $iterm [expr {abs($y - $spine_y)}]]
    }
    set heads {}
    set rib_buffers 0
    dict for {line members} $lines {
      lassign $line rib_x side
      set rib_name clktree_core_rib_[expr {int(round($rib_x))}]_[expr {$side > 0 ? "north" : "south"}]
      lassign [chain $rib_name NULL $rib_x $spine_y y $side $rib_step $members] head count
      lappend heads [list $head [expr {$rib_x - $spine_from}]]
      incr rib_buffers $count
    }

    # Spine: a chain from the root along the band, carrying the ribs' heads
    lassign [chain clktree_core_spine $root $spine_from $spine_y x 1 $spine_step $heads] first count
    puts [format "clock_tree: %d register and %d macro pins under %d leaf buffers, %d leaf cells under %d taps, %d ribs of %d buffers, %d spine buffers" \
      [llength $registers] [llength $macros] $leaf_buffers [llength $leaves] [llength $taps] [dict size $lines] $rib_buffers $count]
  }

  proc is_padded {pin} {
    set driver [[$pin getNet] getFirstOutput]
    return [expr {$driver ne "NULL" && [string match clktree_core_pad_* [[$driver getInst] getName]]}]
  }

  # First pin of a tap's padding chain, on the trunk: the first pad's input, or the tap's own
  proc chain_start {tap} {
    set pin $tap
    while {[is_padded $pin]} {
      set pin [[[[$pin getNet] getFirstOutput] getInst] findITerm A]
    }
    return $pin
  }

  proc arrival_of {iterm} {
    return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
  }

  # Latest clock arrival at the register and macro pins below a tap, in ps
  proc sink_arrival {tap} {
    set latest 0.0
    foreach leaf [[[[$tap getInst] findITerm Y] getNet] getITerms] {
      if {![$leaf isInputSignal]} {
        continue
      }
      set pins {}
      foreach term [[$leaf getInst] getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          foreach load [[$term getNet] getITerms] {
            if {[$load isInputSignal]} {
              lappend pins $load
            }
          }
        }
      }
      foreach pin $pins {
        set arrival [arrival_of $pin]
        if {$arrival ne "" && $arrival > $latest} {
          set latest $arrival
        }
      }
    }
    return $latest
  }

  # Pad each tap so that its latest pin arrives with the latest tap's, to within the tolerance.
  # A tap's own arrival is taken at the start of its chain, so the target stays where the trunk
  # puts it while chains grow. Slow pads take the coarse steps and a fast one a remainder of more
  # than the tolerance, and a chain that comes out long loses pads from the tap's end.
  proc pad {taps tolerance} {
    variable pad_master
    variable fine_master
    variable pad_delay
    variable fine_delay
    variable pads
    set sinks {}
    set totals {}
    set chains {}
    foreach tap $taps {
      set sink [sink_arrival $tap]
      set start [arrival_of [chain_start $tap]]
      set at_tap [arrival_of $tap]
      lappend sinks $sink
      lappend chains [expr {$at_tap - $start}]
      lappend totals [expr {$start + $sink - $at_tap}]
    }
    set target [tcl::mathfunc::max {*}$totals]
    set added 0
    set removed 0
    foreach tap $taps total $totals chain $chains {
      set error [expr {$target - $total - $chain}]
      while {$error < -$tolerance && [is_padded $tap]} {
        set pad [[[$tap getNet] getFirstOutput] getInst]
        set pad_net [$tap getNet]
        set error [expr {$error + ([$pad getMaster] eq $pad_master ? $pad_delay : $fine_delay)}]
        move_pin $tap [[$pad findITerm A] getNet]
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $pad_net
        incr removed
      }
      set masters {}
      while {$error >= $pad_delay} {
        lappend masters $pad_master
        set error [expr {$error - $pad_delay}]
      }
      if {$error > $tolerance} {
        lappend masters $fine_master
      }
      if {![llength $masters]} {
        continue
      }
      lassign [pin_xy $tap] x y
      set net [$tap getNet]
      foreach master $masters {
        lassign [add_buffer $master clktree_core_pad_$pads $net $x [expr {$y + 0.27 * ($added % 8 + 1)}]] inst net
        incr pads
        incr added
      }
      move_pin $tap $net
    }
    puts [format "clock_tree: taps' pins arrive %.1f to %.1f ps, trunk target %.1f ps; %d pads added, %d removed" \
      [tcl::mathfunc::min {*}$sinks] [tcl::mathfunc::max {*}$sinks] $target $added $removed]
  }
}
