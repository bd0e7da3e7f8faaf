#!/usr/bin/env python3
"""Scan shift simulation through every chain of a stitched netlist."""

import argparse
import csv
import glob
import os
import random
import re
import subprocess
import sys
import threading

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_MODELS = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
PLATFORM_SUFFIX = "_ASAP7_75t_R"
THRESHOLD_SUFFIXES = ("_ASAP7_75t_L", "_ASAP7_75t_SL")
CHAINS = 32
EXTRA_SHIFTS = 100

# Drive or read these ports from the harness and hold every other input at 0
HARNESS_PORTS = {"clk_core", "clk_l1", "clk_mac", "clk_scan", "test_mode", "scan_en", "occ_trigger",
                 "rst_core_n", "rst_l1_n", "rst_mac_n", "rst_cfg_n", "scan_in", "scan_out"}


class Failure(Exception):
    pass


def say(message):
    print(f"scan_shift: {message}", flush=True)


def read_chains(path):
    """Length of every chain from the stitcher's report."""
    try:
        with open(path, newline="") as report:
            rows = list(csv.reader(report))
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    if not rows or [cell.strip() for cell in rows[0]] != ["chain", "domain", "length"]:
        raise Failure(f"{path} does not begin with the line chain,domain,length")
    chains = {}
    for number, row in enumerate(rows[1:], start=2):
        if not row:
            continue
        try:
            chain, domain, length = int(row[0]), row[1].strip(), int(row[2])
        except (IndexError, ValueError):
            raise Failure(f"{path} line {number} is not chain,domain,length: {','.join(row)}")
        if chain in chains or not 0 <= chain < CHAINS or length < 1:
            raise Failure(f"{path} line {number} has a repeated or impossible chain {chain} of length {length}")
        chains[chain] = (domain, length)
    missing = [chain for chain in range(CHAINS) if chain not in chains]
    if missing:
        raise Failure(f"{path} gives no length for chain {missing[0]} ({len(missing)} missing)")
    return chains


def read_top(text, top):
    """Body of the top module and the direction of its ports."""
    found = re.search(r"^\s*module\s+%s\b(.*?)^\s*endmodule" % re.escape(top), text, re.S | re.M)
    if not found:
        raise Failure(f"no module {top} in the netlist")
    body = found.group(1)
    ports = {}
    for direction, names in re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?"
                                       r"(?:\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports[name.strip()] = direction
    for name in ("clk_scan", "test_mode", "scan_en", "scan_in", "scan_out"):
        if name not in ports:
            raise Failure(f"{top} has no port {name}")
    return found.start(1), found.end(1), ports


def instances(body, offset):
    """Each cell instance of a module body as (master, name, pins, start, end)."""
    found = []
    for match in re.finditer(r"(?:^|;)\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*(?=;)",
                             body, re.S):
        master, name, connections = match.groups()
        if master in ("input", "output", "inout", "wire", "assign", "reg", "logic"):
            continue
        pins = {pin: net.strip() for pin, net in
                re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", connections)}
        found.append((master, name, pins, offset + match.start(3), offset + match.end(3)))
    return found


def break_chain(text, top, chain, length):
    """Tie the scan input of the middle flop of one chain low, in a copy of the netlist."""
    start, end, _ = read_top(text, top)
    cells = instances(text[start:end], start)
    readers = {}
    for cell in cells:
        for pin, net in cell[2].items():
            readers.setdefault(net, []).append((cell, pin))
    net = f"scan_in[{chain}]"
    order = []
    while net is not None and len(order) <= length // 2:
        # Look through buffers, breadth first, for the next scan input, because a flop's output also feeds logic
        front = [net]
        net = None
        for _ in range(64):
            found = [cell for name in front for cell, pin in readers.get(name, []) if pin == "SI"]
            if found:
                order.append(found[0])
                net = found[0][2].get("QN")
                break
            front = [cell[2].get("Y") for name in front for cell, pin in readers.get(name, [])
                     if pin == "A" and cell[0].startswith(("BUF", "HB", "INV"))]
    if len(order) <= length // 2:
        raise Failure(f"chain {chain} was traced through {len(order)} flops only, so it cannot be cut")
    target = order[length // 2]
    connections = text[target[3]:target[4]]
    cut = re.sub(r"\.SI\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", ".SI(1'b0)", connections, count=1)
    say(f"chain {chain} is cut at flop {length // 2} of {length}, {target[1].strip()}")
    return text[:target[3]] + cut + text[target[4]:]


def zero_delay(text):
    """Cell models without their specify blocks, each delayed copy of a pin following the pin."""
    def strip(match):
        module = re.sub(r"^\s*specify\b.*?^\s*endspecify\b\s*?$", "", match.group(0), flags=re.S | re.M)
        header = re.search(r"module\s+\w+\s*\(([^)]*)\)", module)
        ports = header.group(1).replace(" ", "").split(",") if header else []
        copies = "".join(f"\tassign delayed_{port} = {port};\n" for port in ports
                         if re.search(r"\bdelayed_%s\b" % port, module))
        return module[:module.rindex("endmodule")] + copies + "endmodule"
    return re.sub(r"^\s*module\b.*?^\s*endmodule\b", strip, text, flags=re.S | re.M)


def write_models(folder, netlist_text):
    """Cell models of every threshold, with the project's models in place of the platform's."""
    os.makedirs(folder, exist_ok=True)
    project = sorted(glob.glob(os.path.join(ROOT, "models", "*.sv")))
    own = set()
    for path in project:
        own.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
    platform = sorted(glob.glob(os.path.join(CELL_MODELS, "asap7sc7p5t_*.v"))) + [os.path.join(CELL_MODELS, "empty.v")]
    if len(platform) < 2 or not all(os.path.isfile(path) for path in platform):
        raise Failure(f"no cell models in {CELL_MODELS}")
    files = []
    defined = set(own)
    for path in platform:
        # Leave out the timing checks, which slow a routed netlist down many times and add nothing at zero delay
        text = zero_delay(open(path, errors="replace").read())
        # Copy the models for the other thresholds by name, with the shared primitives in the first copy only
        variants = [(PLATFORM_SUFFIX, text)]
        stripped = re.sub(r"^\s*primitive\b.*?^\s*endprimitive\b", "", text, flags=re.S | re.M)
        for suffix in THRESHOLD_SUFFIXES:
            variants.append((suffix, stripped.replace(PLATFORM_SUFFIX, suffix)))
        for suffix, variant in variants:
            for module in own:
                variant = re.sub(r"^\s*module\s+%s\b.*?^\s*endmodule\b" % re.escape(module), "", variant,
                                 flags=re.S | re.M)
            name = os.path.basename(path).replace(".v", f"{suffix}.v")
            with open(os.path.join(folder, name), "w") as out:
                out.write(variant)
            files.append(os.path.join(folder, name))
            defined.update(re.findall(r"^\s*module\s+(\w+)", variant, re.M))
    used = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+|fake\w+)\s+\\?\S+\s*\(", netlist_text, re.M))
    missing = sorted(used - defined)
    if missing:
        raise Failure(f"no model for {len(missing)} cells of the netlist, first {missing[0]}")
    return project + files


def write_instance(path, top, ports):
    """Instance of the design with the harness's signals on its scan and clock ports."""
    lines = []
    for name, direction in sorted(ports.items()):
        if name in HARNESS_PORTS:
            lines.append(f"    .{name}({name})")
        elif direction == "input":
            lines.append(f"    .{name}('0)")
        else:
            lines.append(f"    .{name}()")
    with open(path, "w") as out:
        out.write(f"  {top} u_dut (\n" + ",\n".join(lines) + "\n  );\n")


def compare(chains, stimulus, observed):
    """Failures of each chain against the stimulus delayed by its length, inverted when the length is odd."""
    failures = []
    for chain in range(CHAINS):
        domain, length = chains[chain]
        sent = [word >> chain & 1 for word in stimulus]
        seen = [word[CHAINS - 1 - chain] for word in observed]
        invert = length % 2
        wrong = [shift for shift in range(length - 1, len(seen))
                 if seen[shift] != str(sent[shift - length + 1] ^ invert)]
        checked = len(seen) - length + 1
        if not wrong:
            say(f"chain {chain:2} {domain:<4} {length:5} flops, {checked} bits out as sent: ok")
            continue

        # Name what the chain does instead, over at least half the extra shifts, to help the diagnosis
        values = set(seen[length - 1:])
        behaviour = f"scan_out stays {values.pop()}" if len(values) == 1 else "no length and polarity match"
        for delay in range(1, len(seen) - EXTRA_SHIFTS // 2):
            for flip in (0, 1):
                if all(seen[shift] == str(sent[shift - delay + 1] ^ flip) for shift in range(delay - 1, len(seen))):
                    behaviour = f"it shifts as {delay} flops that {'invert' if flip else 'keep'} the data"
                    break
            else:
                continue
            break
        say(f"chain {chain:2} {domain:<4} {length:5} flops, {len(wrong)} of {checked} bits wrong, first at "
            f"shift {wrong[0] + 1}: FAIL, {behaviour}")
        failures.append(chain)
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="stitched netlist (Verilog)")
    parser.add_argument("--chains", required=True, help="the stitcher's report, chain,domain,length")
    parser.add_argument("--build", required=True, help="folder for the models, the harness build and the logs")
    parser.add_argument("--top", default="fhr_top", help="top module of the netlist")
    parser.add_argument("--break-chain", type=int, metavar="N", help="cut chain N in the copy that is simulated")
    parser.add_argument("--compiled", action="store_true", help="two-state compiled simulation instead of four-state")
    parser.add_argument("--seed", type=int, default=1, help="seed of the shifted pattern")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds that the build and the run may take")
    arguments = parser.parse_args()

    try:
        build = os.path.abspath(arguments.build)
        os.makedirs(build, exist_ok=True)
        chains = read_chains(arguments.chains)
        say(f"{CHAINS} chains, {sum(length for _, length in chains.values())} flops, "
            f"longest {max(length for _, length in chains.values())}")
        try:
            text = open(arguments.netlist, errors="replace").read()
        except OSError as error:
            raise Failure(f"cannot read {arguments.netlist}: {error.strerror}")
        _, _, ports = read_top(text, arguments.top)

        # Copy the netlist, cut where asked, and give it models and a harness
        if arguments.break_chain is not None:
            if arguments.break_chain not in chains:
                raise Failure(f"there is no chain {arguments.break_chain}")
            text = break_chain(text, arguments.top, arguments.break_chain, chains[arguments.break_chain][1])
        netlist = os.path.join(build, "netlist.v")
        with open(netlist, "w") as out:
            out.write(text)
        models = write_models(os.path.join(build, "models"), text)
        write_instance(os.path.join(build, "dut_instance.svh"), arguments.top, ports)

        # Draw the pattern: every chain fills and then shows EXTRA_SHIFTS bits or more
        shifts = max(length for _, length in chains.values()) + EXTRA_SHIFTS
        draw = random.Random(arguments.seed)
        stimulus = [draw.getrandbits(CHAINS) for _ in range(shifts)]
        with open(os.path.join(build, "stimulus.hex"), "w") as out:
            out.write("".join(f"{word:08x}\n" for word in stimulus))
        observed_file = os.path.join(build, "observed.txt")
        if os.path.exists(observed_file):
            os.remove(observed_file)
        plusargs = [f"+shifts={shifts}", f"+stimulus={build}/stimulus.hex", f"+observed={observed_file}"]
        sources = models + [netlist, os.path.join(ROOT, "scripts/scan_shift/tb_scan_shift.sv")]
        log = os.path.join(build, "simulation.log")

        # Simulate through the project's hooks
        if arguments.compiled:
            say(f"building the compiled harness of {len(sources)} files")
            command = [os.path.join(ROOT, "tools/verilate"), "--binary", "--timing", "-Wno-fatal", "-Wno-lint",
                       "-Wno-style", "--top-module", "tb_scan_shift", "-j", "2", "-I" + build,
                       "--Mdir", os.path.join(build, "obj"), "-o", "tb_scan_shift"] + sources
            with open(os.path.join(build, "build.log"), "w") as out:
                try:
                    status = subprocess.call(command, stdout=out, stderr=subprocess.STDOUT, timeout=arguments.timeout)
                except subprocess.TimeoutExpired:
                    raise Failure(f"the harness build took over {arguments.timeout} s")
                if status != 0:
                    raise Failure(f"the harness did not build, see {build}/build.log")
            command = [os.path.join(build, "obj", "tb_scan_shift")] + plusargs
        else:
            filelist = os.path.join(build, "sources.f")
            with open(filelist, "w") as out:
                out.write(f"+incdir+{build}\n" + "".join(f"{path}\n" for path in sources))
            command = [os.path.join(ROOT, "tools/simulate"), filelist, "tb_scan_shift"] + plusargs
        say(f"simulating {shifts} shifts, log in {log}")
        with open(log, "w") as out:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       errors="replace")
            watchdog = threading.Timer(arguments.timeout, process.kill)
            watchdog.start()
            for line in process.stdout:
                out.write(line)
                if line.startswith("tb_scan_shift: "):
                    print(line.rstrip(), flush=True)
            status = process.wait()
            timed_out = not watchdog.is_alive()
            watchdog.cancel()
        if timed_out:
            raise Failure(f"the simulation took over {arguments.timeout} s")
        if status != 0:
            raise Failure(f"the simulation ended with exit {status}, see {log}")
        try:
            observed = [line.strip() for line in open(observed_file)]
        except OSError:
            raise Failure(f"the simulation wrote no {observed_file}")
        if len(observed) != shifts or any(len(word) != CHAINS for word in observed):
            raise Failure(f"{observed_file} holds {len(observed)} of {shifts} shifts")

        # Compare every chain
        failures = compare(chains, stimulus, observed)
    except Failure as failure:
        say(str(failure))
        say("FAIL")
        return 1
    if failures:
        say(f"{len(failures)} of {CHAINS} chains failed: {' '.join(str(chain) for chain in failures)}")
        say("FAIL")
        return 1
    say(f"all {CHAINS} chains shift")
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
