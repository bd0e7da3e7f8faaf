#!/usr/bin/env python3
"""Insertion and skew at each clock pin, per mode and corner, from the clock measurement's logs."""

import argparse
import os
import re
import sys

MODES = (("func", "Functional mode"), ("shift", "Scan shift"), ("capture", "At-speed capture"))
CORNERS = ("SS", "TT", "FF")
DOMAINS = ("core", "l1", "cfg", "mac")
# The pin that each clock of the constraints enters by
PINS = {"clk_core": "clk_core", "clk_cfg": "clk_core", "clk_l1": "clk_l1", "clk_mac": "clk_mac", "clk_scan": "clk_scan"}
ROW = re.compile(r"^(core|l1|cfg|mac)\s+(\S+)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s")
OVER = re.compile(r"^measure_clocks: \w+: \w+ (insertion|skew) [\d.]+ ps over \d+ ps$")


def read_log(path, mode):
    """The four domain rows of one measurement, refused unless the log is whole."""
    rows, latest, verdict = {}, {}, None
    domain = None
    for line in open(path).read().splitlines():
        found = ROW.match(line)
        if found:
            domain = found.group(1)
            rows[domain] = {"clock": found.group(2), "sinks": int(found.group(3)),
                            "earliest": float(found.group(4)), "latest": float(found.group(5)),
                            "skew": float(found.group(6))}
        elif line.strip().startswith("latest at ") and domain:
            latest[domain] = line.split()[-1]
        elif line.startswith("measure_clocks: "):
            if line == "measure_clocks: PASS" or re.match(r"measure_clocks: FAIL, \d+ limits missed$", line):
                verdict = line.split()[1].rstrip(",")
            elif not (OVER.match(line) or line.startswith(f"measure_clocks: {mode} mode,")
                      or re.match(r"measure_clocks: \d+ clock sinks", line)):
                sys.exit(f"clock_pins: {path} ends early: {line}")
    if verdict is None or set(rows) != set(DOMAINS):
        sys.exit(f"clock_pins: {path} has no complete table")
    for domain, row in rows.items():
        if row["clock"] not in PINS:
            sys.exit(f"clock_pins: {path} names a clock that enters by no known pin: {row['clock']}")
        row["latest_at"] = latest.get(domain, "")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+", help="logs named MODE_CORNER.log")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    arguments = parser.parse_args()

    results = {}
    for path in arguments.logs:
        found = re.fullmatch(r"(\w+)_([A-Z]+)\.log", os.path.basename(path))
        if not found or not os.path.exists(path):
            sys.exit(f"clock_pins: cannot read {path}")
        results[found.groups()] = read_log(path, found.group(1))

    lines = [
        ".. Written by scripts/clock_pins.py from the clock measurement of the routed layout in each mode",
        "   and at each corner (make clock-pins, run by make views). Edit the script, not this file.",
        "",
    ]
    for mode, title in MODES:
        corners = [corner for corner in CORNERS if (mode, corner) in results]
        if not corners:
            continue
        heading = f"{title} (``{mode}``)"
        lines += [heading, "~" * len(heading), "", ".. csv-table::",
                  '   :header: "Pin", "Domain", "Clock", "Sinks", "Corner", "Earliest (ps)", "Latest (ps)", "Skew (ps)"',
                  ""]
        forwarded = []
        for domain in DOMAINS:
            for corner in corners:
                row = results[(mode, corner)][domain]
                lines.append(f'   "``{PINS[row["clock"]]}``", "{domain}", "``{row["clock"]}``", "{row["sinks"]}", '
                             f'"{corner}", "{row["earliest"]:.1f}", "{row["latest"]:.1f}", "{row["skew"]:.1f}"')
                if domain == "cfg" and row["latest_at"] == "clk_cfg_out":
                    forwarded.append(f"{row['latest']:.1f} ps at {corner}")
        lines.append("")
        if forwarded:
            lines += [f"The latest sink of the cfg domain is the driver of ``clk_cfg_out``, so the delay from "
                      f"``{PINS[results[(mode, corners[0])]['cfg']['clock']]}`` to that pin is "
                      + ", ".join(forwarded) + ".", ""]
    text = "\n".join(lines).rstrip() + "\n"

    old = open(arguments.out).read() if os.path.exists(arguments.out) else None
    count = len(results)
    if old == text:
        print(f"clock_pins: {arguments.out} unchanged ({count} modes and corners)")
    else:
        with open(arguments.out, "w") as out:
            out.write(text)
        print(f"clock_pins: {arguments.out} {'written' if old is None else 'changed'} ({count} modes and corners); "
              "commit it with the layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
