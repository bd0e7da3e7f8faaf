# Scan shift mode

# Clocks
create_clock -name clk_scan -period 10000 [get_ports clk_scan]

# The chip's PLL clocks run in shift too. Only the OCC controls, the divider and the
# configuration reset synchronizer sit on them, and they hold the OCC switch while the
# tester shifts.
create_clock -name clk_core -period 740.7 [get_ports clk_core]
create_clock -name clk_l1 -period 833.3 [get_ports clk_l1]
set_clock_uncertainty -setup 22.2 [get_clocks clk_core]
set_clock_uncertainty -setup 25.0 [get_clocks clk_l1]

# The configuration master runs from this port, on clk_scan through the static test mux
create_generated_clock -name clk_cfg_out -source [get_ports clk_scan] -master_clock clk_scan \
  -combinational [get_ports clk_cfg_out]

# Uncertainty
set_clock_uncertainty -setup 300 [get_clocks {clk_scan clk_cfg_out}]
set_clock_uncertainty -hold 10 [all_clocks]

# Shift: both OCCs and the static test muxes select clk_scan
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The link clock stops while test_mode puts its domain on clk_scan
set_case_analysis 0 [get_ports clk_mac]

# The OCCs hold their fast gates shut while scan_en is 1, but OpenSTA still passes the PLL clocks
# through a gate whose enable is not constant: disable the gates' clock arcs so that the core and
# L1 registers see clk_scan alone.
set_disable_timing -from CLK -to GCLK [get_cells {u_clocks.u_occ_core.u_fast_gate.u_icg u_clocks.u_occ_l1.u_fast_gate.u_icg}]

# The scan gates' enables come from the fast clocks' registers. They change only while the tester
# holds clk_scan low at the switch into shift, and stay constant while it shifts: bound them to a
# clk_scan period.
set scan_gate_enables [get_pins {u_clocks.u_occ_core.u_scan_gate.u_icg/ENA u_clocks.u_occ_l1.u_scan_gate.u_icg/ENA}]
set_max_delay -ignore_clock_latency 10000 -to $scan_gate_enables
set_false_path -hold -to $scan_gate_enables

# test_mode selects clk_scan at the configuration clock's test mux, so the divider's output reaches
# no register in shift; stopping it there also drops a gating check of clk_scan against it
set_disable_timing -from CLK -to QN [get_cells u_clocks.u_cfg_divider.clk_div*]

# Every scan flop takes SI while scan_en is 1. The kit's scan flop keeps a check on D that no case
# analysis turns off, so shift timing drops the scan flops' D pins and keeps the chains.
# Gates with an input named D are passed by; the kit's registers and latches are named DFF, ASYNC_DFF,
# DHL and DLL.
set scan_data {}
set clock_unit_data {}
foreach pin [get_pins -hierarchical */D] {
  set cell [get_cells -of_objects $pin]
  if {[string match SDF* [get_property $cell ref_name]]} {
    lappend scan_data $pin
  } elseif {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} [get_property $cell ref_name]]} {
    lappend clock_unit_data $pin
  }
}
set_false_path -to $scan_data

# The clock unit's registers are not scanned. Their synchronizers sample the tester's inputs and
# the other domains, which hold still while the chains shift: bound them to a clk_scan period.
set_max_delay -ignore_clock_latency 10000 -to $clock_unit_data
set_false_path -hold -to $clock_unit_data

# Boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have a typical view only
set macros [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_32x46}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

source /opt/signoff/sdc.tcl

# Configuration port, timed at the forwarded clock's own pin
set cfg_in [get_ports -filter "direction == input" cfg_*]
set cfg_out [get_ports -filter "direction == output" cfg_*]
set_input_delay -clock clk_cfg_out -max 4000 $cfg_in
set_input_delay -clock clk_cfg_out -min 0 $cfg_in
set_output_delay -clock clk_cfg_out -max 4000 $cfg_out
set_output_delay -clock clk_cfg_out -min 0 $cfg_out

# Every other port on clk_scan, resets included: test_mode takes them past their synchronizers
set inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {clk_scan clk_core clk_l1 clk_mac} && ![string match cfg_* [get_name $port]]} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {[get_name $port] ne "clk_cfg_out" && ![string match cfg_* [get_name $port]]} {
    lappend outputs $port
  }
}
set_input_delay {*}[at_mean_arrival clk_scan] -max 4000 $inputs
set_input_delay {*}[at_mean_arrival clk_scan] -min 0 $inputs
set_output_delay {*}[at_mean_arrival clk_scan] -max 4000 $outputs
set_output_delay {*}[at_mean_arrival clk_scan] -min 0 $outputs
