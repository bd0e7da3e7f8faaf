# Endpoint slack of one mode

foreach name {MODE ODB_IN LIBS FAST_LIBS PLATFORM_DIR SLACK_DIR} {
  if {![info exists ::env($name)]} {
    puts "slack: $name is not set"
    exit 1
  }
}
set mode $::env(MODE)
if {$mode ni {func shift capture}} {
  puts "slack: no mode named '$mode'"
  exit 1
}
set parasitics extracted
if {[info exists ::env(PARASITICS)]} {
  set parasitics $::env(PARASITICS)
}
if {$parasitics ni {extracted spef global_routing placement}} {
  puts "slack: no parasitics named '$parasitics'"
  exit 1
}
set flow_dir [file dirname [file normalize [info script]]]
set started [clock seconds]
set threads 2
if {[info exists ::env(NUM_CORES)]} {
  set threads $::env(NUM_CORES)
}
set_thread_count $threads
file mkdir $::env(SLACK_DIR)

# Load both corners and the design
define_corners slow fast
foreach lib $::env(LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB_IN)
puts "slack: $mode: loaded [file tail $::env(ODB_IN)] in [expr {[clock seconds] - $started}] s"

# Extract the routed wires with the platform's rules, as the routed repairs do
if {$parasitics eq "extracted"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file join $::env(SLACK_DIR) ${mode}.spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
  puts "slack: $mode: extracted in [expr {[clock seconds] - $started}] s"
}

# Or read another extraction of the same layout
if {$parasitics eq "spef"} {
  if {![info exists ::env(SPEF_FILE)]} {
    puts "slack: SPEF_FILE is not set"
    exit 1
  }
  read_spef $::env(SPEF_FILE)
  puts "slack: $mode: read [file tail $::env(SPEF_FILE)] in [expr {[clock seconds] - $started}] s"
}

# Time the mode from the tree's own arrivals
set ::clock_tree_built 1
read_sdc [file join $flow_dir .. constraints $mode.sdc]
set_propagated_clock [all_clocks]
source [file join $flow_dir rc.tcl]

# Estimate the wires as the earlier repairs do. The routed layout is routed again globally, and
# overflow is allowed, so that the estimate never stops on it.
if {$parasitics eq "global_routing"} {
  source [file join $flow_dir fastroute.tcl]
  global_route -allow_congestion
  estimate_parasitics -global_routing
} elseif {$parasitics eq "placement"} {
  estimate_parasitics -placement
}

# Write the worst path to every endpoint, per corner and check
set path [file join $::env(SLACK_DIR) ${mode}.tsv]
set out [open $path.new w]
puts $out [join {kind corner side role port slack_ps endpoint startpoint cell} \t]
set rows 0
foreach corner {slow fast} {
  foreach side {max min} {
    set ends [find_timing_paths -corner $corner -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
    foreach end $ends {
      set pin [$end pin]
      set port [$pin is_top_level_port]
      set cell port
      if {!$port} {
        set cell [[[$pin instance] cell] name]
      }
      puts $out [join [list slack $corner $side [$end check_role] $port [format %.4f [expr {[$end slack] * 1e12}]] \
        [get_full_name $pin] [get_full_name [get_property $end startpoint]] $cell] \t]
      incr rows
    }
    puts $out [join [list worst $corner $side [format %.4f [worst_slack -$side -corner $corner]]] \t]
    puts [format "slack: %s %s %s: %d endpoints, worst %.1f ps, %d s" $mode $corner $side [llength $ends] \
      [worst_slack -$side -corner $corner] [expr {[clock seconds] - $started}]]
  }
}
puts $out [join [list end $rows] \t]
close $out
file rename -force $path.new $path
puts "slack: $mode: wrote $rows rows to $path in [expr {[clock seconds] - $started}] s"
