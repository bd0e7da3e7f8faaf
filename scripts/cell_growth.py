#!/usr/bin/env python3
"""Cells and area that each stage of the layout flow adds, by cause."""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import count_hold_cells  # noqa: E402

MASTER = re.compile(r"^([A-Za-z0-9_]+?)(x[0-9p]+f?)_ASAP7_75t_(R|L|SL)$")
SCAN_TWIN = re.compile(r"^DFF([HL])QN$")
BUFFERS = ("BUF", "HB", "INV", "CKINV")
FAMILIES = {"CKINVDC": "INV", "HB1": "BUF", "HB2": "BUF", "HB3": "BUF", "HB4": "BUF"}

# Masters that the flow's clock scripts give by name: the leaf clones and OCC_core's gates
FLOW_MASTERS = {"ICGx5_ASAP7_75t_SL", "ICGx2_ASAP7_75t_SL"}

# Causes of added cells by name, first match wins
ADDED = [
    (count_hold_cells.HOLD_CELL, "hold buffers"),
    (re.compile(r"^rebuffer\d+$"), "timing repair buffers (rebuffer)"),
    (re.compile(r"^remap\d+$"), "rebuilt logic cones (remap)"),
    (re.compile(r"^(load_slew|fanout|split|wire|max_cap|max_length)\d+(_\d+)?$"),
     "slew and load repair buffers"),
    (re.compile(r"^(input|output)\d+$"), "port buffers"),
    (re.compile(r"^clkbuf_"), "clock tree buffers"),
    (re.compile(r"^clktree_core_pad_\d+$"), "core clock tree padding"),
    (re.compile(r"^clktree_core_"), "core clock tree buffers"),
    (re.compile(r"^clkload\d+"), "clock tree dummy loads"),
    (re.compile(r"_leaf\d+$"), "clock gate clones"),
    (re.compile(r"^scan_(in|out)_\d+_buffer$"), "scan port buffers"),
    (re.compile(r"^(clk_scan_buffer_\d+|clk_scan_u_occ_(core|l1)_\d+|clk_mac_buffer|clk_core_unit_buffer)$"), "clock port buffers"),
]

# The timing-driven global placement keeps the buffers of its own repair under the same prefix
STAGE_LABELS = {
    ("3_3_place_gp", "timing repair buffers (rebuffer)"): "timing-driven placement buffers (rebuffer)",
}

HOLD_CLASSES = {
    "macro": "memory input",
    "D": "register D",
    "SI": "scan input",
    "port": "port",
    "enable": "clock gate enable",
    "other": "other input",
    "mixed": "mixed",
}

# Counts that the logs report, each beside the causes whose cells it counts (added, or changed)
BUFFER_CAUSES = ("timing repair buffers (rebuffer)", "slew and load repair buffers")
LOGIC_REMOVALS = ("removed synthesized logic", "removed rebuilt logic cones (remap)")
LOG_COUNTS = [
    ("hold buffers inserted", re.compile(r"RSZ-0032\] Inserted (\d+) hold buffers"),
     lambda cause: cause.startswith("hold buffers,"), 0),
    ("buffers inserted", re.compile(r"RSZ-00(?:40|38)\] Inserted (\d+) buffers"),
     lambda cause: cause in BUFFER_CAUSES, 0),
    ("port buffers inserted", re.compile(r"RSZ-002[78]\] Inserted (\d+) \S+ (?:in|out)put buffers"),
     lambda cause: cause == "port buffers", 0),
    ("buffers removed", re.compile(r"RSZ-00(?:59|26)\] Removed (\d+) buffers"),
     lambda cause: (cause.startswith("removed ") and cause not in LOGIC_REMOVALS)
     or cause == "hold buffers removed", 0),
    ("cells resized", re.compile(r"RSZ-0(?:051|039|132)\] Resized (\d+) instances"),
     lambda cause: True, 1),
    ("clock buffers created", re.compile(r"CTS-0018\]\s+Created (\d+) clock buffers"),
     lambda cause: cause == "clock tree buffers", 0),
    ("taps and end caps", re.compile(r"TAP-000[45]\] Inserted (\d+) "),
     lambda cause: cause == "taps and end caps", 0),
    ("cells added by the routed repair", re.compile(r"^eco: \w+ round \d+: (\d+) cells added"),
     lambda cause: True, 0),
]
LOG_AREA = re.compile(r"^Design area (\d+) um\^2 (\d+)% utilization")
HELD_BY_FLOW = re.compile(r"^clocks: (\S+) after \S+ held as (\S+)$|^eco: \w+: (\S+) \S+ to (\S+)$")


class Failure(Exception):
    pass


def say(message):
    print(f"cell_growth: {message}", flush=True)


def read_cells(path):
    """Core area and the cells of one stage as name: (master, area, kind)."""
    cells = {}
    core = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "# core_area_um2" and len(fields) == 2:
                core = float(fields[1])
            elif fields == ["name", "master", "area_um2", "kind"]:
                continue
            elif len(fields) == 4 and fields[3] in ("logic", "tap", "fill", "macro", "physical"):
                cells[fields[0]] = (fields[1], float(fields[2]), fields[3])
            else:
                raise Failure(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
    if core is None:
        raise Failure(f"{path} gives no core area")
    if not cells:
        raise Failure(f"{path} lists no cells")
    return core, cells


def master_parts(master):
    """Family, drive, strength and threshold; clock inverters and delay cells join their family."""
    match = MASTER.match(master)
    if not match:
        return None
    function, drive, threshold = match.groups()
    family = FAMILIES.get(function, function)
    return family, drive, float(drive[1:].rstrip("f").replace("p", ".")), threshold


def added_cause(name, master):
    if master.startswith("TIE"):
        return "tie cells split by load"
    for pattern, label in ADDED:
        if pattern.search(name):
            return label
    return None


def origin_of(name, master, synthesized):
    if name in synthesized:
        return "synthesized buffers" if master.startswith(BUFFERS) else "synthesized logic"
    return added_cause(name, master) or "other cells"


def change_cause(name, before, after, area_before, area_after, held):
    if name in held or after in FLOW_MASTERS:
        return "clock cells set by the flow's scripts"
    old = master_parts(before)
    new = master_parts(after)
    if old is None or new is None:
        return "other master changes"
    scan = SCAN_TWIN.match(old[0])
    if scan and new[0] == "SDF" + scan.group(1):
        return "scan flop swap"
    if old[0] != new[0]:
        return "function changed in place"
    if old[1] == new[1]:
        return "threshold swaps"
    if old[2] != new[2]:
        return "upsized" if new[2] > old[2] else "downsized"
    if area_after != area_before:
        return "upsized" if area_after > area_before else "downsized"
    return "other master changes"


def read_log(path):
    """Counts that the stage's log reports, its last design area, and cells the flow sized by name."""
    counts = {}
    area = None
    held = set()
    with open(path, errors="replace") as handle:
        for line in handle:
            for label, pattern, _, _ in LOG_COUNTS:
                match = pattern.search(line)
                if match:
                    counts[label] = counts.get(label, 0) + int(match.group(1))
            match = LOG_AREA.match(line)
            if match:
                area = (int(match.group(1)), int(match.group(2)))
            match = HELD_BY_FLOW.match(line.strip())
            if match:
                held.add((match.group(1) or match.group(3)).replace("\\", ""))
    return counts, area, held


def classify_hold_cells(def_path, names):
    """Class of the inputs that each surviving hold cell delays, by count_hold_cells' rules."""
    say(f"reading {def_path} for the hold cells' loads")
    masters, nets, net_of = count_hold_cells.read_design(def_path)
    in_def = {count_hold_cells.unescape(inst): inst for inst in masters
              if count_hold_cells.HOLD_CELL.match(inst)}
    if set(in_def) != names:
        raise Failure(f"{def_path} holds {len(in_def)} hold cells and the last stage {len(names)}, "
                      "so the DEF is not of the last stage")
    cone = {}
    classes = {}
    for name, inst in in_def.items():
        kinds = count_hold_cells.endpoint_classes(inst, masters, nets, net_of, cone)
        classes[name] = next(iter(kinds)) if len(kinds) == 1 else "mixed"
    return classes


def simple_table(header, rows, right):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(value.rjust(width) if column in right else value.ljust(width)
                         for column, (value, width) in enumerate(zip(row, widths))).rstrip()

    return "\n".join([rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow_dir", help="the build's flow folder, with logs/ and results/")
    parser.add_argument("cells_dir", help="folder of the stages' cell lists (STAGE.tsv)")
    parser.add_argument("--def", dest="def_file",
                        help="DEF of the last stage, for the hold cells' loads (default results/6_final.def)")
    parser.add_argument("--out", help="write the tables to this file as well")
    arguments = parser.parse_args()

    try:
        paths = sorted(glob.glob(os.path.join(arguments.cells_dir, "*.tsv")))
        if len(paths) < 2:
            raise Failure(f"{arguments.cells_dir} holds {len(paths)} cell lists, at least two are needed")
        stages = [os.path.basename(path)[:-4] for path in paths]
        log_dir = os.path.join(arguments.flow_dir, "logs")
        if not os.path.isdir(log_dir):
            raise Failure(f"no log folder {log_dir}")

        # Read every stage and its log
        data = {}
        logs = {}
        for stage, path in zip(stages, paths):
            say(f"reading {stage}")
            data[stage] = read_cells(path)
            log_path = os.path.join(log_dir, stage + ".log")
            if os.path.isfile(log_path):
                logs[stage] = read_log(log_path)

        # The final report reads the last database and has no stage of its own
        report_log = os.path.join(log_dir, "6_report.log")
        if stages[-1] not in logs and os.path.isfile(report_log):
            logs[stages[-1]] = read_log(report_log)
        synthesized = {name for name, (_, _, kind) in data[stages[0]][1].items() if kind == "logic"}

        # Compare each stage with the one before
        table = {}
        other_names = []
        hold_added = {}
        for before_stage, stage in zip(stages, stages[1:]):
            before = data[before_stage][1]
            after = data[stage][1]
            held = logs[stage][2] if stage in logs else set()

            def add(cause, added, changed, area):
                row = table.setdefault((stage, cause), [0, 0, 0.0])
                row[0] += added
                row[1] += changed
                row[2] += area

            for name, (master, area, kind) in after.items():
                if name not in before:
                    if kind == "fill":
                        continue
                    if kind == "tap":
                        add("taps and end caps", 1, 0, area)
                        continue
                    if kind != "logic":
                        add(f"{kind} cells", 1, 0, area)
                        continue
                    cause = added_cause(name, master)
                    if cause is None:
                        other_names.append((stage, name, master))
                        cause = "other (not attributed)"
                    if cause == "hold buffers":
                        hold_added[name] = stage
                        continue
                    add(STAGE_LABELS.get((stage, cause), cause), 1, 0, area)
                    continue
                old_master, old_area, old_kind = before[name]
                if old_master == master or kind == "fill":
                    continue
                if kind != "logic" or old_kind != "logic":
                    add(f"{kind} cells changed", 0, 1, area - old_area)
                    continue
                add(change_cause(name, old_master, master, old_area, area, held), 0, 1, area - old_area)

            for name, (master, area, kind) in before.items():
                if name in after or kind == "fill":
                    continue
                if kind == "logic" and count_hold_cells.HOLD_CELL.match(name):
                    add("hold buffers removed", -1, 0, -area)
                    continue
                origin = origin_of(name, master, synthesized) if kind == "logic" else f"{kind} cells"
                add(f"removed {origin}", -1, 0, -area)
            say(f"{before_stage} to {stage}: {len(after) - len(before):+d} cells")

        # Split the hold buffers by the inputs that they delay in the last stage
        last = stages[-1]
        survivors = {name for name, (_, _, kind) in data[last][1].items()
                     if kind == "logic" and count_hold_cells.HOLD_CELL.match(name)}
        def_file = arguments.def_file or os.path.join(arguments.flow_dir, "results", last + ".def")
        classes = classify_hold_cells(def_file, survivors)
        for name, stage in hold_added.items():
            row_class = HOLD_CLASSES[classes[name]] if name in classes else "removed later"
            area = data[stage][1][name][1]
            row = table.setdefault((stage, f"hold buffers, {row_class}"), [0, 0, 0.0])
            row[0] += 1
            row[2] += area
        say(f"{len(survivors)} hold cells in {last}, {len(hold_added)} added on the way")
    except (Failure, count_hold_cells.Failure, OSError, ValueError) as error:
        say(f"FAIL, {error}")
        return 1

    # Causes, largest area first
    rows = sorted(table.items(), key=lambda item: (-round(item[1][2], 3), -item[1][0], item[0]))
    causes = simple_table(
        ["stage", "cause", "cells added", "cells changed", "area change (um2)"],
        [[stage, cause, f"{added:,}", f"{changed:,}", f"{round(area, 1) or 0.0:+,.1f}"]
         for (stage, cause), (added, changed, area) in rows],
        right={2, 3, 4})

    # Stage totals and the area that utilization counts (cells, taps and macros over the core)
    core = next(data[stage][0] for stage in stages if data[stage][0] > 0)
    totals = []
    previous = None
    for stage in stages:
        cells = data[stage][1]
        sums = {kind: [0, 0.0] for kind in ("logic", "tap", "macro", "fill")}
        for _, area, kind in cells.values():
            if kind in sums:
                sums[kind][0] += 1
                sums[kind][1] += area
        used = sums["logic"][1] + sums["tap"][1] + sums["macro"][1]
        change = used - previous if previous is not None else 0.0
        previous = used
        log_area = logs.get(stage, (None, None))[1]
        totals.append([stage, f"{sums['logic'][0]:,}", f"{sums['logic'][1]:,.1f}",
                       f"{sums['tap'][1]:,.1f}", f"{sums['macro'][1]:,.1f}", f"{round(change, 1) or 0.0:+,.1f}",
                       f"{100 * used / core:.2f}%",
                       f"{log_area[0]:,} um2, {log_area[1]}%" if log_area else "no line"])
    stage_table = simple_table(
        ["stage", "cells", "cell area", "taps", "macros", "change", "utilization", "log's design area"],
        totals, right={1, 2, 3, 4, 5, 6})

    # Log counts beside the database's own
    checks = []
    for stage in stages:
        if stage not in logs:
            continue
        counts, log_area, _ = logs[stage]
        for label, _, counted, column in LOG_COUNTS:
            if label not in counts:
                continue
            found = sum(abs(values[column]) for (row_stage, cause), values in table.items()
                        if row_stage == stage and counted(cause))
            checks.append([stage, label, f"{counts[label]:,}", f"{found:,}", f"{found - counts[label]:+,}"])
        if log_area:
            used = sum(area for _, area, kind in data[stage][1].values() if kind in ("logic", "tap", "macro"))
            checks.append([stage, "design area (um2)", f"{log_area[0]:,}", f"{used:,.0f}",
                           f"{round(used - log_area[0]) or 0:+,}"])
    check_table = simple_table(["stage", "log line", "log", "database", "difference"], checks,
                               right={2, 3, 4})

    text = "\n\n".join([
        "Cell growth by cause",
        causes,
        f"Stage totals (utilization over the core of {core:,.1f} um2; the synthesized netlist is "
        "measured on the floorplan's core)",
        stage_table,
        "The logs' counts against the databases (a count of changes is taken between saved stages, "
        "so a cell that a step changes twice, or changes back, counts once or not at all)",
        check_table,
    ]) + "\n"
    print(text)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
        say(f"wrote {arguments.out}")

    if other_names:
        for stage, name, master in other_names[:10]:
            say(f"not attributed: {stage} {name} ({master})")
        say(f"{len(other_names)} added cells not attributed, listed as other")
    return 0


if __name__ == "__main__":
    sys.exit(main())
