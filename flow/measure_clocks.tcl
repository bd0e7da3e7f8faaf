# Clock skew and insertion per domain

proc give_up {message} {
  puts "measure_clocks: $message"
  puts "measure_clocks: FAIL"
  exit 1
}

foreach name {MODE ODB LIBS PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    give_up "$name is not set"
  }
}
set mode $::env(MODE)

# The limits hold on the routed layout. The tree stage gives an estimate, which is printed beside
# the limits and never judged.
set estimate [expr {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) eq "1"}]

# Set each domain's clock and limits in ps (insertion, skew) by mode. The core and L1 limits hold
# in every mode, and the cfg limit in func and shift. The mac domain, and the cfg domain in capture, run
# on clk_scan with no limit.
set modes [dict create \
  func    {core {clk_core 380 60} l1 {clk_l1 380 60} cfg {clk_cfg 450 -} mac {clk_mac 380 -}} \
  shift   {core {clk_scan 380 60} l1 {clk_scan 380 60} cfg {clk_scan 450 -} mac {clk_scan - -}} \
  capture {core {clk_core 380 60} l1 {clk_l1 380 60} cfg {clk_scan - -} mac {clk_scan - -}}]

if {![dict exists $modes $mode]} {
  give_up "no mode named '$mode'"
}
set sdc [file normalize [file join [file dirname [info script]] .. constraints $mode.sdc]]
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
}
foreach file [list $::env(ODB) $sdc] {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}

# Load the tree and the mode, and estimate the wires from the placement, the global routes or a SPEF
set parasitics placement
if {[info exists ::env(PARASITICS)]} {
  set parasitics $::env(PARASITICS)
}
set loaded [catch {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  read_db $::env(ODB)
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  source [file join [file dirname [info script]] rc.tcl]
  switch -- $parasitics {
    placement {
      if {[info exists ::env(GRT_ESTIMATE_TCL)]} {
        source $::env(GRT_ESTIMATE_TCL)
      }
      estimate_parasitics -placement
    }
    global_routing {
      estimate_parasitics -global_routing
    }
    default {
      read_spef $parasitics
    }
  }
} message]
if {$loaded} {
  give_up $message
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "no design in $::env(ODB)"
}
puts "measure_clocks: $mode mode, [file tail $::env(ODB)], [file tail $sdc], parasitics from $parasitics"

# Sort each master once: clock gate, register or macro, or plain logic
proc master_kind {master} {
  global kinds
  set name [$master getName]
  if {[dict exists $kinds $name]} {
    return [dict get $kinds $name]
  }
  set cell [sta::find_liberty_cell $name]
  set clock_pins {}
  set register_pins {}
  if {$cell eq "NULL" || $cell eq ""} {
    set kind none
  } else {
    foreach port [get_lib_pins [get_full_name $cell]/*] {
      if {[get_property $port is_register_clock]} {
        lappend register_pins [get_name $port]
      } elseif {[get_property $port is_clock]} {
        lappend clock_pins [get_name $port]
      }
    }
    if {[get_property $cell is_clock_gate]} {
      set kind gate
    } elseif {[$master isBlock]} {
      # a memory's write clock has no check of its own in the library, but is a sink all the same
      set kind register
      set register_pins [concat $register_pins $clock_pins]
    } elseif {[llength $register_pins] || [get_property $cell is_sequential]} {
      set kind register
    } else {
      set kind logic
    }
  }
  dict set kinds $name [list $kind $clock_pins $register_pins]
  return [dict get $kinds $name]
}
set kinds [dict create]

# Walk the clock networks from the ports. A sink takes the domain of the clock unit that it is
# reached through. Registers on a bare port clock belong to the clock unit itself.
set divider u_clocks.u_cfg_divider.*
set domain_cells [list u_clocks.u_occ_core.* core u_clocks.u_occ_l1.* l1 $divider cfg]
set pending {}
foreach {port domain} {clk_core {} clk_l1 {} clk_mac mac clk_scan {}} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    give_up "no clock port $port"
  }
  lappend pending [list [$bterm getNet] $domain]
}
set visited [dict create]
set sinks [dict create]
set divider_found 0
while {[llength $pending]} {
  lassign [lindex $pending end] net domain
  set pending [lreplace $pending end end]
  if {[dict exists $visited "$net $domain"]} {
    continue
  }
  dict set visited "$net $domain" 1
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      dict set sinks "port [$bterm getName]" $domain 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    set pin [[$iterm getMTerm] getName]
    lassign [master_kind [$inst getMaster]] kind clock_pins register_pins
    set onward 0
    if {$kind eq "register" && [string match $divider $name] && $pin in $register_pins} {
      # the divider's register starts the cfg clock
      set onward 1
      set divider_found 1
    } elseif {$kind eq "register" && $pin in $register_pins} {
      dict set sinks "pin [$iterm getName]" $domain 1
    } elseif {$kind eq "gate"} {
      set onward [expr {$pin in $clock_pins}]
    } elseif {$kind eq "logic"} {
      set onward 1
    }
    set reached $domain
    foreach {pattern cell_domain} $domain_cells {
      if {[string match $pattern $name]} {
        set reached $cell_domain
      }
    }
    if {$onward} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] $reached]
        }
      }
    }
  }
}
if {!$divider_found} {
  give_up "the clk_cfg divider was not reached from clk_core"
}

# Keep the sinks behind exactly one clock unit
set clock_unit 0
set domain_sinks [dict create core {} l1 {} cfg {} mac {}]
dict for {sink reached} $sinks {
  set domains [lsearch -all -inline -not -exact [dict keys $reached] {}]
  if {[llength $domains] == 0} {
    incr clock_unit
  } elseif {[llength $domains] > 1} {
    give_up "[lindex $sink 1] is reached through [join $domains { and }]"
  } else {
    dict lappend domain_sinks [lindex $domains 0] $sink
  }

  # Only rising edges are timed, so refuse a sink that samples on a falling edge or is a latch
  if {[lindex $sink 0] eq "pin" && [llength $domains]} {
    set master [[[$block findITerm [lindex $sink 1]] getInst] getMaster]
    if {[regexp {^(DFFL|SDFL|DLL|DHL)} [$master getName]]} {
      give_up "[lindex $sink 1] of [$master getName] is not a rising-edge sink"
    }
  }
}
puts "measure_clocks: [dict size $sinks] clock sinks, $clock_unit of them on a bare port clock in the clock unit"

# Find the late latency at one sink for one clock. Only clock paths count, because in shift a port
# clock that is not a clock there carries a data arrival into the same pins.
proc sink_latency {sink clock_name} {
  global block
  lassign $sink kind name
  if {$kind eq "port"} {
    # The port's own generated clock stops the domain clock there, so time the pin that drives it
    set driver [[[$block findBTerm $name] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set pin [sta::db_to_sta_pin $driver]
  } else {
    set pin [sta::db_to_sta_pin [$block findITerm $name]]
  }
  set latency {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp { [\^v]max (\S+) ([\^v]) \(clock} [$path tag] -> name edge] || $name ne $clock_name} {
      continue
    }
    # an inverting path starts from the falling source edge
    set start 0.0
    if {$edge eq "v"} {
      set start [lindex [[sta::find_clock $clock_name] waveform] 1]
    }
    set arrival [expr {([$path arrival] - $start) * 1e12}]
    if {$latency eq "" || $arrival > $latency} {
      set latency $arrival
    }
  }
  $paths finish
  return $latency
}

# Print the latest sink's way from its port, a line a cell: the arrival at the cell's output, what
# the cell adds, and its place in um
proc breakdown {sink_name clock_name} {
  global block
  set dbu [expr {double([$block getDefUnits])}]
  set iterm [$block findITerm $sink_name]
  set steps {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set arrival [sink_latency [list pin [$driver getName]] $clock_name]
    if {$arrival eq ""} {
      break
    }
    set box [$inst getBBox]
    lappend steps [list [$inst getName] [[$inst getMaster] getName] [expr {[$box xCenter] / $dbu}] \
      [expr {[$box yCenter] / $dbu}] $arrival]
    # go up through the input that carries the latest arrival of this clock
    set next ""
    set latest ""
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      set value [sink_latency [list pin [$input getName]] $clock_name]
      if {$value ne "" && ($latest eq "" || $value > $latest)} {
        set latest $value
        set next $input
      }
    }
    if {$next eq ""} {
      break
    }
    set iterm $next
  }
  set before 0.0
  foreach step [lreverse $steps] {
    lassign $step name master x y arrival
    puts [format "       %7.1f %+6.1f  %-22s (%5.1f, %5.1f)  %s" $arrival [expr {$arrival - $before}] $master $x $y $name]
    set before $arrival
  }
}

# Measure each domain
set failures {}
puts [format "%-6s %-9s %6s %12s %12s %8s %11s %9s" domain clock sinks "earliest ps" "latest ps" "skew ps" "insertion" "skew"]
foreach domain {core l1 cfg mac} {
  lassign [dict get $modes $mode $domain] clock_name insertion_limit skew_limit
  set members [dict get $domain_sinks $domain]
  if {![llength $members]} {
    give_up "no sinks found in the $domain domain"
  }
  if {[sta::find_clock $clock_name] eq "NULL"} {
    give_up "$clock_name is not defined in $sdc"
  }
  set unclocked {}
  set first ""
  set last ""
  foreach sink $members {
    set latency [sink_latency $sink $clock_name]
    if {$latency eq ""} {
      lappend unclocked [lindex $sink 1]
      continue
    }
    if {$first eq "" || $latency < [lindex $first 0]} {
      set first [list $latency [lindex $sink 1]]
    }
    if {$last eq "" || $latency > [lindex $last 0]} {
      set last [list $latency [lindex $sink 1]]
    }
  }
  if {[llength $unclocked]} {
    give_up "$clock_name does not reach [llength $unclocked] $domain sinks, first [lindex $unclocked 0]"
  }

  # Skew is taken within the late analysis, so the OCV derate does not add to it
  set insertion [lindex $last 0]
  set skew [expr {$insertion - [lindex $first 0]}]
  set insertion_verdict -
  if {$insertion_limit ne "-"} {
    set insertion_verdict "<= $insertion_limit"
    if {$insertion > $insertion_limit} {
      set insertion_verdict "> $insertion_limit"
      lappend failures [list $domain insertion $insertion $insertion_limit]
    }
  }
  set skew_verdict -
  if {$skew_limit ne "-"} {
    set skew_verdict "<= $skew_limit"
    if {$skew > $skew_limit} {
      set skew_verdict "> $skew_limit"
      lappend failures [list $domain skew $skew $skew_limit]
    }
  }
  puts [format "%-6s %-9s %6d %12.1f %12.1f %8.1f %11s %9s" $domain $clock_name [llength $members] \
    [lindex $first 0] $insertion $skew $insertion_verdict $skew_verdict]
  puts "       earliest at [lindex $first 1]"
  puts "       latest at [lindex $last 1]"
  if {[lindex $last 1] ne "clk_cfg_out"} {
    breakdown [lindex $last 1] $clock_name
  }
}

# Give the verdict. Exit 3 means limits missed and nothing else wrong, so that a pending miss can
# be told apart from a measurement that failed.
if {$estimate} {
  foreach failure $failures {
    lassign $failure domain quantity value limit
    puts [format "measure_clocks: %s: %s %s %.1f ps at the tree stage, an estimate above the %d ps limit" \
      $mode $domain $quantity $value $limit]
  }
  puts "measure_clocks: $mode: tree-stage estimate, not judged"
  exit 0
}
foreach failure $failures {
  lassign $failure domain quantity value limit
  puts [format "measure_clocks: %s: %s %s %.1f ps over %d ps" $mode $domain $quantity $value $limit]
}
if {[llength $failures]} {
  puts "measure_clocks: FAIL, [llength $failures] limits missed"
  exit 3
}
puts "measure_clocks: PASS"
