#!/usr/bin/env python3
"""Utilization of a placed or routed design."""

import argparse
import glob
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEF_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lef")
TARGET = 66.0
LOW = 64.0
HIGH = 70.0


class Unreadable(Exception):
    pass


def read_masters(folder):
    """Class and size in um of every master and site in the LEF files of a folder."""
    masters = {}
    sites = {}
    paths = sorted(glob.glob(os.path.join(folder, "*.lef")))
    if not paths:
        raise Unreadable(f"no LEF files in {folder}")
    for path in paths:
        kind = None
        name = None
        for line in open(path, errors="replace"):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                kind = name = "PROPERTYDEFINITIONS"
            elif kind == "PROPERTYDEFINITIONS":
                if words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                    kind = name = None
            elif len(words) >= 2 and (words[0] == "MACRO" or (words[0] == "SITE" and kind is None)):
                kind, name = words[0], words[1]
                if kind == "MACRO":
                    masters[name] = {"class": "", "width": None, "height": None}
            elif words[0] == "END" and len(words) >= 2 and words[1] == name:
                kind = name = None
            elif kind == "MACRO" and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:])
            elif kind and words[0] == "SIZE" and len(words) >= 4:
                width, height = float(words[1]), float(words[3])
                if kind == "MACRO":
                    masters[name]["width"], masters[name]["height"] = width, height
                else:
                    sites[name] = (width, height)
    return masters, sites


def read_def(path):
    """Units, rows and placed components of a DEF; the nets and routes after them are not read."""
    if not os.path.isfile(path):
        raise Unreadable(f"cannot read {path}")
    design = {"units": None, "rows": [], "components": []}
    declared = None
    statement = ""
    section = None
    with open(path, errors="replace") as text:
        for line in text:
            statement += line
            if ";" not in line:
                continue
            for part in statement.split(";")[:-1]:
                if section == "done":
                    break
                words = part.split()
                # an END line has no semicolon of its own
                while words[:1] == ["END"]:
                    if words[1:2] == ["COMPONENTS"] and section == "COMPONENTS":
                        section = "done"
                    words = words[2:]
                if not words or section == "done":
                    continue
                if section == "COMPONENTS":
                    if words[0] == "-" and len(words) >= 3:
                        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s", part)
                        design["components"].append((words[1], words[2], bool(placed)))
                elif words[0] == "UNITS" and len(words) >= 4:
                    design["units"] = float(words[3])
                elif words[0] == "ROW" and len(words) >= 10:
                    step = (int(words[11]), int(words[12])) if len(words) >= 13 else (0, 0)
                    design["rows"].append((words[2], int(words[3]), int(words[4]),
                                           int(words[7]), int(words[9]), *step))
                elif words[0] == "COMPONENTS" and len(words) == 2:
                    declared = int(words[1])
                    section = "COMPONENTS"
            statement = statement.rsplit(";", 1)[1]
            if section == "done":
                break
    if design["units"] is None:
        raise Unreadable(f"{path} has no UNITS line")
    if not design["rows"]:
        raise Unreadable(f"{path} has no rows")
    if declared is None or section != "done":
        raise Unreadable(f"{path} has no complete COMPONENTS section")
    if declared != len(design["components"]):
        raise Unreadable(f"{path} declares {declared} components and lists {len(design['components'])}")
    return design


def core_box(design, sites):
    """Bounding box of the rows in um, as the placer takes the core."""
    units = design["units"]
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        if site not in sites:
            raise Unreadable(f"no LEF gives the size of site {site}")
        width = sites[site][0] + (count_x - 1) * step_x / units
        height = sites[site][1] + (count_y - 1) * step_y / units
        boxes.append((x / units, y / units, x / units + width, y / units + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def classify(design, masters):
    """Components by kind: cell, tap, fill or macro; every master must be known."""
    kinds = {"cell": [], "tap": [], "fill": [], "macro": []}
    unknown = sorted({master for _, master, _ in design["components"]
                      if master not in masters or masters[master]["width"] is None})
    if unknown:
        raise Unreadable(f"no LEF gives the size of {len(unknown)} masters, first {unknown[0]}")
    unplaced = [name for name, _, placed in design["components"] if not placed]
    if unplaced:
        raise Unreadable(f"{len(unplaced)} components are not placed, first {unplaced[0]}")
    for name, master, _ in design["components"]:
        lef_class = masters[master]["class"]
        if lef_class.startswith("BLOCK"):
            kind = "macro"
        elif lef_class in ("CORE WELLTAP", "ENDCAP PRE", "ENDCAP POST"):
            kind = "tap"
        elif lef_class == "CORE SPACER":
            kind = "fill"
        elif lef_class.startswith("CORE"):
            kind = "cell"
        else:
            raise Unreadable(f"{name} is a {master} of class '{lef_class}'")
        kinds[kind].append((name, master))
    return kinds


def load(def_path, lef_dir):
    masters, sites = read_masters(lef_dir)
    design = read_def(def_path)
    return design, masters, sites, classify(design, masters)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed design (DEF)")
    parser.add_argument("--lef-dir", default=LEF_DIR, help="folder of the cell and macro LEF files")
    arguments = parser.parse_args()

    print(f"measure_utilization: reading {arguments.def_file}", flush=True)
    try:
        design, masters, sites, kinds = load(arguments.def_file, arguments.lef_dir)
        x0, y0, x1, y1 = core_box(design, sites)
    except (Unreadable, OSError, ValueError) as error:
        print(f"measure_utilization: {error}")
        print("measure_utilization: FAIL")
        return 1

    # Sum each kind's area over the core; fill is counted apart and left out
    core_area = (x1 - x0) * (y1 - y0)
    print(f"  core {x1 - x0:.2f} x {y1 - y0:.2f} um, {core_area:,.0f} um2")
    areas = {}
    for kind in ("cell", "tap", "macro", "fill"):
        areas[kind] = sum(masters[master]["width"] * masters[master]["height"] for _, master in kinds[kind])
        print(f"  {kind:<6} {len(kinds[kind]):>8,} instances {areas[kind]:>12,.0f} um2")
    used = areas["cell"] + areas["tap"] + areas["macro"]
    utilization = 100 * used / core_area

    # Verdict, with the area beyond the band on a miss
    inside = LOW <= utilization <= HIGH
    print(f"  utilization {utilization:.2f}% (cells, taps and macros; target {TARGET:.0f}%, "
          f"allowed {LOW:.0f}% to {HIGH:.0f}%)")
    if utilization > HIGH:
        print(f"measure_utilization: utilization {utilization:.2f}% over {HIGH:.0f}%, "
              f"{used - core_area * HIGH / 100:.1f} um2 over")
    elif utilization < LOW:
        print(f"measure_utilization: utilization {utilization:.2f}% under {LOW:.0f}%, "
              f"{core_area * LOW / 100 - used:.1f} um2 under")
    print(f"measure_utilization: {'PASS' if inside else 'FAIL'}")
    return 0 if inside else 1


if __name__ == "__main__":
    sys.exit(main())
