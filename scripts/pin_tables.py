#!/usr/bin/env python3
"""Pin tables of the integration notes, from a routed DEF."""

import argparse
import os
import re
import sys

EDGE_TITLES = {"west": "West edge", "east": "East edge", "north": "North edge", "south": "South edge"}


def read_pins(path):
    """Die size in um and the signal pins of a DEF, each with its centre, layer and direction."""
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and section):
        sys.exit(f"pin_tables: {path} has no units, die area or pin section")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())

    pins = []
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            sys.exit(f"pin_tables: unparsed pin statement: {' '.join(words[:6])}")
        if "SPECIAL" in words:
            continue
        name = words[1]
        direction = words[words.index("DIRECTION") + 1].lower() if "DIRECTION" in words else "?"
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else "?"
        for keyword in ("PLACED", "FIXED"):
            if keyword in words:
                at = words.index(keyword)
                x, y = int(words[at + 2]) / scale, int(words[at + 3]) / scale
                break
        else:
            sys.exit(f"pin_tables: pin {name} is not placed")
        pins.append({"name": name, "direction": direction, "layer": layer, "x": x, "y": y})
    if not pins:
        sys.exit(f"pin_tables: {path} has no signal pins")
    return (x1 - x0, y1 - y0), pins


def edge_of(pin, width, height):
    """The edge that a pin lies nearest."""
    distances = {"west": pin["x"], "east": width - pin["x"], "south": pin["y"], "north": height - pin["y"]}
    return min(distances, key=distances.get)


def bus_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def table(header, rows):
    lines = [".. csv-table::", "   :header: " + ", ".join(f'"{cell}"' for cell in header), ""]
    lines.extend("   " + ", ".join(f'"{cell}"' for cell in row) for row in rows)
    return lines + [""]


def side_table(edge, pins, height):
    rows = []
    for order, pin in enumerate(sorted(pins, key=lambda pin: pin["y"]), 1):
        rows.append([order, f"``{pin['name']}``", pin["direction"], pin["layer"], f"{pin['y']:.3f}",
                     f"{100 * pin['y'] / height:.1f}"])
    title = f"{EDGE_TITLES[edge]}, {len(pins)} pins from the south end"
    return [title, "~" * len(title), ""] + table(["Order", "Pin", "Direction", "Layer", "y (um)", "Edge (%)"], rows)


def group_table(edge, pins, width):
    """Runs of neighbouring pins that share the word before their first underscore, from the west end."""
    runs = []
    for order, pin in enumerate(sorted(pins, key=lambda pin: pin["x"]), 1):
        word = pin["name"].split("_")[0]
        if runs and runs[-1]["word"] == word:
            runs[-1]["pins"].append(pin)
            runs[-1]["last"] = order
        else:
            runs.append({"word": word, "pins": [pin], "first": order, "last": order})
    rows = []
    for run in runs:
        buses = []
        for pin in run["pins"]:
            if bus_of(pin["name"]) not in buses:
                buses.append(bus_of(pin["name"]))
        label = f"``{run['pins'][0]['name']}``" if len(run["pins"]) == 1 else f"``{run['word']}_``"
        start, end = run["pins"][0]["x"], run["pins"][-1]["x"]
        spans = [f"{run['first']}", f"{start:.3f}", f"{100 * start / width:.1f}"]
        if len(run["pins"]) > 1:
            spans = [f"{spans[0]} to {run['last']}", f"{spans[1]} to {end:.3f}", f"{spans[2]} to {100 * end / width:.1f}"]
        rows.append([label, len(run["pins"]), *spans,
                     ", ".join(f"``{bus}``" for bus in buses)])
    title = f"{EDGE_TITLES[edge]}, {len(pins)} pins in {len(runs)} groups from the west end"
    return [title, "~" * len(title), ""] + table(["Group", "Pins", "Order", "x (um)", "Edge (%)", "Ports"], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    arguments = parser.parse_args()

    (width, height), pins = read_pins(arguments.def_file)
    edges = {edge: [] for edge in EDGE_TITLES}
    for pin in pins:
        edges[edge_of(pin, width, height)].append(pin)

    lines = [
        ".. Written by scripts/pin_tables.py from the routed DEF (make pin-tables, run by make views).",
        "   Edit the script, not this file.",
        "",
        f"The die is {width:.3f} um wide and {height:.3f} um high. Positions are pin centres.",
        "",
    ]
    lines += side_table("west", edges["west"], height)
    lines += side_table("east", edges["east"], height)
    lines += group_table("north", edges["north"], width)
    lines += group_table("south", edges["south"], width)
    text = "\n".join(lines).rstrip() + "\n"

    counts = ", ".join(f"{len(edges[edge])} {edge}" for edge in EDGE_TITLES)
    old = open(arguments.out).read() if os.path.exists(arguments.out) else None
    if old == text:
        print(f"pin_tables: {arguments.out} unchanged ({counts})")
        return 0
    with open(arguments.out, "w") as out:
        out.write(text)
    print(f"pin_tables: {arguments.out} {'written' if old is None else 'changed'} ({counts}); commit it with the layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
