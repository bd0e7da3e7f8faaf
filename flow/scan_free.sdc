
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
# The gate that qualifies scan_en with test_mode would hold the scan enable at 0 under the
# functional case analysis, and repair would then neither buffer it nor see its slew. Its test_mode
# input is held at 1 instead, so that its output follows the free scan_en.
set gate_input [get_pins -quiet scan_en_gate/B]
if {[llength $gate_input]} {
  set_case_analysis 1 $gate_input
}
