include = ["signoff/fhr.limits.toml", "signoff/fhr.bumps.toml"]
design = "design.json"

# The layout checks read $build/$layout.def: the routed "final" layout, or "placed" for the
# checks that CI runs on the placed design
[vars]
build = "build/flow"
layout = "final"

[files]
synth = "$build/synth/fhr_top.v"
def = "$build/$layout.def"
gds = "$build/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# The PLL clocks also run in scan shift, where they clock only the OCC controls, the
# clk_cfg divider, the configuration reset synchronizer and its copy for the AXI4-Lite port
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 0.7407
uncertainty_ns = [0.010, 0.0222]

[[timing.clock]]
name = ["clk_l1"]
modes = ["shift"]
period_ns = 0.8333
uncertainty_ns = [0.010, 0.0250]

# The AXI4-Lite port's reset gate samples the clk_cfg divider, so it runs on the divider's small
# tree ahead of the core registers, and it reaches the port with a whole clk_cfg period
[[timing.offset]]
name = ["u_clocks.cfg_port_hold*"]
reason = "the reset gate of the AXI4-Lite handshakes is clocked on the clk_cfg divider's own small clk_core tree, since it samples the divider, and its path to the port has a whole clk_cfg period"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the test enable of the inferred clock gates are wired after the floorplan, and the chains are stitched after placement"

# Resets are released through a synchronizer in each domain that they clear
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_l1_n", "rst_mac_n", "rst_cfg_n"]
modes = ["func"]
stages = 3
reason = "released through a three-stage synchronizer in every domain that the reset clears"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_l1_n", "rst_mac_n", "rst_cfg_n"]
modes = ["shift", "capture"]
reason = "test_mode takes each reset past its synchronizers, so the tester drives the registers' resets directly"

[[crossing]]
scheme = "synchroniser"
from = ["occ_trigger"]
reason = "the tester's capture trigger, synchronized into clk_core and clk_l1 inside each OCC"

# Gray pointers of the link and L1 FIFOs, and the phase bits of the crossing resets
[[crossing]]
scheme = "synchroniser"
from = ["g_ingress[*].u_ingress.u_cplane_fifo.read_gray", "g_ingress[*].u_ingress.u_cplane_fifo.write_gray",
        "g_ingress[*].u_ingress.u_uplane_fifo_even.read_gray", "g_ingress[*].u_ingress.u_uplane_fifo_even.write_gray",
        "g_ingress[*].u_ingress.u_uplane_fifo_odd.read_gray", "g_ingress[*].u_ingress.u_uplane_fifo_odd.write_gray",
        "g_l1[*].u_l1_out.read_gray", "g_l1[*].u_l1_out.write_gray",
        "g_l1[*].u_l1_out.tag_read_gray", "g_l1[*].u_l1_out.tag_write_gray",
        "u_clocks.u_l1_xing.u_side_a.phase", "u_clocks.u_l1_xing.u_side_b.phase",
        "u_clocks.u_mac_xing.u_side_a.phase", "u_clocks.u_mac_xing.u_side_b.phase"]
reason = "Gray-coded FIFO pointers and reset phase bits, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["g_ingress[*].u_ingress.u_cplane_fifo.g_row[*].row_data", "g_ingress[*].u_ingress.u_uplane_fifo_even.g_row[*].row_data",
        "g_ingress[*].u_ingress.u_uplane_fifo_odd.g_row[*].row_data"]
to = ["g_ingress[*].u_ingress.u_cplane_fifo.out_data_n", "g_ingress[*].u_ingress.u_uplane_fifo_even.out_data_n",
      "g_ingress[*].u_ingress.u_uplane_fifo_odd.out_data_n"]
reason = "FIFO rows, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["g_l1[*].u_l1_out.g_tag[*].tag_row"]
to = ["l1_0_tuser", "l1_1_tuser"]
reason = "tile tags, read only once the synchronized tag write pointer shows them written"

# The last register of each chain drives its scan output, which functional and capture timing
# relate to clk_core
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func", "capture"]
reason = "the tester samples scan_out only in shift, on clk_scan; in the other modes the port carries no data"

# Capture runs the configuration domain on clk_scan against the at-speed core clock
[[crossing]]
scheme = "other"
from = ["u_cfg.u_counters.count", "u_cfg.u_counters.status", "u_cfg.cfg", "u_clocks.u_cfg_divider.clk_div",
        "u_cfg.query_request", "u_cfg.query_key", "u_sectab.answer_beam", "u_sectab.answer_comp",
        "u_sectab.answer_found", "u_sectab.answer_tag", "u_sectab.answer_valid"]
modes = ["capture"]
reason = "paths between the configuration and core domains are not captured at speed; the capture constraints bound them to a core period"

# No register holds bits 22 and 23 or 26 to 30, so those data bits are never read
[[allow]]
what = "unread_input"
names = ["cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[26]", "cfg_wdata[27]",
         "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]"]
reason = "no register holds these bits, and the interface ignores writes to unlisted bits"
