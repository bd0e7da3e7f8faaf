# Hand-off views

foreach name {ODB LIBS VIEW OUT} {
  if {![info exists ::env($name)]} {
    puts "views: $name is not set"
    exit 1
  }
}
set flow_dir [file dirname [file normalize [info script]]]
set out $::env(OUT)

# Read the corner's cells; the layout view takes the slow ones
set corner SS
if {$::env(VIEW) ne "layout"} {
  set corner $::env(VIEW)
}
foreach lib $::env(LIBS) {
  read_liberty [string map [list _SS_nldm_ _${corner}_nldm_] $lib]
}
read_db $::env(ODB)

# Write the abstract and the netlists
if {$::env(VIEW) eq "layout"} {
  write_abstract_lef -bloat_occupied_layers $out/fhr_top.lef
  write_verilog $out/fhr_top.v
  write_verilog -include_pwr_gnd $out/fhr_top.pg.v
  puts "views: fhr_top.lef, fhr_top.v, fhr_top.pg.v"
  exit 0
}

# Time one corner alone: with several loaded, the fast view takes the slow corner's clock to
# output. The board's drivers, loads and port budgets stay out of the model, because the
# integrating level supplies its own.
proc set_driving_cell {args} {}
proc set_load {args} {}
proc set_input_delay {args} {}
proc set_output_delay {args} {}
read_sdc [file join $flow_dir .. constraints func.sdc]
set_propagated_clock [all_clocks]
source [file join $flow_dir rc.tcl]
read_spef $::env(SPEF)

write_timing_model -library_name fhr_top_$corner $out/fhr_top_$corner.lib
puts "views: fhr_top_$corner.lib from the functional constraints"
