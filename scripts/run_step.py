#!/usr/bin/env python3
"""One timed step of the tests or of CI, with its verdict kept in a tally."""

import argparse
import os
import re
import subprocess
import sys
import time


def read_tally(path):
    rows = []
    if os.path.exists(path):
        for line in open(path):
            words = line.split()
            if len(words) >= 2:
                rows.append((words[0], words[1], " ".join(words[2:])))
    return rows


def record(path, name, verdict, note):
    with open(path, "a") as tally:
        tally.write(f"{name} {verdict} {note}\n")
    print(f"{name}: {verdict.upper() if verdict == 'failed' else verdict}, {note}", flush=True)


def pending_keys(path):
    keys = set()
    if os.path.exists(path):
        for line in open(path):
            text = line.strip()
            if text and not text.startswith("#"):
                keys.add(text.split()[0])
    return keys


def summary(path, label):
    rows = read_tally(path)
    passed = sum(1 for _, verdict, _ in rows if verdict == "passed")
    opened = sum(1 for _, verdict, _ in rows if verdict == "open")
    failed = len(rows) - passed - opened
    print(f"{label}: summary")
    for name, verdict, note in rows:
        print(f"  {name:<28} {verdict:<7} {note}")
    print(f"{passed} passed, {opened} open, {failed} failed")
    return 1 if failed or not rows else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tally", help="file of verdicts, one step a line")
    parser.add_argument("name", nargs="?", help="name of the step")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="command line, after --")
    parser.add_argument("--summary", metavar="LABEL", help="print the tally and fail if a step failed")
    parser.add_argument("--after", help="run only if this step passed")
    parser.add_argument("--fails-with", metavar="TEXT", help="the step must fail and print TEXT")
    parser.add_argument("--show", metavar="REGEX", help="print the lines of the output that match, as they come")
    parser.add_argument("--pending", metavar="KEY",
                        help="a failure counts as open while signoff/pending lists KEY and --covers takes every miss")
    parser.add_argument("--misses", metavar="REGEX",
                        help="lines that the step prints for each missed limit, once every measurement has run")
    parser.add_argument("--covers", metavar="REGEX",
                        help="with --pending and --misses, the miss that the pending row covers: the failure "
                             "counts as open only if the step names a miss and every miss that it names matches")
    arguments = parser.parse_args()

    if arguments.summary:
        return summary(arguments.tally, arguments.summary)
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not arguments.name or not command:
        parser.error("a name and a command are needed")
    if not ((arguments.covers is None) == (arguments.misses is None) == (arguments.pending is None)):
        parser.error("--pending, --misses and --covers go together")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.tally)), exist_ok=True)
    logs = os.path.splitext(arguments.tally)[0] + ".logs"
    os.makedirs(logs, exist_ok=True)
    log = os.path.join(logs, arguments.name.replace("/", "_") + ".log")

    # Skip a step whose inputs come from one that failed; a step that can't run fails
    if arguments.after:
        done = [verdict for name, verdict, _ in read_tally(arguments.tally) if name == arguments.after]
        if done != ["passed"]:
            record(arguments.tally, arguments.name, "failed", f"not run, {arguments.after} did not pass")
            return 0

    print(f"{arguments.name}: running {' '.join(command)}", flush=True)
    start = time.monotonic()
    shown = re.compile(arguments.show) if arguments.show else None
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   errors="replace")
    except OSError as error:
        record(arguments.tally, arguments.name, "failed", f"could not start: {error.strerror}")
        return 0
    printed = set()
    with open(log, "w") as output:
        for number, line in enumerate(process.stdout):
            output.write(line)
            if shown and shown.search(line):
                print(f"  {line.rstrip()}", flush=True)
                printed.add(number)
    status = process.wait()
    seconds = time.monotonic() - start
    text = open(log, errors="replace").read()

    if arguments.fails_with is not None:
        # An expected failure counts only with its own message, never after a crash
        caught = status != 0 and arguments.fails_with in text and "Traceback" not in text
        verdict = "passed" if caught else "failed"
        note = f"failed as expected in {seconds:.0f} s" if caught else \
            f"exit {status}, expected a failure with '{arguments.fails_with}', {seconds:.0f} s"
    else:
        verdict = "passed" if status == 0 else "failed"
        note = f"{seconds:.0f} s" if status == 0 else f"exit {status}, {seconds:.0f} s"
        root = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
        if verdict == "failed" and arguments.pending \
                and arguments.pending in pending_keys(os.path.join(root, "signoff", "pending")) \
                and "Traceback" not in text:
            # Check that the pending row covers every miss, and that nothing else went wrong
            misses = [line for line in text.splitlines() if re.search(arguments.misses, line)]
            uncovered = [line.strip() for line in misses if not re.search(arguments.covers, line)]
            if not misses:
                uncovered.append("it names no missed limit")
            if uncovered:
                note = f"exit {status}, not covered by {arguments.pending} in signoff/pending: " \
                    f"{uncovered[0]}, {seconds:.0f} s"
            else:
                verdict = "open"
                note = f"exit {status}, listed in signoff/pending as {arguments.pending}, {seconds:.0f} s"

    if verdict == "failed":
        lines = text.splitlines()
        for number in range(max(0, len(lines) - 15), len(lines)):
            if number not in printed:
                print(f"  | {lines[number]}")
        print(f"  log: {os.path.relpath(log)}")
    record(arguments.tally, arguments.name, verdict, note)
    return 0


if __name__ == "__main__":
    sys.exit(main())
