# Synthesis of fhr_top

set out $::env(SYNTH_OUT)
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
set_thread_count $threads

# Read the slow corner, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef -library $lef
}

# Keep cells without a scan twin out of the netlist
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register of the source, in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate enabled registers with the integrated clock gate
set_clock_gating -min_bits 4

# Read the design
read_rtl -top $::env(SYNTH_TOP) -parameter LANES=$::env(SYNTH_LANES) {*}$::env(SYNTH_RTL)
link_design $::env(SYNTH_TOP)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Build, keeping the inner stages for the equivalence check
synthesize -stages $out/stages

# Write netlist and reports
write_netlist -flat $out/fhr_top.v
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 -format end > $out/timing.rpt
report_wns > $out/wns.rpt
report_tns >> $out/wns.rpt
