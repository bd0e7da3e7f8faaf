# Functional mode

# Clocks
create_clock -name clk_core -period 740.7 [get_ports clk_core]
create_clock -name clk_l1 -period 833.3 [get_ports clk_l1]
create_clock -name clk_mac -period 2560 [get_ports clk_mac]

# Take clk_cfg at the output of the test mux, the first cell with more than one input on the way
# back from clk_cfg_out. Defined at the divider register, it stops the tree builder; defined at a
# buffer that the tree builder puts ahead of the inverter after the register, it reaches the
# registers inverted and its edges no longer match clk_cfg_out.
set divider_out {}
set net [get_nets clk_cfg_out]
for {set depth 0} {$depth < 32 && ![llength $divider_out]} {incr depth} {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    break
  }
  set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
  if {[llength $inputs] > 1} {
    set divider_out $driver
  } else {
    set net [get_nets -of_objects $inputs]
  }
}
create_generated_clock -name clk_cfg -source [get_ports clk_core] -master_clock clk_core -divide_by 2 $divider_out

# The chip clocks its configuration master from this port
create_generated_clock -name clk_cfg_out -source $divider_out -master_clock clk_cfg -combinational \
  [get_ports clk_cfg_out]

# Uncertainty
set_clock_uncertainty -setup 22.2 [get_clocks clk_core]
set_clock_uncertainty -setup 25.0 [get_clocks clk_l1]
set_clock_uncertainty -setup 44.4 [get_clocks {clk_cfg clk_cfg_out}]
set_clock_uncertainty -setup 76.8 [get_clocks clk_mac]
set_clock_uncertainty -hold 10 [all_clocks]

# Hold the test controls at their functional values
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
# The tester holds clk_scan low outside the test modes
set_case_analysis 0 [get_ports clk_scan]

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

# West links on clk_mac
set rx_in [get_ports {rx*_tdata[*] rx*_tkeep[*] rx*_tlast rx*_tvalid}]
set_input_delay {*}[at_mean_arrival clk_mac] -max 1150 $rx_in
set_input_delay {*}[at_mean_arrival clk_mac] -min 0 $rx_in
set_output_delay {*}[at_mean_arrival clk_mac] -max 1150 [get_ports rx*_tready]
set_output_delay {*}[at_mean_arrival clk_mac] -min 0 [get_ports rx*_tready]

# East L1 ports on clk_l1
set l1_out [get_ports {l1_*_tdata[*] l1_*_tuser[*] l1_*_tlast l1_*_tvalid}]
set_output_delay {*}[at_mean_arrival clk_l1] -max 375 $l1_out
set_output_delay {*}[at_mean_arrival clk_l1] -min 0 $l1_out
set_input_delay {*}[at_mean_arrival clk_l1] -max 375 [get_ports l1_*_tready]
set_input_delay {*}[at_mean_arrival clk_l1] -min 0 [get_ports l1_*_tready]

# North configuration port, timed at the forwarded clock's own pin
set cfg_in [get_ports -filter "direction == input" cfg_*]
set cfg_out [get_ports -filter "direction == output" cfg_*]
set_input_delay -clock clk_cfg_out -max 740 $cfg_in
set_input_delay -clock clk_cfg_out -min 0 $cfg_in
set_output_delay -clock clk_cfg_out -max 740 $cfg_out
set_output_delay -clock clk_cfg_out -min 0 $cfg_out
# The handshake outputs are gated by a clk_core register that changes only on the edges where
# clk_cfg rises or is held, so it has a whole clk_cfg period to the port, as the slave's own
# registers have. The testbench asserts that it never changes on an edge where clk_cfg falls.
set_multicycle_path -setup 2 -start -from [get_clocks clk_core] \
  -to [get_ports {cfg_awready cfg_wready cfg_bvalid cfg_arready cfg_rvalid}]
# Its hold is checked against the clk_cfg_out edge at which it changes
set_multicycle_path -hold 1 -start -from [get_clocks clk_core] \
  -to [get_ports {cfg_awready cfg_wready cfg_bvalid cfg_arready cfg_rvalid}]

# North symbol timing on clk_core
set_input_delay {*}[at_mean_arrival clk_core] -max 300 [get_ports sym_*]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports sym_*]

# South scan ports, on clk_core, which runs the chains at speed in capture
set test_in [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}[at_mean_arrival clk_core] -max 296.3 $test_in
set_input_delay {*}[at_mean_arrival clk_core] -min 0 $test_in
set_output_delay {*}[at_mean_arrival clk_core] -max 296.3 [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports scan_out*]
# Each scan output carries its chain's last register, which the tester samples only in shift, on
# clk_scan; in functional mode the port has no timing
set_false_path -to [get_ports scan_out*]
# The scan flops' SI pins take data only while scan_en is 1. The kit's scan flop keeps a check on
# SI that no case analysis turns off, so functional timing drops the scan paths here.
set scan_inputs [get_pins -quiet -hierarchical */SI]
if {[llength $scan_inputs]} {
  # scan_in reaches only the first scan input of each chain, which may lie in another domain:
  # bound those to a clk_scan period and drop the rest, past every buffer that the repairs add
  set heads [dict create]
  set nets [get_nets -quiet {scan_in[*]}]
  for {set depth 0} {[llength $nets]} {incr depth} {
    if {$depth > 1000} {
      error "scan_in nets do not end on scan inputs after 1000 cells"
    }
    set next {}
    foreach pin [get_pins -of_objects $nets -filter "direction == input"] {
      if {[get_name $pin] eq "SI"} {
        dict set heads [get_full_name $pin] 1
      } else {
        foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
          lappend next [get_nets -of_objects $output]
        }
      }
    }
    set nets $next
  }
  set chain_heads [get_pins [dict keys $heads]]
  set chain_links {}
  foreach pin $scan_inputs {
    if {![dict exists $heads [get_full_name $pin]]} {
      lappend chain_links $pin
    }
  }
  set_false_path -to $chain_links
  set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_in*] -to $chain_heads
  set_false_path -hold -from [get_ports scan_in*] -to $chain_heads
}

# Resets are asserted at any time and released through a synchronizer in each domain they clear: bound
# each to a period of its fastest domain so that every synchronizer releases in the same cycle.
set_max_delay -ignore_clock_latency 740 -from [get_ports {rst_core_n rst_cfg_n}]
set_max_delay -ignore_clock_latency 740 -from [get_ports rst_mac_n]
set_max_delay -ignore_clock_latency 740 -from [get_ports rst_l1_n]
# Hold is not checked on an asynchronous reset
set_false_path -hold -from [get_ports {rst_core_n rst_l1_n rst_mac_n rst_cfg_n}]

# occ_trigger comes from the tester and is synchronized inside each OCC
set_max_delay -ignore_clock_latency 740 -from [get_ports occ_trigger]
# Hold is not checked on an input into a synchronizer
set_false_path -hold -from [get_ports occ_trigger]

# Link FIFOs cross from clk_mac into clk_core through Gray pointers and synchronizers; the bound keeps
# a pointer's bits within one core cycle of each other.
set_max_delay -ignore_clock_latency 740 -from [get_clocks clk_mac] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 740 -from [get_clocks clk_core] -to [get_clocks clk_mac]
# Hold is not checked across the link FIFOs
set_false_path -hold -from [get_clocks clk_mac] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_mac]

# L1 FIFOs cross between clk_core and clk_l1 the same way
set_max_delay -ignore_clock_latency 740 -from [get_clocks clk_core] -to [get_clocks clk_l1]
set_max_delay -ignore_clock_latency 740 -from [get_clocks clk_l1] -to [get_clocks clk_core]
# Hold is not checked across the L1 FIFOs
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_l1]
set_false_path -hold -from [get_clocks clk_l1] -to [get_clocks clk_core]
