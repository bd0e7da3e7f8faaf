# Lyndenor-FHR uplink section reassembler: the specification's limits
kind = "block"
kit = "asap7"

# Ceiling on synthesized cells: twice the planned 84,000 placed cells
cells = 168000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Static IR analysis loads each macro with the specification's power
[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram_256x64 = 1.2
macro_mw.fakeregfile_32x46 = 0.8

# Clocks: setup uncertainty is 3% of each period, hold uncertainty 10 ps
[[timing.clock]]
name = ["clk_core"]
modes = ["func", "capture"]
period_ns = 0.7407
uncertainty_ns = [0.010, 0.0222]

[[timing.clock]]
name = ["clk_l1"]
modes = ["func", "capture"]
period_ns = 0.8333
uncertainty_ns = [0.010, 0.0250]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 1.4815
uncertainty_ns = [0.010, 0.0444]

# Forwarded configuration clock: clk_cfg in func, clk_scan in the test modes
[[timing.clock]]
name = ["clk_cfg_out"]
modes = ["func"]
period_ns = 1.4815
uncertainty_ns = [0.010, 0.0444]
optional = true

[[timing.clock]]
name = ["clk_cfg_out"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]
optional = true

[[timing.clock]]
name = ["clk_mac"]
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.010, 0.0768]

[[timing.clock]]
name = ["clk_scan"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# West: four ingress links on clk_mac (on clk_scan in capture)
[[timing.port]]
name = ["rx*"]
modes = ["func", "capture"]
input_ns = [0.0, 1.150]
output_ns = [0.0, 1.150]

# East: two L1 outputs on clk_l1
[[timing.port]]
name = ["l1_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# North: AXI4-Lite on clk_cfg (on clk_scan in capture)
[[timing.port]]
name = ["cfg_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.740]
output_ns = [0.0, 0.740]

# North: symbol strobe and slot count on clk_core
[[timing.port]]
name = ["sym_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.300]

# South: scan and OCC control, held to 40% of their clock's period
[[timing.port]]
name = ["scan_*", "occ_*", "test_*"]
modes = ["func", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# South: the resets in capture, which the tester changes on a falling clk_scan edge at the pins
[[timing.port]]
name = ["rst_*"]
modes = ["capture"]
input_ns = [0.0, 0.0]
against = "pin"

# Scan shift: every port against clk_scan
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Boundary drive and load, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput: PRBs a core cycle with the links offering more than the block takes
[[goal]]
figure = "bench_prb_per_cycle"
min = 0.49

# Four links at line rate with 6-bit mantissas are never back-pressured
[[goal]]
figure = "bench_rx_stall_cycles"
max = 0

# Outline fixed at RTL freeze: 273.024 x 436.860 um, sized for 66% utilization at 1.6:1
[[goal]]
figure = "die_area_um2"
max = 119274
