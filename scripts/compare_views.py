#!/usr/bin/env python3
"""Boundary arcs of the Liberty model against the flat block, per port group and corner."""

import argparse
import re
import sys

ARCS = {
    "input": (("setup", "input setup"), ("hold", "input hold")),
    "output": (("setup", "clock to output, max"), ("hold", "clock to output, min")),
}


def read_table(path):
    """Clock periods and each port's clock, direction and setup and hold slack in ps."""
    periods, ports = {}, {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"compare_views: cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "clock" and len(fields) == 3:
            periods[fields[1]] = float(fields[2])
        elif fields[0] == "derate" and len(fields) == 2:
            continue
        elif fields[0] == "port" and len(fields) == 6 and fields[3] in ("input", "output"):
            slacks = [None if value == "-" else float(value) for value in fields[4:]]
            ports[fields[1]] = {"clock": fields[2], "direction": fields[3], "setup": slacks[0], "hold": slacks[1]}
        else:
            sys.exit(f"compare_views: unparsed line {number} of {path}: {line}")
    if not ports:
        sys.exit(f"compare_views: {path} lists no ports")
    return periods, ports


def arc_value(direction, side, period, slack):
    """The arc that a slack stands for: setup and the longest clock to output count back from the period."""
    if slack is None:
        return None
    if side == "setup":
        return period - slack
    return slack if direction == "output" else -slack


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("corners", nargs="+", metavar="CORNER=FLAT,MODEL", help="tables of the flat block and the model")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference in ps")
    arguments = parser.parse_args()

    failures = []
    for spec in arguments.corners:
        found = re.fullmatch(r"(\w+)=([^,]+),([^,]+)", spec)
        if not found:
            sys.exit(f"compare_views: cannot read the argument {spec}")
        corner, flat_path, model_path = found.groups()
        periods, flat = read_table(flat_path)
        _, model = read_table(model_path)
        missing = sorted(set(flat) ^ set(model))
        if missing:
            failures.append(f"{corner}: {len(missing)} ports in one table only, first {missing[0]}")

        # Gather each port group's arcs
        groups = {}
        for port in sorted(set(flat) & set(model)):
            entry = flat[port]
            group = re.sub(r"\[\d+\]$", "[]", port)
            period = periods.get(entry["clock"])
            if period is None:
                sys.exit(f"compare_views: {flat_path} gives no period for {entry['clock']}")
            for side, label in ARCS[entry["direction"]]:
                flat_arc = arc_value(entry["direction"], side, period, flat[port][side])
                model_arc = arc_value(entry["direction"], side, period, model[port][side])
                if flat_arc is None and model_arc is None:
                    continue
                row = groups.setdefault((group, label), {"clock": entry["clock"], "ports": 0, "flat": None,
                                                        "model": None, "difference": 0.0, "worst": None})
                row["ports"] += 1
                if flat_arc is None or model_arc is None:
                    failures.append(f"{corner}: {label} of {port} is timed in the "
                                    f"{'model' if flat_arc is None else 'flat block'} only")
                    continue
                pick = min if (side, entry["direction"]) == ("hold", "output") else max
                row["flat"] = flat_arc if row["flat"] is None else pick(row["flat"], flat_arc)
                row["model"] = model_arc if row["model"] is None else pick(row["model"], model_arc)
                difference = model_arc - flat_arc
                if abs(difference) >= abs(row["difference"]):
                    row["difference"], row["worst"] = difference, port

        print(f"compare_views: {corner}, model against the flat block, tolerance {arguments.tolerance:g} ps")
        print(f"  {'group':<22} {'arc':<22} {'clock':<9} {'ports':>5} {'flat ps':>9} {'model ps':>9} {'largest diff':>12}")
        for (group, label), row in sorted(groups.items()):
            if row["flat"] is None:
                continue
            print(f"  {group:<22} {label:<22} {row['clock']:<9} {row['ports']:>5} {row['flat']:>9.1f} "
                  f"{row['model']:>9.1f} {row['difference']:>+12.1f}")
            if abs(row["difference"]) > arguments.tolerance:
                failures.append(f"{corner}: {label} of {row['worst']} differs by {row['difference']:+.1f} ps")
        if not groups:
            failures.append(f"{corner}: no arc is timed in both")

    for failure in failures:
        print(f"compare_views: {failure}")
    print(f"compare_views: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
