# Clock gates at the leaves

# Each core clock gate is cloned once for each leaf cluster of its registers, at most 32 clock pins
# within 40 um, and each clone stands at its cluster's centre. The clones and their output nets are
# held, so that no cell follows a clone, and the core tree takes the clones as leaf cells.

namespace eval gate_clones {
  variable block [ord::get_db_block]
  variable dbu [expr {double([$block getDefUnits])}]
  variable max_sinks 32
  variable max_span 40.0
  variable clones {}
  variable nets {}

  # Clock pins of a net, with their places in um
  proc sinks_of {net} {
    variable dbu
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
      }
      lappend sinks [list $iterm [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
    return $sinks
  }

  # Halve the sinks across the longer side of their box until each part fits a leaf cluster
  proc clusters_of {sinks} {
    variable max_sinks
    variable max_span
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $max_sinks && $width <= $max_span && $height <= $max_span} {
      return [list $sinks]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [clusters_of [lrange $sorted 0 $half-1]] [clusters_of [lrange $sorted $half end]]]
  }

  # Core clock gates: those on the net behind OCC_core's OR
  set fast_gate [$block findInst u_clocks.u_occ_core.u_fast_gate.u_icg]
  set root ""
  foreach iterm [[[$fast_gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match OR2* [[[$iterm getInst] getMaster] getName]]} {
      set root [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {$root eq ""} {
    error "gate_clones: no OR behind OCC_core's fast gate"
  }
  set gates {}
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend gates $inst
    }
  }

  # Clone each gate by cluster as an SLVT ICGx5, the fastest size at every load above 6 fF, whose
  # clock pin loads the tree no more than the smaller sizes' do. The RVT ICGx2 took 66 ps at a
  # full cluster.
  set master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
  set pins 0
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set sinks [sinks_of $output]
    if {![llength $sinks]} {
      continue
    }
    incr pins [llength $sinks]
    set index 0
    foreach cluster [clusters_of $sinks] {
      if {$index == 0} {
        # the gate itself keeps the first cluster and its net
        set clone $gate
        $clone swapMaster $master
        set net $output
      } else {
        set clone [odb::dbInst_create $block $master "[$gate getName]_leaf$index"]
        set net [odb::dbNet_create $block "[$output getName]_leaf$index"]
        $net setSigType CLOCK
        foreach pin {CLK ENA SE} {
          [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$clone findITerm GCLK] connect $net
        foreach sink $cluster {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $net
        }
      }
      set xs [lmap sink $cluster {lindex $sink 1}]
      set ys [lmap sink $cluster {lindex $sink 2}]
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      $clone setLocation [expr {int($x * $dbu - [$master getWidth] / 2)}] [expr {int($y * $dbu)}]
      $clone setPlacementStatus PLACED
      lappend clones $clone
      lappend nets $net
      incr index
    }
  }
  puts [format "gate_clones: %d core clock gates with %d clock pins, %d gates at the leaves" \
    [llength $gates] $pins [llength $clones]]

  # Legalize, then hold the gates and their nets and keep the builder off them
  detailed_placement
  foreach clone $clones net $nets {
    $clone setDoNotTouch 1
    $net setDoNotTouch 1
  }
  set_cts_config -skip_nets [lmap net $nets {$net getName}]
}
