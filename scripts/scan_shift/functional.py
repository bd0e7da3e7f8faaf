#!/usr/bin/env python3
"""Functional-mode simulation of a netlist with scan_en toggling, which must keep the registers."""

import argparse
import os
import re
import subprocess
import sys
import threading

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from run import ROOT, Failure, instances, read_top, write_models  # noqa: E402

# Drive or read these ports from the harness and hold every other input at 0
HARNESS_PORTS = {"clk_core", "clk_l1", "clk_mac", "clk_scan", "test_mode", "scan_en", "occ_trigger",
                 "rst_core_n", "rst_l1_n", "rst_mac_n", "rst_cfg_n", "scan_in", "scan_out", "clk_cfg_out"}
GATE = "scan_en_gate"


def say(message):
    print(f"scan_en_func: {message}", flush=True)


def release_wiring(text, top):
    """Tie the test_mode input of the scan enable gate high in a copy, so that scan_en reaches every
    SE pin as the release flow wired it."""
    start, end, _ = read_top(text, top)
    cells = instances(text[start:end], start)
    driver = {}
    for master, _, pins, _, _ in cells:
        if master.startswith("BUF") and "Y" in pins and "A" in pins:
            driver[pins["Y"]] = pins["A"]
    gate = [cell for cell in cells if cell[1].strip() == GATE]
    if not gate:
        raise Failure(f"the netlist has no {GATE}, so its SE pins already hang on scan_en")
    master, name, pins, first, last = gate[0]
    for pin in ("A", "B"):
        net = pins.get(pin, "")
        for _ in range(64):
            if net not in driver:
                break
            net = driver[net]
        if net == "test_mode":
            connections = text[first:last]
            cut = re.sub(r"\.%s\s*\(\s*(\\\S+\s|[^()]*?)\s*\)" % pin, f".{pin}(1'b1)", connections, count=1)
            say(f"{GATE} pin {pin} (test_mode) tied high, as the release flow wired scan_en")
            return text[:first] + cut + text[last:]
    raise Failure(f"no input of {GATE} comes from test_mode")


def write_instance(path, top, ports):
    lines = []
    for name, direction in sorted(ports.items()):
        if name in HARNESS_PORTS or name.startswith("cfg_"):
            lines.append(f"    .{name}({name})")
        elif direction == "input":
            lines.append(f"    .{name}('0)")
        else:
            lines.append(f"    .{name}()")
    with open(path, "w") as out:
        out.write(f"  {top} u_dut (\n" + ",\n".join(lines) + "\n  );\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist with scan flops (Verilog)")
    parser.add_argument("--build", required=True, help="folder for the models, the harness build and the logs")
    parser.add_argument("--top", default="fhr_top", help="top module of the netlist")
    parser.add_argument("--release-wiring", action="store_true",
                        help="simulate a copy with scan_en on every SE pin, as the release flow wired it")
    parser.add_argument("--toggles", type=int, default=8, help="pulses of scan_en")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds that the build and the run may take")
    arguments = parser.parse_args()

    try:
        build = os.path.abspath(arguments.build)
        os.makedirs(build, exist_ok=True)
        try:
            text = open(arguments.netlist, errors="replace").read()
        except OSError as error:
            raise Failure(f"cannot read {arguments.netlist}: {error.strerror}")
        _, _, ports = read_top(text, arguments.top)

        # Copy the netlist, rewired where asked, and give it models and a harness
        if arguments.release_wiring:
            text = release_wiring(text, arguments.top)
        netlist = os.path.join(build, "netlist.v")
        with open(netlist, "w") as out:
            out.write(text)
        models = write_models(os.path.join(build, "models"), text)
        write_instance(os.path.join(build, "dut_instance.svh"), arguments.top, ports)
        sources = models + [netlist, os.path.join(ROOT, "scripts/scan_shift/tb_scan_en_func.sv")]

        # Build the two-state harness; its flops start at 0 and the resets clear the rest
        say(f"building the compiled harness of {len(sources)} files")
        command = [os.path.join(ROOT, "tools/verilate"), "--binary", "--timing", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "--top-module", "tb_scan_en_func", "-j", "4", "-I" + build,
                   "--Mdir", os.path.join(build, "obj"), "-o", "tb_scan_en_func"] + sources
        with open(os.path.join(build, "build.log"), "w") as out:
            try:
                status = subprocess.call(command, stdout=out, stderr=subprocess.STDOUT, timeout=arguments.timeout)
            except subprocess.TimeoutExpired:
                raise Failure(f"the harness build took over {arguments.timeout} s")
        if status != 0:
            raise Failure(f"the harness did not build, see {build}/build.log")

        # Simulate
        log = os.path.join(build, "simulation.log")
        say(f"simulating {arguments.toggles} pulses of scan_en with test_mode 0, log in {log}")
        verdict = None
        with open(log, "w") as out:
            process = subprocess.Popen([os.path.join(build, "obj", "tb_scan_en_func"), f"+toggles={arguments.toggles}"],
                                       stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, errors="replace")
            watchdog = threading.Timer(arguments.timeout, process.kill)
            watchdog.start()
            for line in process.stdout:
                out.write(line)
                if line.startswith("tb_scan_en_func: "):
                    print(line.rstrip(), flush=True)
                    if line.strip() in ("tb_scan_en_func: PASS", "tb_scan_en_func: FAIL"):
                        verdict = line.split()[-1]
            status = process.wait()
            timed_out = not watchdog.is_alive()
            watchdog.cancel()
        if timed_out:
            raise Failure(f"the simulation took over {arguments.timeout} s")
        if status != 0:
            raise Failure(f"the simulation ended with exit {status}, see {log}")
        if verdict != "PASS":
            raise Failure("the registers did not keep their values" if verdict else "the harness gave no verdict")
    except Failure as failure:
        say(str(failure))
        say("FAIL")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
