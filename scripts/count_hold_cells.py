#!/usr/bin/env python3
"""Hold cells of a layout by the step that added them and by the input that they delay."""

import argparse
import re
import sys

HOLD_CELL = re.compile(r"^hold\d+$")
CLASSES = ("SI", "D", "enable", "macro", "port", "other")
OUTPUTS = ("Y", "CON", "SN")
FLOPS = ("SDF", "DFF", "ASYNC_DFF", "DHL", "DLL")
MACROS = ("fakeram", "fakeregfile")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Failure(Exception):
    pass


def say(message):
    print(f"count_hold_cells: {message}", flush=True)


def statements(path, sections):
    """Statements of the named DEF sections as (section, text before the first '+'), streamed."""
    section = None
    seen = set()
    text = []
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in sections and len(words) >= 2:
                    section = words[0]
                    seen.add(section)
                continue
            if words[0] == "END" and len(words) >= 2 and words[1] == section:
                section = None
                if seen == set(sections):
                    break
                continue
            text.append(line)
            if line.rstrip().endswith(";"):
                joined = "".join(text)
                text = []
                yield section, joined.split(" + ", 1)[0].split("\n+", 1)[0]
    missing = [name for name in sections if name not in seen]
    if missing:
        raise Failure(f"{path} has no {' or '.join(missing)} section")


def read_components(path):
    """Master of every component."""
    masters = {}
    for _, text in statements(path, ("COMPONENTS",)):
        words = text.split()
        if len(words) < 3 or words[0] != "-":
            raise Failure(f"{path}: unparsed component: {text.strip()[:80]}")
        masters[words[1]] = words[2]
    return masters


def read_design(path):
    """Masters, and the pins of every net with the net of every pin."""
    masters = {}
    nets = {}
    net_of = {}
    for section, text in statements(path, ("COMPONENTS", "NETS")):
        words = text.split()
        if len(words) < 2 or words[0] != "-":
            raise Failure(f"{path}: unparsed {section.lower()} line: {text.strip()[:80]}")
        if section == "COMPONENTS":
            if len(words) < 3:
                raise Failure(f"{path}: component without a master: {text.strip()[:80]}")
            masters[words[1]] = words[2]
        else:
            pins = CONNECTION.findall(text)
            nets[words[1]] = pins
            for pin in pins:
                net_of[pin] = words[1]
    return masters, nets, net_of


def classify(inst, pin, masters):
    """Class of an input that a hold cell reaches, or None where the path goes on through a gate."""
    if inst == "PIN":
        return "port"
    master = masters.get(inst)
    if master is None:
        raise Failure(f"{unescape(inst)}/{pin} is on a net but not among the components")
    if master.startswith(MACROS):
        return "macro"
    if master.startswith("ICG"):
        return "enable" if pin in ("ENA", "SE") else "other"
    if master.startswith(FLOPS):
        return {"SI": "SI", "D": "D"}.get(pin, "other")
    if master.startswith(("TAP", "FILLER", "DECAP", "TIE")):
        return "other"
    return None


def endpoint_classes(cell, masters, nets, net_of, cone):
    """Classes of the inputs that a hold cell's output reaches through gates, as a set.

    Hold repair also delays a net ahead of the gates that lead to the failing input, so the
    cone is followed to the inputs of registers, memories and gates and to the ports."""
    found = set()
    pending = [cell]
    visited = set()
    while pending:
        driver = pending.pop()
        if driver in visited:
            continue
        visited.add(driver)
        if driver in cone:
            found |= cone[driver]
            continue
        outputs = [net_of[(driver, pin)] for pin in OUTPUTS if (driver, pin) in net_of]
        if not outputs:
            raise Failure(f"{unescape(cell)}: {unescape(driver)} drives no net, so the path does not close")
        loaded = [net for net in outputs if any(inst != driver for inst, pin in nets[net])]
        if not loaded:
            raise Failure(f"{unescape(cell)}: net {unescape(outputs[0])} has no load, so the path does not close")

        # An adder may leave one of its two outputs unused
        for net in loaded:
            loads = [(inst, pin) for inst, pin in nets[net] if inst != driver]
            for inst, pin in loads:
                kind = classify(inst, pin, masters)
                if kind is None:
                    pending.append(inst)
                else:
                    found.add(kind)
    cone[cell] = frozenset(found)
    return cone[cell]


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="layout to count (DEF)")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF",
                        help="an earlier database of the flow as DEF, earliest first")
    parser.add_argument("--last", default="later", help="name of the step after the last --stage")
    arguments = parser.parse_args()

    try:
        stages = []
        for item in arguments.stage:
            if "=" not in item:
                raise Failure(f"--stage {item} is not NAME=DEF")
            name, path = item.split("=", 1)
            say(f"reading the cells of {name} from {path}")
            stages.append((name, {inst for inst in read_components(path) if HOLD_CELL.match(inst)}))

        say(f"reading {arguments.def_file}")
        masters, nets, net_of = read_design(arguments.def_file)
        cells = sorted(inst for inst in masters if HOLD_CELL.match(inst))
        say(f"{len(cells)} hold cells among {len(masters)} components")
        for cell in cells:
            if not masters[cell].startswith(("BUF", "HB")):
                raise Failure(f"hold cell {cell} is a {masters[cell]}, not a buffer")

        # Give a cell to the first step from which it stays in every later database
        names = [name for name, _ in stages] + [arguments.last]
        table = {name: dict.fromkeys(CLASSES + ("mixed",), 0) for name in names}
        cone = {}
        for cell in cells:
            step = arguments.last
            for index in range(len(stages) - 1, -1, -1):
                if cell not in stages[index][1]:
                    break
                step = stages[index][0]
            kinds = endpoint_classes(cell, masters, nets, net_of, cone)
            kind = next(iter(kinds)) if len(kinds) == 1 else "mixed"
            table[step][kind] += 1
    except Failure as failure:
        say(f"FAIL, {failure}")
        return 1

    columns = CLASSES + ("mixed", "total")
    print(f"{'step':<14}" + "".join(f"{column:>9}" for column in columns))
    totals = dict.fromkeys(columns, 0)
    for name in names:
        row = table[name]
        row["total"] = sum(row.values())
        if row["total"] == 0 and name == arguments.last and stages:
            continue
        for column in columns:
            totals[column] += row[column]
        print(f"{name:<14}" + "".join(f"{row[column]:>9}" for column in columns))
    print(f"{'all':<14}" + "".join(f"{totals[column]:>9}" for column in columns))
    say(f"{totals['total']} hold cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
