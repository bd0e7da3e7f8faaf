# Hand-off views

foreach name {ODB LIBS VIEW OUT} {
  if {![info exists ::env($name)]} {
    puts "views: $name is not set"
    exit 1
  }
}
set flow_dir [file dirname [file normalize [info script]]]
set out $::env(OUT)
set view $::env(VIEW)

# Read the corner's cells; the layout and constraint views take the slow ones
set corner SS
if {$view in {SS TT FF}} {
  set corner $view
}
foreach lib $::env(LIBS) {
  read_liberty [string map [list _SS_nldm_ _${corner}_nldm_] $lib]
}
read_db $::env(ODB)
set top [[ord::get_db_block] getName]

# Write the abstract and the netlists
if {$view eq "layout"} {
  write_abstract_lef -bloat_occupied_layers $out/$top.lef
  write_verilog $out/$top.v
  write_verilog -include_pwr_gnd $out/$top.pg.v
  puts "views: $top.lef, $top.v, $top.pg.v"
  exit 0
}

source [file join $flow_dir rc.tcl]
read_spef $::env(SPEF)

# Write one mode's constraints with every value resolved. The port budgets count from the tree's
# mean arrival, so they are read with the tree marked as built, as sign-off reads them.
if {$view in {func shift capture}} {
  set sdc [file join $flow_dir .. constraints $view.sdc]
  if {[info exists ::env(SDC)]} {
    set sdc $::env(SDC)
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $out/$view.sdc

  # Refuse a file that still reads another
  set written [open $out/$view.sdc]
  set lines [split [read $written] "\n"]
  close $written
  foreach line $lines {
    if {[regexp {^\s*source\s} $line]} {
      puts "views: $view.sdc still sources a file: $line"
      exit 1
    }
  }
  puts "views: $view.sdc from [file tail $sdc]"
  exit 0
}

# Time one corner alone: with several loaded, the fast view takes the slow corner's clock to
# output. The board's drivers, loads and port budgets stay out of the model, because the
# integrating level supplies its own.
proc set_driving_cell {args} {}
proc set_load {args} {}
proc set_input_delay {args} {}
proc set_output_delay {args} {}
set sdc [file join $flow_dir .. constraints func.sdc]
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
}
read_sdc $sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib
puts "views: ${top}_$corner.lib from [file tail $sdc]"
