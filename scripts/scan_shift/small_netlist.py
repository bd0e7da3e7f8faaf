#!/usr/bin/env python3
"""Small stitched netlist with the block's clock unit and scan ports, to try the scan shift runner."""

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CLOCK_UNIT = ["fhr_sync", "fhr_clock_gate", "fhr_clock_mux", "fhr_test_mux", "fhr_clock_divider",
              "fhr_reset_sync", "fhr_xing_side", "fhr_xing_reset", "fhr_occ", "fhr_clocks"]
CHAINS = 32
FLOPS = ["SDFHx1_ASAP7_75t_R", "SDFHx2_ASAP7_75t_L", "SDFHx4_ASAP7_75t_SL", "SDFHx3_ASAP7_75t_R"]
INPUTS = ["clk_core", "clk_l1", "clk_mac", "clk_scan", "occ_trigger", "rst_cfg_n", "rst_core_n", "rst_l1_n",
          "rst_mac_n", "scan_en", "sym_strobe", "test_mode"]


def domain_of(chain):
    if chain < 20:
        return "core"
    if chain < 24:
        return "l1"
    if chain < 30:
        return "mac"
    return "cfg"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="where netlist.v and scan_chains.csv are written")
    parser.add_argument("--seed", type=int, default=7, help="seed of the chain lengths")
    arguments = parser.parse_args()

    draw = random.Random(arguments.seed)
    lengths = [1, 2] + [draw.randint(1, 40) for _ in range(CHAINS - 2)]
    os.makedirs(arguments.folder, exist_ok=True)

    # Take the clock unit from the RTL and the rest as cells
    lines = [f'`include "{ROOT}/rtl/{name}.sv"' for name in CLOCK_UNIT]
    lines.append("module fhr_top (" + ", ".join(["clk_cfg_out"] + INPUTS + ["scan_in", "scan_out"]) + ");")
    lines.append(" output clk_cfg_out;")
    lines += [f" input {name};" for name in INPUTS]
    lines += [" input [31:0] scan_in;", " output [31:0] scan_out;"]
    lines += [f" wire gclk_{domain};" for domain in ("core", "l1", "mac", "cfg")]
    lines.append(" fhr_clocks u_clocks (" + ", ".join(
        [f".{name}({name})" for name in INPUTS if name != "sym_strobe"] + [".clk_cfg_out(clk_cfg_out)"]
        + [f".gclk_{domain}(gclk_{domain})" for domain in ("core", "l1", "mac", "cfg")]) + ");")

    # Stitch one chain a scan port pair, some behind port buffers or a clock gate
    for chain, length in enumerate(lengths):
        clock = f"gclk_{domain_of(chain)}"
        if chain in (3, 21):
            gate = "ICGx1_ASAP7_75t_R" if chain == 3 else "ICGx2_ASAP7_75t_R"
            lines.append(f" {gate} \\u_small.chain[{chain}].gate  (.CLK({clock}), .ENA(1'b0), .SE(scan_en), "
                         f".GCLK(chain_{chain}_clock));")
            clock = f"chain_{chain}_clock"
        previous = f"scan_in[{chain}]"
        if chain % 2 == 0:
            lines.append(f" BUFx2_ASAP7_75t_R scan_in_buffer_{chain} (.A(scan_in[{chain}]), .Y(scan_in_{chain}_buffered));")
            previous = f"scan_in_{chain}_buffered"
        for flop in range(length):
            last = flop == length - 1
            output = f"scan_out[{chain}]" if last and chain % 2 == 0 else f"chain_{chain}_q{flop}"
            master = FLOPS[(chain + flop) % len(FLOPS)]
            lines.append(f" {master} \\u_small.chain[{chain}].flop[{flop}]$_DFF_P_  (.CLK({clock}), .QN({output}), "
                         f".D(sym_strobe), .SE(scan_en), .SI({previous}));")
            previous = output
        if chain % 2 == 1:
            lines.append(f" BUFx2_ASAP7_75t_SL scan_out_buffer_{chain} (.A({previous}), .Y(scan_out[{chain}]));")
    lines.append("endmodule")

    with open(os.path.join(arguments.folder, "netlist.v"), "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(os.path.join(arguments.folder, "scan_chains.csv"), "w") as out:
        out.write("chain,domain,length\n")
        out.write("".join(f"{chain},{domain_of(chain)},{length}\n" for chain, length in enumerate(lengths)))
    print(f"small_netlist: {CHAINS} chains of {sum(lengths)} flops in {arguments.folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
