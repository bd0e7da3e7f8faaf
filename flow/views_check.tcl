# Read-back of the hand-off views

proc fail {message} {
  puts "views_check: $message"
  puts "views_check: FAIL"
  exit 1
}

foreach name {CHECK VIEWS TOP LIBS TECH_LEF LEFS} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set check $::env(CHECK)
set views $::env(VIEWS)
set top $::env(TOP)
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
if {$check ni {mode flat model}} {
  fail "no check named '$check'"
}

# Input transition at every port and load on every output of the comparison, in ps and fF
set port_transition 20
set port_load 5

proc need {file} {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  return $file
}

proc is_infinite {value} {
  return [expr {$value eq "" || [string is alpha $value] || abs($value) >= 1e20}]
}

# Ports of the netlist, from its module header: {name direction width}
proc netlist_ports {netlist top} {
  set file [open $netlist]
  set ports {}
  set inside 0
  while {[gets $file line] >= 0} {
    if {[regexp "^module $top\\M" $line]} {
      set inside 1
      continue
    }
    if {!$inside} {
      continue
    }
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction msb lsb name]} {
      set width 1
      if {$msb ne ""} {
        set width [expr {abs($msb - $lsb) + 1}]
      }
      lappend ports [list $name $direction $width $msb $lsb]
    } elseif {[regexp {^\s*(wire|endmodule|[A-Za-z_\\])} $line] && [llength $ports]} {
      break
    }
  }
  close $file
  if {![llength $ports]} {
    fail "no ports of $top in $netlist"
  }
  return $ports
}

# Every bit of each port, as the abstract and the model name them
proc port_bits {ports} {
  set bits [dict create]
  foreach port $ports {
    lassign $port name direction width msb lsb
    if {$msb eq ""} {
      dict set bits $name $direction
      continue
    }
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set bit $msb} {1} {incr bit $step} {
      dict set bits "$name\[$bit\]" $direction
      if {$bit == $lsb} {
        break
      }
    }
  }
  return $bits
}

# Signal pins of the abstract, after it is read
proc abstract_bits {top} {
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} {
    fail "the abstract has no macro $top"
  }
  set bits [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    dict set bits [$mterm getName] [string tolower [$mterm getIoType]]
  }
  return $bits
}

proc compare_bits {label reference other} {
  set missing {}
  set extra {}
  set turned {}
  dict for {name direction} $reference {
    if {![dict exists $other $name]} {
      lappend missing $name
    } elseif {[dict get $other $name] ne $direction} {
      lappend turned $name
    }
  }
  dict for {name direction} $other {
    if {![dict exists $reference $name]} {
      lappend extra $name
    }
  }
  foreach {kind names} [list "lacks" $missing "adds" $extra "turns" $turned] {
    if {[llength $names]} {
      fail "$label $kind [llength $names] ports of the netlist, first [lindex [lsort $names] 0]"
    }
  }
  puts "views_check: $label has the netlist's [dict size $reference] ports"
}

# Read the cells of the corner, the netlist and its parasitics
proc read_flat {} {
  global views top corner
  read_lef [need $::env(TECH_LEF)]
  foreach lef $::env(LEFS) {
    read_lef [need $lef]
  }
  read_lef [need $views/$top.lef]
  foreach lib $::env(LIBS) {
    read_liberty [string map [list _SS_nldm_ _${corner}_nldm_] $lib]
  }
  read_verilog [need $views/$top.v]
  link_design $top
  compare_bits "the abstract" [port_bits [netlist_ports $views/$top.v $top]] [abstract_bits $top]
  read_spef [need $views/$top.spef]
}

# Note each object query that finds nothing, since the timer only warns and drops the line
set unmatched {}
proc watch_queries {} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::views_check::$command
    proc $command {args} [format {
      set found [::views_check::%s {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        lappend ::unmatched "%s $args"
      }
      return $found
    } $command $command]
  }
}

# Read a mode's constraints: no error, no name that matches nothing, no endpoint unconstrained
if {$check eq "mode"} {
  set mode $::env(MODE)
  set sdc $views/$mode.sdc
  if {[info exists ::env(SDC)]} {
    set sdc $::env(SDC)
  }
  read_flat
  need $sdc
  set file [open $sdc]
  set text [read $file]
  close $file
  if {[regexp -line {^\s*source\s.*$} $text line]} {
    fail "$mode: [file tail $sdc] sources another file: $line"
  }
  watch_queries
  if {[catch {read_sdc $sdc} message]} {
    fail "$mode: [file tail $sdc] does not read: $message"
  }
  if {[llength $unmatched]} {
    fail "$mode: [llength $unmatched] queries in [file tail $sdc] match nothing, first: [lindex $unmatched 0]"
  }
  puts "views_check: $mode: [file tail $sdc] read with no error, [llength [all_clocks]] clocks"

  # Judge each endpoint that the timer's check lists by its own setup slack: one that a path
  # delay bounds is constrained, and a clock that leaves by a port is no data endpoint.
  with_output_to_variable listing {check_setup -verbose -unconstrained_endpoints}
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set bounded 0
  set unconstrained {}
  foreach line [split $listing "\n"] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
      continue
    }
    if {$name in $clock_ports} {
      continue
    }
    set object [::views_check::get_pins -quiet $name]
    if {![llength $object]} {
      set object [::views_check::get_ports -quiet $name]
    }
    if {![llength $object]} {
      fail "$mode: cannot find the endpoint $name that the timer lists"
    }
    if {[is_infinite [get_property $object slack_max]]} {
      lappend unconstrained $name
    } else {
      incr bounded
    }
  }
  puts "views_check: $mode: $bounded endpoints bounded by a path delay alone"
  foreach name [lrange $unconstrained 0 9] {
    puts "views_check: $mode: unconstrained $name"
  }
  if {[llength $unconstrained]} {
    fail "$mode: [llength $unconstrained] unconstrained endpoints"
  }
  puts [format "views_check: %s: 0 unconstrained endpoints, worst setup %.1f ps, worst hold %.1f ps" \
    $mode [sta::worst_slack -max] [sta::worst_slack -min]]
  puts "views_check: $mode: PASS"
  exit 0
}

# Time the flat block at its ports. The functional constraints are read without their port
# budgets, drivers and loads, as the model was written, and each port then gets a zero delay
# against the port clock behind its own clock.
if {$check eq "flat"} {
  foreach name {OUT} {
    if {![info exists ::env($name)]} {
      fail "$name is not set"
    }
  }
  read_flat
  set sdc [need $views/func.sdc]

  # Note each port's clock and each generated clock's master while the constraints are read
  set port_clocks [dict create]
  set masters [dict create]
  set derates {}
  set multicycles {}
  foreach command {set_input_delay set_output_delay set_driving_cell set_load create_generated_clock set_timing_derate set_multicycle_path} {
    rename $command ::views_check::$command
  }
  proc note_port_clock {arguments} {
    set clock {}
    for {set index 0} {$index < [llength $arguments] - 1} {incr index} {
      set word [lindex $arguments $index]
      if {$word eq "-clock"} {
        set clock [get_name [lindex $arguments [incr index]]]
      } elseif {$word eq "-reference_pin"} {
        incr index
      }
    }
    foreach port [lindex $arguments end] {
      dict set ::port_clocks [get_name $port] $clock
    }
  }
  proc set_input_delay {args} {
    note_port_clock $args
  }
  proc set_output_delay {args} {
    note_port_clock $args
  }
  proc set_driving_cell {args} {}
  proc set_load {args} {}
  proc create_generated_clock {args} {
    set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
    set master [lsearch -exact $args -master_clock]
    if {$master < 0} {
      fail "generated clock $name has no master clock"
    }
    dict set ::masters $name [get_name [lindex $args $master+1]]
    ::views_check::create_generated_clock {*}$args
  }

  # The model's arcs leave out the derates of a whole corner, which the integrating level applies
  # to the model as to any cell, so those are passed on to the model's timing
  proc set_timing_derate {args} {
    if {[string is double -strict [lindex $args end]]} {
      lappend ::derates $args
    }
    ::views_check::set_timing_derate {*}$args
  }
  # Note the ports that a multicycle ends at. The model's arcs into such a port also carry the
  # paths that the multicycle leaves alone, so no exception on the model can match it.
  proc set_multicycle_path {args} {
    set to [lsearch -exact $args -to]
    if {$to >= 0} {
      set names [lmap object [join [lindex $args $to+1]] {get_name $object}]
      set ports [lmap name $names {expr {[llength [get_ports -quiet $name]] ? $name : [continue]}}]
      if {[llength $ports] == [llength $names]} {
        lappend ::multicycles {*}$ports
      }
    }
    ::views_check::set_multicycle_path {*}$args
  }
  read_sdc $sdc
  foreach command {set_input_delay set_output_delay set_driving_cell set_load create_generated_clock set_timing_derate set_multicycle_path} {
    rename $command {}
    rename ::views_check::$command $command
  }

  # Group each clock with the port clock that it comes from
  proc root {clock} {
    while {[dict exists $::masters $clock]} {
      set clock [dict get $::masters $clock]
    }
    return $clock
  }
  set families [dict create]
  foreach clock [all_clocks] {
    dict lappend families [root [get_name $clock]] [get_name $clock]
  }
  set groups {}
  dict for {name members} $families {
    lappend groups -group $members
  }
  set_propagated_clock [all_clocks]
  set_clock_uncertainty 0 [all_clocks]
  if {[dict size $families] > 1} {
    set_clock_groups -asynchronous {*}$groups
  }

  # In functional mode scan_in reaches the chain heads only under a path delay, scan_out is a
  # false path, and the configuration handshakes take a multicycle from clk_core, none of which a
  # Liberty model can carry
  set compared {}
  foreach port [lsort -unique $multicycles] {
    puts "views_check: flat: $port not compared, a multicycle ends there"
  }
  dict for {port clock} $port_clocks {
    if {$clock eq "" || [string match scan_in* $port] || [string match scan_out* $port] || $port in $multicycles} {
      continue
    }
    lappend compared $port [root $clock]
  }
  if {![llength $compared]} {
    fail "func.sdc gives no port a clock"
  }
  set_input_transition $port_transition [all_inputs]
  set_load $port_load [all_outputs]
  foreach {port clock} $compared {
    if {[get_property [get_ports $port] direction] eq "input"} {
      set_input_delay 0 -clock [get_clocks $clock] [get_ports $port]
    } else {
      set_output_delay 0 -clock [get_clocks $clock] [get_ports $port]
    }
  }
  set table [open $::env(OUT) w]
  foreach root [dict keys $families] {
    puts $table "clock\t$root\t[get_property [get_clocks $root] period]"
  }
  foreach derate $derates {
    puts $table "derate\t$derate"
  }
} else {
  foreach name {FLAT OUT} {
    if {![info exists ::env($name)]} {
      fail "$name is not set"
    }
  }

  # Stand the model in a wrapper with the netlist's ports, on the abstract
  set model $views/${top}_$corner.lib
  if {[info exists ::env(MODEL)]} {
    set model $::env(MODEL)
  }
  read_lef [need $::env(TECH_LEF)]
  read_lef [need $views/$top.lef]
  read_liberty [need $model]
  set ports [netlist_ports [need $views/$top.v] $top]
  set wrapper [file rootname $::env(OUT)].v
  set file [open $wrapper w]
  puts $file "module ${top}_model ([join [lmap port $ports {lindex $port 0}] {, }]);"
  foreach port $ports {
    lassign $port name direction width msb lsb
    if {$msb eq ""} {
      puts $file "  $direction $name;"
    } else {
      puts $file "  $direction \[$msb:$lsb\] $name;"
    }
  }
  puts $file "  $top u_block ([join [lmap port $ports {format .%s(%s) [lindex $port 0] [lindex $port 0]}] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design ${top}_model

  set model_bits [dict create]
  set cell [get_lib_cells */$top]
  foreach port [get_lib_pins -of_objects $cell] {
    set direction [get_property $port direction]
    if {$direction in {input output inout}} {
      dict set model_bits [get_name $port] $direction
    }
  }
  set netlist_bits [port_bits $ports]
  compare_bits "the abstract" $netlist_bits [abstract_bits $top]
  compare_bits "the model" $netlist_bits $model_bits

  # Take the flat block's port clocks and time the model as it was timed
  set flat [open [need $::env(FLAT)]]
  set compared {}
  set roots {}
  while {[gets $flat line] >= 0} {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "clock"} {
      lassign $fields - root period
      create_clock -name $root -period $period [get_ports $root]
      lappend roots -group $root
    } elseif {[lindex $fields 0] eq "derate"} {
      set_timing_derate {*}[lindex $fields 1]
    } elseif {[lindex $fields 0] eq "port"} {
      lappend compared [lindex $fields 1] [lindex $fields 2]
    }
  }
  close $flat
  if {![llength $compared]} {
    fail "[file tail $::env(FLAT)] lists no ports"
  }
  set_propagated_clock [all_clocks]
  if {[llength $roots] > 2} {
    set_clock_groups -asynchronous {*}$roots
  }
  set_input_transition $port_transition [all_inputs]
  set_load $port_load [all_outputs]
  foreach {port clock} $compared {
    if {[get_property [get_ports $port] direction] eq "input"} {
      set_input_delay 0 -clock [get_clocks $clock] [get_ports $port]
    } else {
      set_output_delay 0 -clock [get_clocks $clock] [get_ports $port]
    }
  }
  set table [open $::env(OUT) w]
}

# Write each port's setup and hold slack
foreach {port clock} $compared {
  set object [get_ports $port]
  set slacks {}
  foreach side {slack_max slack_min} {
    set slack [get_property $object $side]
    if {[is_infinite $slack]} {
      lappend slacks -
    } else {
      lappend slacks [format %.2f $slack]
    }
  }
  puts $table [join [list port $port $clock [get_property $object direction] {*}$slacks] "\t"]
}
close $table
puts "views_check: $check at $corner: [expr {[llength $compared] / 2}] ports timed, in [file tail $::env(OUT)]"
