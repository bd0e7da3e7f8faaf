# At-speed capture mode

# Clocks: core and L1 at speed through their OCCs, the link and configuration domains on clk_scan
create_clock -name clk_core -period 740.7 [get_ports clk_core]
create_clock -name clk_l1 -period 833.3 [get_ports clk_l1]
create_clock -name clk_scan -period 10000 [get_ports clk_scan]

# The configuration master runs from this port, on clk_scan through the static test mux
create_generated_clock -name clk_cfg_out -source [get_ports clk_scan] -master_clock clk_scan \
  -combinational [get_ports clk_cfg_out]

# Uncertainty
set_clock_uncertainty -setup 22.2 [get_clocks clk_core]
set_clock_uncertainty -setup 25.0 [get_clocks clk_l1]
set_clock_uncertainty -setup 300 [get_clocks {clk_scan clk_cfg_out}]
set_clock_uncertainty -hold 10 [all_clocks]

# Capture: test muxes on clk_scan, OCCs on their PLL clocks
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The link clock stops while test_mode puts its domain on clk_scan
set_case_analysis 0 [get_ports clk_mac]

# The OCCs hold their scan gates shut while scan_en is 0, but OpenSTA still passes clk_scan through
# a gate whose enable is constant: disable the gates' clock arcs so that the core and L1 registers see
# only their PLL clocks.
set_disable_timing -from CLK -to GCLK [get_cells {u_clocks.u_occ_core.u_scan_gate.u_icg u_clocks.u_occ_l1.u_scan_gate.u_icg}]

# The scan flops' SI pins take data only while scan_en is 1. The kit's scan flop keeps a check on
# SI that no case analysis turns off, so capture timing drops the scan paths here.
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

# Each scan output carries its chain's last register, which the tester samples only in shift
set_false_path -to [get_ports scan_out*]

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

# West links on clk_scan
set rx_in [get_ports {rx*_tdata[*] rx*_tkeep[*] rx*_tlast rx*_tvalid}]
set_input_delay {*}[at_mean_arrival clk_scan] -max 1150 $rx_in
set_input_delay {*}[at_mean_arrival clk_scan] -min 0 $rx_in
set_output_delay {*}[at_mean_arrival clk_scan] -max 1150 [get_ports rx*_tready]
set_output_delay {*}[at_mean_arrival clk_scan] -min 0 [get_ports rx*_tready]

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

# North symbol timing on clk_core
set_input_delay {*}[at_mean_arrival clk_core] -max 300 [get_ports sym_*]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports sym_*]

# South test ports on clk_scan
set test_in [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}[at_mean_arrival clk_scan] -max 4000 $test_in
set_input_delay {*}[at_mean_arrival clk_scan] -min 0 $test_in
set_output_delay {*}[at_mean_arrival clk_scan] -max 4000 [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival clk_scan] -min 0 [get_ports scan_out*]

# occ_trigger comes from the tester and is synchronized inside each OCC
set_max_delay -ignore_clock_latency 740 -from [get_ports occ_trigger]
# Hold is not checked on an input into a synchronizer
set_false_path -hold -from [get_ports occ_trigger]

# Resets on the falling clk_scan edge. test_mode takes each reset past its synchronizers, so the
# tester drives the registers' resets directly, and the link and configuration registers capture on
# the rising clk_scan edges. The delay counts from the clk_scan pin, where the tester sets both
# edges, because the bound toward the at-speed clocks below includes it.
set_input_delay -clock clk_scan -clock_fall -max 0 [get_ports {rst_core_n rst_l1_n rst_mac_n rst_cfg_n}]
set_input_delay -clock clk_scan -clock_fall -min 0 [get_ports {rst_core_n rst_l1_n rst_mac_n rst_cfg_n}]

# In capture a reset goes from the tester straight to the core and L1 registers, a crossing from
# clk_scan that is not captured at speed. The tester changes a reset on the falling clk_scan edge
# before the rising edge that raises occ_trigger at the latest, and the first OCC pulse comes three
# fast cycles after the edge at which the trigger's first synchronizer stage takes it. One core
# period bounds the resets as it bounds the other crossings from clk_scan.
set_max_delay -ignore_clock_latency 740 -from [get_ports {rst_core_n rst_l1_n rst_mac_n rst_cfg_n}] \
  -to [get_clocks {clk_core clk_l1}]
# Through the bypass a reset also reaches the L1 valid outputs without a register. Whatever takes
# them outside captures on the rising clk_scan edge half a period after the change at the earliest,
# or on clk_l1 pulses that come later still, so half a clk_scan period bounds these paths.
set_max_delay -ignore_clock_latency 5000 -from [get_ports {rst_core_n rst_l1_n rst_mac_n rst_cfg_n}] \
  -to [get_ports {l1_0_tvalid l1_1_tvalid}]
# Hold is not checked from the resets into the core and L1 registers and outputs. The tester never
# changes a reset on the falling clk_scan edge that follows the trigger, so the next change comes
# 15 ns after the trigger, when both pulses have passed.
set_false_path -hold -from [get_ports {rst_core_n rst_l1_n rst_mac_n rst_cfg_n}] -to [get_clocks {clk_core clk_l1}]

# Paths between clk_scan and the at-speed clocks are not captured at speed: the link and configuration
# domains meet the core and L1 domains here. Bound them to a core period, as in
# functional mode.
set_max_delay -ignore_clock_latency 740 -from [get_clocks {clk_scan clk_cfg_out}] -to [get_clocks {clk_core clk_l1}]
set_max_delay -ignore_clock_latency 740 -from [get_clocks {clk_core clk_l1}] -to [get_clocks {clk_scan clk_cfg_out}]
# Hold is not checked between clk_scan and the at-speed clocks
set_false_path -hold -from [get_clocks {clk_scan clk_cfg_out}] -to [get_clocks {clk_core clk_l1}]
set_false_path -hold -from [get_clocks {clk_core clk_l1}] -to [get_clocks {clk_scan clk_cfg_out}]

# The L1 FIFOs cross between clk_core and clk_l1 through Gray pointers and synchronizers, which are
# not captured at speed either
set_max_delay -ignore_clock_latency 740 -from [get_clocks clk_core] -to [get_clocks clk_l1]
set_max_delay -ignore_clock_latency 740 -from [get_clocks clk_l1] -to [get_clocks clk_core]
# Hold is not checked across the L1 FIFOs
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_l1]
set_false_path -hold -from [get_clocks clk_l1] -to [get_clocks clk_core]
