"""Layout picture for the README."""

import argparse
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
ROTATED = {"E", "W", "FE", "FW"}

# Layer, fill and frame of each kind of shape
STYLES = {
    "logic": (1, 0xb8c7dc, 0xb8c7dc),
    "register": (2, 0x4a6fa5, 0x4a6fa5),
    "macro": (3, 0xe8a33d, 0x8a5a12),
    "pin": (4, 0xc0392b, 0xc0392b),
    "clock": (5, 0x1e8449, 0x1e8449),
    "die": (6, 0xffffff, 0x303030),
}


def read_sizes(platform):
    """Size in um and class of each master of the platform's LEF files."""
    masters = {}
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "block": False}
            elif name and len(words) >= 2 and words[0] == "CLASS":
                masters[name]["block"] = words[1] == "BLOCK"
            elif name and len(words) >= 4 and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
    return masters


def read_def(path):
    """Units, die and the placed components and pins of a DEF."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    place = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for statement in section.group(1).split(";"):
        words = statement.split()
        found = place.search(statement)
        if len(words) >= 3 and found:
            components.append((words[2], int(found.group(1)) / units, int(found.group(2)) / units, found.group(3)))
    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for statement in section.group(1).split(";"):
        words = statement.split()
        found = place.search(statement)
        if len(words) >= 2 and found and "SPECIAL" not in words:
            pins.append((words[1], int(found.group(1)) / units, int(found.group(2)) / units))
    return die, components, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--width", type=int, default=400, help="width in pixels")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    masters = read_sizes(platform)
    die, components, pins = read_def(arguments.def_file)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in STYLES.items()}

    # Draw each cell and macro at its place
    counts = {"logic": 0, "register": 0, "macro": 0}
    for master, x, y, orientation in components:
        if PHYSICAL.match(master):
            continue
        if master not in masters or masters[master]["size"] is None:
            sys.exit(f"picture: no size for {master}")
        width, height = masters[master]["size"]
        if orientation in ROTATED:
            width, height = height, width
        kind = "macro" if masters[master]["block"] else "register" if REGISTER.match(master) else "logic"
        counts[kind] += 1
        top.shapes(layers[kind]).insert(db.DBox(x, y, x + width, y + height))

    # Draw each pin as a tab into the core, long enough to show at the picture's scale; clocks are longer
    x0, y0, x1, y1 = die
    for name, x, y in pins:
        kind = "clock" if name.startswith("clk_") else "pin"
        depth, half = (10.0, 1.5) if kind == "clock" else (6.0, 0.3)
        edges = {x - x0: (x0, y - half, x0 + depth, y + half), x1 - x: (x1 - depth, y - half, x1, y + half),
                 y - y0: (x - half, y0, x + half, y0 + depth), y1 - y: (x - half, y1 - depth, x + half, y1)}
        top.shapes(layers[kind]).insert(db.DBox(*edges[min(edges)]))
    top.shapes(layers["die"]).insert(db.DBox(x0, y0, x1, y1))

    # Draw with solid fills on white, the die beneath the rest
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.max_hier()
    for kind in ("die", "logic", "register", "macro", "pin", "clock"):
        number, fill, frame = STYLES[kind]
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.zoom_box(db.DBox(x0 - 4, y0 - 4, x1 + 4, y1 + 4))
    height = round(arguments.width * (y1 - y0 + 8) / (x1 - x0 + 8))
    view.save_image(arguments.png, arguments.width, height)
    print(f"picture: {counts['logic'] + counts['register']} cells, {counts['macro']} macros and {len(pins)} pins "
          f"in {arguments.png}, {arguments.width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
