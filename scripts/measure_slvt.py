#!/usr/bin/env python3
"""Share of SLVT cells in a placed or routed design."""

import argparse
import sys

from measure_utilization import LEF_DIR, Unreadable, load

SLVT = "_ASAP7_75t_SL"
THRESHOLDS = {"_ASAP7_75t_R": "RVT", "_ASAP7_75t_L": "LVT", SLVT: "SLVT"}
LIMIT = 25.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed design (DEF)")
    parser.add_argument("--lef-dir", default=LEF_DIR, help="folder of the cell and macro LEF files")
    arguments = parser.parse_args()

    print(f"measure_slvt: reading {arguments.def_file}", flush=True)
    try:
        _, _, _, kinds = load(arguments.def_file, arguments.lef_dir)
    except (Unreadable, OSError, ValueError) as error:
        print(f"measure_slvt: {error}")
        print("measure_slvt: FAIL")
        return 1

    # Count the cells of each threshold; taps, fill and macros are not cells here
    cells = kinds["cell"]
    counts = {name: 0 for name in THRESHOLDS.values()}
    other = []
    for name, master in cells:
        threshold = next((name for suffix, name in THRESHOLDS.items() if master.endswith(suffix)), None)
        if threshold is None:
            other.append(master)
        else:
            counts[threshold] += 1
    if not cells or other:
        print(f"measure_slvt: {len(other)} cells of no known threshold, first {other[0]}" if other
              else "measure_slvt: no cells")
        print("measure_slvt: FAIL")
        return 1
    for threshold, count in counts.items():
        print(f"  {threshold:<5} {count:>8,} cells {100 * count / len(cells):5.1f}%")

    # Verdict
    share = 100 * counts["SLVT"] / len(cells)
    print(f"  SLVT {share:.1f}% of {len(cells):,} cells (limit {LIMIT:.0f}%)")
    print(f"measure_slvt: {'PASS' if share <= LIMIT else 'FAIL'}")
    return 0 if share <= LIMIT else 1


if __name__ == "__main__":
    sys.exit(main())
