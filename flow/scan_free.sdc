
# Layout only: scan enable left free, so that the chains' shift paths get hold repair. It changes
# only while clk_scan is held low, so it has no timing of its own.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
# The chains shift on clk_scan at 10 ns, so only their hold is repaired at the functional clocks:
# the functional constraints drop the scan paths, and here they come back for hold
set scan_inputs [get_pins -quiet -hierarchical */SI]
if {[llength $scan_inputs]} {
  unset_path_exceptions -to $scan_inputs
  set_false_path -setup -to $scan_inputs
}
