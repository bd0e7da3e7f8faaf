#!/usr/bin/env python3
"""Floorplan, scan and chain check of a placed or routed design."""

import argparse
import glob
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
ROTATED = {"E", "W", "FE", "FW"}
EDGES = {
    "west": [r"rx\d_", r"clk_mac$", r"rst_mac_n$", r"clk_core$", r"rst_core_n$"],
    "east": [r"l1_\d_", r"clk_l1$", r"rst_l1_n$"],
    "north": [r"cfg_", r"clk_cfg_out$", r"rst_cfg_n$", r"sym_"],
    "south": [r"clk_scan$", r"test_mode$", r"scan_en$", r"scan_in", r"scan_out", r"occ_trigger$"],
}
UNSCANNED = re.compile(r"^u_clocks\.")


def read_settings(folder):
    """Variables of the flow's make files, as written there."""
    settings = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.mk"))):
        for line in open(path):
            found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def read_sizes():
    """Master sizes in um from the platform's LEF files."""
    sizes = {}
    for path in glob.glob(os.path.join(FLOW_HOME, "platforms/asap7/lef/*.lef")):
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Die, rows, components, pins, the scan enable's pins and the supply layers of a DEF."""
    design = {"components": {}, "pins": {}, "rows": [], "nets": {}, "supply_layers": set()}
    section = None
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = [int(value) / units for value in die.groups()]
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        while len(words) >= 2 and words[0] == "END":
            section = None
            words = words[2:]
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and len(words) == 2:
            section = words[0]
            continue
        if words[0] == "ROW":
            design["rows"].append((int(words[3]) / units, int(words[4]) / units,
                                   int(words[7]) * int(words[11]) / units))
        elif section == "COMPONENTS" and words[0] == "-":
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
            if place:
                design["components"][words[1]] = (words[2], int(place.group(2)) / units,
                                                  int(place.group(3)) / units, place.group(4))
            else:
                design["components"][words[1]] = (words[2], None, None, None)
        elif section == "PINS" and words[0] == "-":
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            layer = re.search(r"\+\s+LAYER\s+(\w+)", statement)
            design["pins"][words[1].replace("\\", "")] = (
                (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
                layer.group(1) if layer else None)
        elif section == "NETS" and words[0] == "-":
            design["nets"][words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
        elif section == "SPECIALNETS" and words[0] == "-":
            design["supply_layers"] |= set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", statement))
    return design


def scan_enable_loads(design):
    """Instances whose SE pin scan_en reaches in its own polarity through buffers and inverters: those
    behind an AND gate with test_mode on its other input, those reached directly, and those gates."""
    net_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net

    def master(inst):
        return design["components"].get(inst, ("",))[0]

    def from_port(net, port):
        """Whether the net carries the port in its own polarity through buffers and inverters."""
        inverted = 0
        for _ in range(64):
            pins = design["nets"].get(net, [])
            if ("PIN", port) in pins:
                return not inverted
            drivers = [inst for inst, pin in pins if pin == "Y" and master(inst).startswith(("BUF", "INV", "CKINV"))]
            if len(drivers) != 1 or (drivers[0], "A") not in net_of:
                return False
            inverted ^= master(drivers[0]).startswith(("INV", "CKINV"))
            net = net_of[(drivers[0], "A")]
        return False

    loads = {"direct": set()}
    pending = [(net_of.get(("PIN", "scan_en")), 0, "direct")]
    seen = set()
    while pending:
        net, inverted, kind = pending.pop()
        if net is None or (net, inverted, kind) in seen:
            continue
        seen.add((net, inverted, kind))
        for inst, pin in design["nets"].get(net, []):
            name = master(inst)
            if pin == "SE" and not inverted:
                loads.setdefault(kind, set()).add(inst)
            elif name.startswith(("BUF", "INV", "CKINV")) and pin == "A" and (inst, "Y") in net_of:
                pending.append((net_of[(inst, "Y")], inverted ^ name.startswith(("INV", "CKINV")), kind))
            elif name.startswith("AND2") and pin in ("A", "B") and not inverted and kind == "direct" \
                    and (inst, "Y") in net_of:
                other = net_of.get((inst, "B" if pin == "A" else "A"))
                if other and from_port(other, "test_mode"):
                    pending.append((net_of[(inst, "Y")], 0, inst))
    direct = loads.pop("direct")
    qualified = set().union(*loads.values())
    return qualified, direct, sorted(loads)


def scan_chains(design):
    """Each chain from its scan_in pin to its scan_out pin, through buffers, as a list of flops."""
    net_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
    chains = {}
    for name in design["pins"]:
        found = re.match(r"scan_in\[(\d+)\]$", name)
        if not found:
            continue
        index = int(found.group(1))
        flops = []
        net = net_of.get(("PIN", name))
        end = None
        seen = set()
        while net and net not in seen and end is None:
            seen.add(net)
            pending = [net]
            following = []
            while pending:
                current = pending.pop()
                for inst, pin in design["nets"].get(current, []):
                    master = design["components"].get(inst, ("",))[0]
                    if inst == "PIN" and pin.startswith("scan_out"):
                        end = pin
                    elif pin == "SI":
                        following.append(inst)
                    elif master.startswith(("BUF", "INV", "CKINV", "HB")) and pin == "A" and (inst, "Y") in net_of:
                        pending.append(net_of[(inst, "Y")])
            if end is not None or len(following) != 1:
                if len(following) > 1:
                    end = f"{len(following)} scan inputs"
                break
            flops.append(following[0])
            net = net_of.get((following[0], "QN"))
        chains[index] = (flops, end)
    return chains


def check(design, settings, sizes, routed=False):
    failures = []

    def expect(condition, message):
        print(("  ok    " if condition else "  FAIL  ") + message)
        if not condition:
            failures.append(message)

    x0, y0, x1, y1 = design["die"]
    die_width, die_height = x1 - x0, y1 - y0
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    print("outline")
    aspect = float(settings.get("FLOORPLAN_ASPECT", 1.6))
    expect(abs(die_height / die_width - aspect) < 0.02,
           f"die {die_width:.2f} x {die_height:.2f} um, height over width {die_height / die_width:.3f} (target {aspect})")

    print("utilization")
    macros = {}
    area = 0.0
    for name, (master, x, y, orient) in design["components"].items():
        width, height = sizes.get(master, (0.0, 0.0))
        if master.startswith(("FILLER", "DECAP")):
            continue
        area += width * height
        if master.startswith(("fakeram", "fakeregfile")):
            macros[name] = (master, x, y, orient, width, height)
    target = float(settings.get("FLOORPLAN_UTILIZATION", 0.66))
    utilization = area / core_area
    if routed:
        print(f"  skip  {100 * utilization:.1f}% of {core_area:.0f} um2 of core; the routed layout's utilization "
              "is judged by make utilization")
    else:
        expect(abs(utilization - target) <= 0.04,
               f"{100 * utilization:.1f}% of {core_area:.0f} um2 of core in cells, taps and macros (target {100 * target:.0f}%)")

    print("macros")
    counts = {}
    for master, *_ in macros.values():
        counts[master] = counts.get(master, 0) + 1
    expect(counts == {"fakeram_256x128": 36, "fakeram_256x64": 2, "fakeregfile_32x46": 6},
           f"memories {sorted(counts.items())}")
    rotated = [name for name, value in macros.items() if value[3] in ROTATED or value[1] is None]
    expect(not rotated, f"no memory rotated or unplaced ({len(rotated)} are)")
    grid = [value for value in macros.values() if value[0] == "fakeram_256x128"]
    lower = [y for _, _, y, _, _, h in grid if y + h < (core[1] + core[3]) / 2]
    upper = [y for _, _, y, _, _, h in grid if y > (core[1] + core[3]) / 2]
    expect(len(lower) == 18 and len(upper) == 18, f"grid halves of {len(lower)} and {len(upper)} memories")
    if lower and upper:
        heights = [h for *_, h in grid]
        band = min(upper) - max(y + h for _, _, y, _, _, h in grid if y in lower)
        expect(band >= 40, f"band between the halves {band:.1f} um high")
        clearance = (min(lower) - core[1], core[3] - max(y for y in upper) - max(heights))
        expect(all(0 <= edge <= 6 for edge in clearance),
               f"grid halves {clearance[0]:.2f} and {clearance[1]:.2f} um from the south and north core edges")
    columns = sorted({round(x, 2) for _, x, _, _, _, _ in grid})
    expect(len(columns) == 9, f"{len(columns)} grid columns")
    facing = {round(x, 2): orient for _, x, _, orient, _, _ in grid}
    mirrored = [facing[x] for x in columns]
    expect(mirrored == ["N", "FN"] * 4 + ["N"], f"columns paired back to back: {' '.join(mirrored)}")
    west = core[0] + 0.5 * (core[2] - core[0])
    table = [value for value in macros.values() if value[0] == "fakeram_256x64"]
    expect(all(x < west and x < min(columns) for _, x, *_ in table), "section table in the west strip")
    fifos = [value for value in macros.values() if value[0] == "fakeregfile_32x46"]
    expect(all(x > max(columns) for _, x, *_ in fifos), "output FIFOs in the east strip")

    print("keep-outs")
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", 0))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", 0))
    intruders = 0
    for name, (master, x, y, orient) in design["components"].items():
        if name in macros or x is None:
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        for _, mx, my, _, mw, mh in macros.values():
            if (x < mx + mw + halo_x - 0.001 and x + width > mx - halo_x + 0.001
                    and y < my + mh + halo_y - 0.001 and y + height > my - halo_y + 0.001):
                intruders += 1
                break
    expect(intruders == 0, f"no cell within {halo_x} x {halo_y} um of a memory ({intruders} are)")

    print("pins")
    for edge, patterns in EDGES.items():
        wrong = []
        for name, (place, layer) in design["pins"].items():
            if not any(re.match(pattern, name) for pattern in patterns):
                continue
            if place is None:
                wrong.append(name)
                continue
            x, y = place
            side = min((x - x0, "west"), (x1 - x, "east"), (y - y0, "south"), (y1 - y, "north"))[1]
            if side != edge:
                wrong.append(name)
        expect(not wrong, f"{edge} pins on the {edge} edge ({len(wrong)} are not{': ' + ' '.join(wrong[:4]) if wrong else ''})")
    middle = [design["pins"][name][0][1] for name in ("clk_core", "rst_core_n") if design["pins"].get(name, (None,))[0]]
    expect(len(middle) == 2 and all(abs(y - (y0 + y1) / 2) < 0.05 * die_height for y in middle),
           "clk_core and rst_core_n at the middle of the west edge")

    print("layers")
    expect(settings.get("MAX_ROUTING_LAYER") == "M7" and settings.get("MIN_ROUTING_LAYER") in ("M1", "M2"),
           f"signals on {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}")
    high = [name for name, (_, layer) in design["pins"].items() if layer in ("M8", "M9") and name not in ("VDD", "VSS")]
    expect(not high, f"no signal pin on M8 or M9 ({len(high)} are)")
    expect({"M8", "M9"} <= design["supply_layers"], f"supply mesh on M8 and M9 (layers {' '.join(sorted(design['supply_layers']))})")

    print("scan")
    flops = [(name, master) for name, (master, *_) in design["components"].items()
             if re.match(r"(S?DF|DFF)", master) and not master.startswith("DFFASR")]
    plain = [name for name, master in flops if master.startswith("DFF") and not UNSCANNED.match(name)]
    scan = [name for name, master in flops if master.startswith("SDF")]
    expect(not plain and scan, f"{len(scan)} scan flops, {len(plain)} plain flops outside the clock unit")
    qualified, direct, gates = scan_enable_loads(design)
    expect(len(gates) == 1, f"one gate qualifies scan_en with test_mode on the SE pins ({len(gates)} found"
           f"{': ' + ' '.join(gates[:3]) if gates else ''})")
    loose = [name for name in scan if name not in qualified]
    expect(not loose, f"every scan flop's SE on scan_en and test_mode ({len(loose)} are not)")
    clock_gates = [name for name, (master, *_) in design["components"].items()
                   if master.startswith("ICG") and not UNSCANNED.match(name)]
    closed = [name for name in clock_gates if name not in qualified]
    expect(clock_gates and not closed,
           f"every clock gate's SE outside the clock unit on scan_en and test_mode "
           f"({len(clock_gates)} gates, {len(closed)} are not)")
    expect(not direct, f"no SE pin on scan_en without test_mode ({len(direct)} are)")

    print("chains")
    chains = scan_chains(design)
    expect(sorted(chains) == list(range(32)), f"{len(chains)} chains from scan_in")
    ended = [index for index, (_, end) in chains.items() if end == f"scan_out[{index}]"]
    expect(len(ended) == len(chains), f"each chain ends at its own scan_out ({len(chains) - len(ended)} do not)")
    stitched = [flop for flops, _ in chains.values() for flop in flops]
    expect(len(stitched) == len(set(stitched)) and set(stitched) == set(scan),
           f"{len(set(stitched))} of {len(scan)} scan flops on a chain, {len(stitched) - len(set(stitched))} twice")
    synchronizer_ends = [index for index, (flops, _) in chains.items()
                         if flops and re.search(r"sync\.stage", flops[-1].replace("\\", ""))]
    expect(not synchronizer_ends, f"no chain ends on a synchronizer stage ({len(synchronizer_ends)} do)")
    lengths = [len(flops) for flops, _ in chains.values()]
    if lengths:
        print(f"        chain lengths {min(lengths)} to {max(lengths)}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed design (DEF)")
    parser.add_argument("--flow", default=os.path.join(os.path.dirname(__file__), "..", "flow"),
                        help="folder of the flow settings")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="override one flow setting")
    parser.add_argument("--routed", action="store_true",
                        help="check a routed DEF, whose utilization make utilization judges")
    arguments = parser.parse_args()

    settings = read_settings(arguments.flow)
    for item in arguments.set:
        name, value = item.split("=", 1)
        settings[name] = value
    print(f"check_floorplan: {arguments.def_file}")
    failures = check(read_def(arguments.def_file), settings, read_sizes(), arguments.routed)
    print(f"check_floorplan: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
