#!/usr/bin/env python3
# Flow against sign-off endpoint slack

import argparse
import os
import re
import sys

CORNERS = {"slow": "SS", "fast": "FF"}
CHECKS = {"max": "setup", "min": "hold"}
CLASSES = ["register D", "scan input", "memory input", "output port", "other", "all"]

# Sign-off row kinds that carry nothing for this comparison
SIGNOFF_OTHER_KINDS = {
    "call", "cell_arc", "clock", "derived", "diode", "included", "loaded", "nearest", "no_view",
    "origin", "pad", "pin_latency", "port", "reference", "register", "sdc", "sink", "unannotated",
    "warning", "width",
}
FLOW_HEADER = ["kind", "corner", "side", "role", "port", "slack_ps", "endpoint", "startpoint", "cell"]


class ParseError(Exception):
    pass


def fail(message):
    print(f"correlation: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ParseError(f"{where}: '{text}' is no number")


def keep_worst(table, key, row):
    if key not in table or row["slack"] < table[key]["slack"]:
        table[key] = row


def read_flow(path):
    """Return {(corner, side): {endpoint: row}} from the flow's TSV, slack in ps."""
    if not os.path.isfile(path):
        raise ParseError(f"{path}: no such file")
    ends = {(corner, side): {} for corner in CORNERS for side in CHECKS}
    worst = {}
    rows = 0
    closed = None
    with open(path) as file:
        for line_number, line in enumerate(file, 1):
            where = f"{path}:{line_number}"
            fields = line.rstrip("\n").split("\t")
            if closed is not None:
                raise ParseError(f"{where}: line after the end row")
            if line_number == 1:
                if fields != FLOW_HEADER:
                    raise ParseError(f"{where}: header is not {' '.join(FLOW_HEADER)}")
                continue
            kind = fields[0]
            if kind == "slack" and len(fields) == 9:
                _, corner, side, role, port, slack, endpoint, startpoint, cell = fields
                if corner not in CORNERS or side not in CHECKS or port not in ("0", "1"):
                    raise ParseError(f"{where}: unknown corner, side or port flag")
                row = {"slack": number(slack, where), "role": role, "port": port == "1",
                       "start": startpoint, "cell": cell}
                keep_worst(ends[corner, side], endpoint, row)
                rows += 1
            elif kind == "worst" and len(fields) == 4:
                worst[fields[1], fields[2]] = number(fields[3], where)
            elif kind == "end" and len(fields) == 2:
                closed = int(number(fields[1], where))
            else:
                raise ParseError(f"{where}: unparsed line: {line.strip()[:120]}")
    if closed is None:
        raise ParseError(f"{path}: no end row, the file is cut short")
    if closed != rows:
        raise ParseError(f"{path}: end row counts {closed} rows, the file has {rows}")
    for key, table in ends.items():
        if key not in worst:
            raise ParseError(f"{path}: no worst row for {' '.join(key)}")
        if not table:
            raise ParseError(f"{path}: no endpoints for {' '.join(key)}")
        lowest = min(row["slack"] for row in table.values())
        if abs(lowest - worst[key]) > 0.01:
            raise ParseError(f"{path}: worst {' '.join(key)} is {worst[key]:.3f} ps, its rows give {lowest:.3f}")
    return ends


def read_signoff(path):
    """Return ({side: {endpoint: row}}, {instance: cell}, {macro pins}) from sign-off's sta.tsv, slack in ps."""
    if not os.path.isfile(path):
        raise ParseError(f"{path}: no such file")
    ends = {side: {} for side in CHECKS}
    cells = {}
    macro_pins = set()
    worst = {}
    closed = False
    with open(path) as file:
        for line_number, line in enumerate(file, 1):
            where = f"{path}:{line_number}"
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if closed:
                raise ParseError(f"{where}: line after the end row")
            if kind == "slack":
                if len(fields) != 7 or fields[1] not in CHECKS or fields[3] not in ("0", "1"):
                    raise ParseError(f"{where}: unparsed slack row: {line.strip()[:120]}")
                _, side, role, port, slack, endpoint, startpoint = fields
                row = {"slack": number(slack, where) * 1000, "role": role, "port": port == "1",
                       "start": startpoint}
                keep_worst(ends[side], endpoint, row)
            elif kind == "cell" and len(fields) >= 3:
                for instance in fields[3:]:
                    cells[instance] = fields[1]
            elif kind == "macro_pin" and len(fields) == 2:
                macro_pins.add(fields[1])
            elif kind == "worst" and len(fields) == 3 and fields[1] in CHECKS:
                worst[fields[1]] = number(fields[2], where) * 1000
            elif kind == "end" and len(fields) == 1:
                closed = True
            elif kind in SIGNOFF_OTHER_KINDS:
                continue
            else:
                raise ParseError(f"{where}: unparsed line: {line.strip()[:120]}")
    if not closed:
        raise ParseError(f"{path}: no end row, the file is cut short")
    for side, table in ends.items():
        if not table:
            raise ParseError(f"{path}: no {CHECKS[side]} endpoints")
        if side not in worst:
            raise ParseError(f"{path}: no worst row for {side}")
        lowest = min(row["slack"] for row in table.values())
        if abs(lowest - worst[side]) > 0.01:
            raise ParseError(f"{path}: worst {side} is {worst[side]:.3f} ps, its rows give {lowest:.3f}")
    return ends, cells, macro_pins


def classify(endpoint, row, cell, macro_pins):
    if row["port"]:
        return "output port"
    if endpoint in macro_pins or re.match(r"fake(ram|regfile)_", cell):
        return "memory input"
    pin = endpoint.rsplit("/", 1)[-1]
    if pin in ("SI", "SE") and cell.startswith("SDF"):
        return "scan input"
    if pin == "D" and re.match(r"(S?DFF|SDF|DHL|DLL)", cell):
        return "register D"
    return "other"


def percentile(ordered, fraction):
    index = min(len(ordered) - 1, max(0, round(fraction * (len(ordered) - 1))))
    return ordered[index]


def compare(mode, corner, side, flow_ends, signoff_ends, cells, macro_pins, near):
    groups = {name: [] for name in CLASSES}
    flips = {"flow_pass_signoff_fail": 0, "flow_fail_signoff_pass": 0}
    mismatched_cells = []
    for endpoint, signoff_row in signoff_ends.items():
        flow_row = flow_ends.get(endpoint)
        if flow_row is None:
            continue
        instance = endpoint.rsplit("/", 1)[0]
        cell = flow_row["cell"]
        if not signoff_row["port"] and cells.get(instance, cell) != cell:
            mismatched_cells.append(endpoint)
        name = classify(endpoint, signoff_row, cell, macro_pins)
        difference = flow_row["slack"] - signoff_row["slack"]
        item = (difference, endpoint, flow_row["slack"], signoff_row["slack"])
        groups[name].append(item)
        groups["all"].append(item)
        if flow_row["slack"] >= 0 > signoff_row["slack"]:
            flips["flow_pass_signoff_fail"] += 1
        if signoff_row["slack"] >= 0 > flow_row["slack"]:
            flips["flow_fail_signoff_pass"] += 1
    flow_only = sorted(set(flow_ends) - set(signoff_ends))
    signoff_only = sorted(set(signoff_ends) - set(flow_ends))

    lines = []
    for name in CLASSES:
        items = groups[name]
        if not items:
            continue
        ordered = sorted(item[0] for item in items)
        largest = max(items, key=lambda item: abs(item[0]))
        close = [item for item in items if item[3] < near]
        optimistic_close = max(close, key=lambda item: item[0]) if close else None
        lines.append({
            "mode": mode, "corner": CORNERS[corner], "check": CHECKS[side], "class": name,
            "count": len(items), "min": ordered[0], "p1": percentile(ordered, 0.01),
            "median": percentile(ordered, 0.5), "p99": percentile(ordered, 0.99), "max": ordered[-1],
            "largest": largest[0], "largest_endpoint": largest[1],
            "near_count": len(close),
            "near_max": optimistic_close[0] if optimistic_close else None,
            "near_endpoint": optimistic_close[1] if optimistic_close else "",
        })
    return lines, flips, flow_only, signoff_only, mismatched_cells


def main():
    parser = argparse.ArgumentParser(description="Compare the flow's endpoint slack with sign-off's")
    parser.add_argument("--flow", required=True, help="folder with the flow's <mode>.tsv")
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder (<mode>/<SS|FF>/sta.tsv)")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture"])
    parser.add_argument("--near", type=float, default=50.0,
                        help="sign-off slack in ps below which an endpoint counts as near critical")
    parser.add_argument("--out", help="write the summary as TSV here too")
    parser.add_argument("--allow-unmatched", action="store_true",
                        help="report endpoints timed on one side only instead of failing on them")
    args = parser.parse_args()

    summary = []
    problems = []
    try:
        for mode in args.modes:
            flow_path = os.path.join(args.flow, f"{mode}.tsv")
            print(f"correlation: {mode}: reading {flow_path}", flush=True)
            flow = read_flow(flow_path)
            for corner, signoff_corner in CORNERS.items():
                signoff_path = os.path.join(args.signoff, mode, signoff_corner, "sta.tsv")
                print(f"correlation: {mode} {signoff_corner}: reading {signoff_path}", flush=True)
                signoff, cells, macro_pins = read_signoff(signoff_path)
                for side in CHECKS:
                    lines, flips, flow_only, signoff_only, mismatched = compare(
                        mode, corner, side, flow[corner, side], signoff[side], cells, macro_pins, args.near)
                    label = f"{mode} {signoff_corner} {CHECKS[side]}"
                    matched = lines[-1]["count"] if lines else 0
                    print(f"correlation: {label}: {matched} endpoints matched, {len(flow_only)} in the flow only, "
                          f"{len(signoff_only)} in sign-off only, {flips['flow_pass_signoff_fail']} pass in the flow "
                          f"and fail sign-off, {flips['flow_fail_signoff_pass']} the converse", flush=True)
                    for endpoint in flow_only[:5]:
                        print(f"correlation: {label}: flow only: {endpoint}")
                    for endpoint in signoff_only[:5]:
                        print(f"correlation: {label}: sign-off only: {endpoint}")
                    if mismatched:
                        problems.append(f"{label}: {len(mismatched)} endpoints on cells that differ, "
                                        f"first {mismatched[0]}")
                    if (flow_only or signoff_only) and not args.allow_unmatched:
                        problems.append(f"{label}: {len(flow_only)} endpoints in the flow only and "
                                        f"{len(signoff_only)} in sign-off only")
                    for line in lines:
                        line.update(flips)
                        line["flow_only"] = len(flow_only)
                        line["signoff_only"] = len(signoff_only)
                    summary.extend(lines)
    except ParseError as error:
        fail(str(error))

    columns = ["mode", "corner", "check", "class", "count", "min", "p1", "median", "p99", "max",
               "near_count", "near_max", "largest", "largest_endpoint"]
    print()
    print(f"Difference of the flow's slack from sign-off's in ps (flow minus sign-off), near = sign-off slack under "
          f"{args.near:g} ps")
    print("{:<7} {:<3} {:<5} {:<12} {:>6} {:>7} {:>7} {:>7} {:>7} {:>7} {:>5} {:>8} {:>8}  {}".format(
        "mode", "crn", "check", "class", "count", "min", "p1", "median", "p99", "max", "near", "near_max",
        "largest", "endpoint"))
    for line in summary:
        near_max = "-" if line["near_max"] is None else f"{line['near_max']:.1f}"
        print("{:<7} {:<3} {:<5} {:<12} {:>6} {:>7.1f} {:>7.1f} {:>7.1f} {:>7.1f} {:>7.1f} {:>5} {:>8} {:>8.1f}  {}".format(
            line["mode"], line["corner"], line["check"], line["class"], line["count"], line["min"], line["p1"],
            line["median"], line["p99"], line["max"], line["near_count"], near_max, line["largest"],
            line["largest_endpoint"]))

    if args.out:
        with open(args.out, "w") as file:
            extra = ["near_endpoint", "flow_pass_signoff_fail", "flow_fail_signoff_pass", "flow_only", "signoff_only"]
            file.write("\t".join(columns + extra) + "\n")
            for line in summary:
                file.write("\t".join(str(line[name]) if not isinstance(line[name], float) else f"{line[name]:.3f}"
                                     for name in columns + extra) + "\n")
        print(f"correlation: wrote {args.out}")

    if problems:
        for problem in problems:
            print(f"correlation: {problem}", file=sys.stderr)
        fail(f"{len(problems)} groups do not match endpoint for endpoint")
    print(f"correlation: {len(summary)} rows over {len(args.modes)} modes")


if __name__ == "__main__":
    main()
