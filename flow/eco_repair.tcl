# Repair of each mode on the routed layout

foreach name {MODE ODB_IN LIBS FAST_LIBS DONT_USE_CELLS PLATFORM_DIR REPORTS_DIR RESULTS_DIR} {
  if {![info exists ::env($name)]} {
    puts "eco: $name is not set"
    exit 1
  }
}
set mode $::env(MODE)
if {$mode ni {func shift capture}} {
  puts "eco: no mode named '$mode'"
  exit 1
}
set flow_dir [file dirname [file normalize [info script]]]
set started [clock seconds]
if {[info exists ::env(ECO_THREADS)]} {
  set_thread_count $::env(ECO_THREADS)
} elseif {[info exists ::env(NUM_CORES)]} {
  set_thread_count $::env(NUM_CORES)
}

# Load both corners and the routed design
define_corners slow fast
foreach lib $::env(LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB_IN)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# Extract the routed wires with the platform's rules, as the final report does
proc extract_wires {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file join $::env(RESULTS_DIR) eco_$::mode.spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
}
extract_wires

# Time the mode from the tree's own arrivals
set ::clock_tree_built 1
set sdc [file join $flow_dir .. constraints $mode.sdc]
read_sdc $sdc
set_propagated_clock [all_clocks]
source [file join $flow_dir rc.tcl]

# Keep the mode's case analysis, to lift it while slew and load are judged
set case_lines {}
set sdc_file [open $sdc]
foreach line [split [read $sdc_file] "\n"] {
  if {[regexp {^\s*set_case_analysis\s} $line]} {
    lappend case_lines $line
  }
}
close $sdc_file

proc lift_case_analysis {} {
  foreach line $::case_lines {
    regexp {^\s*set_case_analysis\s+\S+\s+(.*)$} $line -> objects
    eval unset_case_analysis $objects
  }
}

proc restore_case_analysis {} {
  foreach line $::case_lines {
    eval $line
  }
}

# Count slew and load misses with the test controls free, as sign-off reads them. Case analysis
# gives a held net no slew at all, and the inverted test_mode that feeds the clock bypasses
# broke the slew limit unseen (INVx1 on 90 um of wire).
proc electrical_misses {} {
  lift_case_analysis
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  restore_case_analysis
  return $misses
}

proc report_slack {stage} {
  set worst {}
  foreach corner {slow fast} {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    puts [format "eco: %s %s %s: setup %.1f ps, hold %.1f ps" $::mode $stage $corner $setup $hold]
    if {![llength $worst]} {
      set worst [list $setup $hold]
    }
    set worst [list [expr {min([lindex $worst 0], $setup)}] [expr {min([lindex $worst 1], $hold)}]]
  }
  set file [file join $::env(REPORTS_DIR) eco_${::mode}_$stage.rpt]
  report_checks -path_delay min_max -corner slow -group_path_count 20 -format end > $file
  report_checks -path_delay min -corner fast -group_path_count 20 -format end >> $file
  return $worst
}

# Without an output, only check the mode, and stop the flow if an earlier repair broke it
if {![info exists ::env(ODB_OUT)]} {
  if {[tcl::mathfunc::min {*}[report_slack check]] < 0} {
    puts "eco: FAIL, $mode has paths that miss after the repairs"
    exit 1
  }
  set electrical [electrical_misses]
  puts "eco: $mode check: $electrical slew and load misses with the test controls free"
  if {$electrical > 0} {
    puts "eco: FAIL, $mode has slew or load misses after the repairs"
    exit 1
  }
  puts "eco: $mode setup and hold meet at both corners"
  exit
}
if {![info exists ::env(ODB_OUT)]} {
  puts "eco: ODB_OUT is not set"
  exit 1
}
lassign [report_slack before] setup hold
set electrical [electrical_misses]
puts "eco: $mode before: $electrical slew and load misses with the test controls free"

# In shift the outputs timed against clk_scan's mean arrival get 18 ps more hold margin while the
# repair runs. On release 1.6's layout the flow read the L1 outputs' hold at FF +10.9 ps and
# sign-off -2.4 ps, 13.3 ps apart, and the margin adds a third to that.
set shift_port_margin 18
set shift_ports {}
foreach port [all_outputs] {
  if {[get_name $port] ne "clk_cfg_out" && ![string match cfg_* [get_name $port]]} {
    lappend shift_ports $port
  }
}

# Repair in rounds until the mode meets on its own wires, hold with the flow's own margin of
# 10 ps, because sign-off read the scan_in heads up to 7 ps worse than this timer
set hold_margin 10
set filler_masters {}
for {set round 1} {$round <= 3 && ($setup < 0 || $hold < $hold_margin || $electrical > 0)} {incr round} {
  # Note each cell's master and place, so that the nets of changed cells can be found later
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      if {[$master getName] ni $filler_masters} {
        lappend filler_masters [$master getName]
      }
      continue
    }
    dict set cells_before [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }

  # Free the rows, and let the global router follow the edits
  remove_fillers
  source [file join $flow_dir fastroute.tcl]
  global_route -start_incremental

  # In shift the L1 registers get clk_scan over 480 um of wire from the south edge, through
  # repeaters that were sized as data buffers because clk_scan is constant in the flow's
  # constraints. That puts them 180 ps behind the other shift registers. Hold buffers on their
  # port paths (l1_P_tready into the register files' read enables) cost 26 ps more than the
  # functional setup slack there, so strengthen the repeaters that feed the L1 scan gate alone.
  if {$mode eq "shift" && $round == 1} {
    set net [[$block findITerm u_clocks.u_occ_l1.u_scan_gate.u_icg/CLK] getNet]
    while {[llength [$net getITerms]] == 2 && [set driver [$net getFirstOutput]] ne "NULL"} {
      set repeater [$driver getInst]
      if {![string match BUF* [[$repeater getMaster] getName]] || [$repeater isDoNotTouch]} {
        break
      }
      puts "eco: shift: [$repeater getName] [[$repeater getMaster] getName] to BUFx12f_ASAP7_75t_SL"
      replace_cell [get_cells [$repeater getName]] BUFx12f_ASAP7_75t_SL
      set net [[$repeater findITerm A] getNet]
    }
  }

  # Repair with buffers and sizes only, so that no net is taken apart. The hold margin goes onto
  # the hold uncertainty (10 ps in every mode's SDC) while the repair runs, which aims just under
  # zero: given as -hold_margin, the router's repair also pads every end that meets the margin
  # narrowly, and took 6,433 buffers for 67 ends in shift.
  # Aim setup 5 ps past zero, because the repairs of the other modes follow and their hold cells
  # can take a few picoseconds from the same paths (an L1 output port in one layout)
  # Repair slew and load first, with a 10% margin, since sign-off extracts the wires anew
  if {$electrical > 0} {
    lift_case_analysis
    repair_design -slew_margin 10 -cap_margin 10
    restore_case_analysis
  }
  if {$mode in {func capture}} {
    repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
  }
  set_clock_uncertainty -hold [expr {10 + $hold_margin}] [all_clocks]
  if {$mode eq "shift"} {
    set_output_delay {*}[at_mean_arrival clk_scan] -min [expr {-$shift_port_margin}] $shift_ports
  }
  repair_timing -hold -hold_margin -0.001 -verbose
  if {$mode eq "shift"} {
    set_output_delay {*}[at_mean_arrival clk_scan] -min 0 $shift_ports
  }
  set_clock_uncertainty -hold 10 [all_clocks]
  detailed_placement
  check_placement -verbose

  # Collect the nets of new, resized and moved cells
  set touched [dict create]
  set added 0
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells_before $name]} {
      incr added
    } elseif {[dict get $cells_before $name] ne $now} {
      incr changed
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  puts "eco: $mode round $round: $added cells added, $changed resized or moved, [dict size $touched] nets to route again"

  # Take the old wires off the touched nets and route them again
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_${mode}_congestion.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_${mode}_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  puts "eco: $mode round $round: router violations $violations"

  # Fill the rows again and tie the new cells' supplies
  filler_placement $filler_masters
  global_connect
  check_placement

  # Time the result on its own wires
  extract_wires
  lassign [report_slack "round$round"] setup hold
  set electrical [electrical_misses]
  puts "eco: $mode round $round: $electrical slew and load misses with the test controls free"
}

if {$setup < 0 || $hold < 0 || $electrical > 0} {
  puts "eco: FAIL, $mode still misses after [expr {$round - 1}] rounds"
  exit 1
}
if {$hold < $hold_margin} {
  puts [format "eco: %s: hold %.1f ps, inside the %d ps margin" $mode $hold $hold_margin]
}
if {[info exists violations] && $violations > 0} {
  puts "eco: FAIL, the router left $violations violations"
  exit 1
}
write_db $::env(ODB_OUT)
puts "eco: $mode: wrote [file tail $::env(ODB_OUT)] in [expr {[clock seconds] - $started}] s"
