#!/usr/bin/env python3
"""Slack check of the placed design against the pending list."""

import argparse
import fnmatch
import os
import re
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
FIGURES = {
    "wns": ("placed_setup_wns", r"^wns\s+(-?\d+(?:\.\d+)?)\s+ps\s*$"),
    "tns": ("placed_setup_wns", r"^tns\s+(-?\d+(?:\.\d+)?)\s+ps\s*$"),
    "worst hold": ("placed_hold_wns", r"^worst hold\s+(-?\d+(?:\.\d+)?)\s+ps\s*$"),
}


def read_report(path):
    """The slack figures of the report, in ps; a figure that is missing or unreadable is None."""
    figures = dict.fromkeys(FIGURES)
    for line in open(path):
        for name, (_, pattern) in FIGURES.items():
            found = re.match(pattern, line.strip())
            if found:
                figures[name] = float(found.group(1))
    return figures


def read_pending(path):
    """Rows of the pending list as key and reason; comments and blank lines are skipped."""
    rows = []
    if not os.path.exists(path):
        return rows
    for line in open(path):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        key, _, reason = text.partition(" ")
        rows.append((key, reason.strip()))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", nargs="?", default=os.path.join(ROOT, "build/flow/reports/placed_timing.rpt"),
                        help="timing report of the placed design")
    parser.add_argument("--pending", default=os.path.join(ROOT, "signoff/pending"), help="pending list")
    arguments = parser.parse_args()

    print(f"check_slack: {os.path.relpath(arguments.report)}")
    if not os.path.isfile(arguments.report):
        print("check_slack: FAIL, no timing report")
        return 1
    figures = read_report(arguments.report)
    unread = [name for name, value in figures.items() if value is None]
    if unread:
        print(f"check_slack: FAIL, unparsed report (no figure for {', '.join(unread)})")
        return 1

    # Judge each key once, by its worst figure
    misses = {}
    for name, value in figures.items():
        key = FIGURES[name][0]
        if value < 0:
            misses.setdefault(key, []).append(f"{name} {value:.1f} ps")
        print(f"  {name:<11} {value:9.1f} ps")

    rows = read_pending(arguments.pending)
    failures = 0
    for key in sorted({key for key, _ in FIGURES.values()}):
        listed = [reason for pattern, reason in rows if fnmatch.fnmatchcase(key, pattern)]
        if key in misses and listed:
            print(f"  pending {key}: {', '.join(misses[key])} ({listed[0]})")
        elif key in misses:
            print(f"  FAIL    {key}: {', '.join(misses[key])}, not in {os.path.relpath(arguments.pending)}")
            failures += 1
        elif listed:
            # A row that covers nothing must go, as with the sign-off command's own rows
            print(f"  FAIL    {key}: met, so remove its row from {os.path.relpath(arguments.pending)}")
            failures += 1
        else:
            print(f"  ok      {key}")

    print(f"check_slack: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
