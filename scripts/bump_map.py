#!/usr/bin/env python3
"""Bump map feed points for static IR, from a placed or routed DEF."""

import argparse
import math
import os
import re
import sys

PITCH = 35.0
PAD = 25.0
STEP = 5.0


def fail(message):
    print(f"bump_map: FAIL  {message}")
    sys.exit(1)


def macro_height(lef_path):
    with open(lef_path) as lef:
        match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef.read(), re.M)
    if not match:
        fail(f"no SIZE in {lef_path}")
    return float(match.group(2))


def read_def(path):
    units = None
    die = None
    rows = []
    macros = []
    stripes = {"VDD": [], "VSS": []}
    net = None
    in_special = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [float(value) for value in re.findall(r"-?\d+", line)[:4]]
            elif line.startswith("ROW "):
                fields = line.split()
                count = float(fields[fields.index("DO") + 1])
                step = float(fields[fields.index("STEP") + 1])
                rows.append((float(fields[3]), float(fields[4]), float(fields[3]) + count * step))
            elif "fakeram_256x128" in line and ("PLACED" in line or "FIXED" in line):
                match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                macros.append((float(match.group(1)), float(match.group(2))))
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                start = re.match(r"^-\s+(\S+)", line.strip())
                if start:
                    net = start.group(1)
                match = re.search(r"M9\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\S+)\s+(\d+)\s*\)", line)
                if match and net in stripes:
                    x = float(match.group(2))
                    if match.group(4) not in ("*", match.group(2)):
                        continue
                    stripes[net].append((x, float(match.group(3)), float(match.group(5))))
    if units is None or not rows or die is None:
        fail(f"{path}: no units, rows or die area")
    scale = 1.0 / units
    die = [value * scale for value in die]
    rows = [(x0 * scale, y * scale, x1 * scale) for x0, y, x1 in rows]
    macros = [(x * scale, y * scale) for x, y in macros]
    for name in stripes:
        stripes[name] = [(x * scale, y0 * scale, y1 * scale) for x, y0, y1 in stripes[name]]
    return die, rows, macros, stripes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    args = parser.parse_args()

    if not os.path.isfile(args.def_file):
        fail(f"no DEF at {args.def_file}")
    die, rows, macros, stripes = read_def(args.def_file)
    if len(macros) != 36:
        fail(f"{len(macros)} grid memories in {args.def_file}, expected 36")
    if not stripes["VDD"] or not stripes["VSS"]:
        fail("no M9 stripes of VDD and VSS")
    print(f"bump_map: reading {args.def_file}, {len(stripes['VDD'])} VDD and {len(stripes['VSS'])} VSS stripes on M9")

    # core from the rows
    core_x0 = min(row[0] for row in rows)
    core_x1 = max(row[2] for row in rows)
    core_y0 = min(row[1] for row in rows)
    core_y1 = max(row[1] for row in rows) + 0.27

    # band centre between the lower and upper memory stacks
    height = macro_height(os.path.join(args.platform, "lef", "fakeram_256x128.lef"))
    middle = (core_y0 + core_y1) / 2
    lower_top = max(y + height for _, y in macros if y + height / 2 < middle)
    upper_bottom = min(y for _, y in macros if y + height / 2 > middle)
    band_y = (lower_top + upper_bottom) / 2
    # the lattice starts at the east edge of the core, where the drain and L1 outputs draw most
    east_x = core_x1 - PAD / 2
    print(f"bump_map: core {core_x0:.2f} {core_y0:.2f} {core_x1:.2f} {core_y1:.2f} um, band centre at y {band_y:.2f} um")

    # rows stand half a pitch off the band's centre line: the die then holds twelve rather than
    # eleven, the outer rows come 15 um nearer the north and south edges, and two rows lie over the band
    half = PAD / 2
    columns = range(0, math.floor((east_x - half - die[0]) / PITCH) + 1)
    rows_j = range(math.ceil((die[1] + half - band_y) / PITCH - 0.5), math.floor((die[3] - half - band_y) / PITCH - 0.5) + 1)
    points = {"VDD": [], "VSS": []}
    sites = {"VDD": 0, "VSS": 0}
    for i in columns:
        for j in rows_j:
            x = east_x - i * PITCH
            y = band_y + (j + 0.5) * PITCH
            net = "VDD" if (i + j) % 2 == 0 else "VSS"
            fed = 0
            for stripe_x, y0, y1 in stripes[net]:
                if abs(stripe_x - x) > half:
                    continue
                count = max(1, int(PAD // STEP))
                for k in range(count):
                    point_y = y - half + STEP / 2 + k * STEP
                    if y0 <= point_y <= y1:
                        points[net].append((stripe_x, point_y))
                        fed += 1
            if fed == 0:
                fail(f"{net} site at {x:.1f} {y:.1f} um has no {net} stripe under its pad")
            sites[net] += 1
    print(f"bump_map: {len(columns)} columns x {len(rows_j)} rows, {sites['VDD']} VDD and {sites['VSS']} VSS sites, "
          f"{len(points['VDD'])} and {len(points['VSS'])} feed points")

    with open(args.out, "w") as out:
        out.write(f"# Generated by scripts/bump_map.py (make bumps) from {os.path.basename(args.def_file)}; do not edit.\n")
        out.write("# Static IR feed points of the bump map, rewritten by make signoff before each run.\n")
        out.write("[power]\n")
        for net in ("VDD", "VSS"):
            entries = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points[net])
            out.write(f"sources.{net} = [{entries}]\n")
    print(f"bump_map: wrote {args.out}")


if __name__ == "__main__":
    main()
