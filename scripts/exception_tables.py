#!/usr/bin/env python3
"""Tables of the timing exceptions of each mode, from the project's constraints."""

import argparse
import difflib
import os
import re
import sys

MODES = (("func", "Functional mode"), ("shift", "Scan shift"), ("capture", "At-speed capture"))
COMMANDS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_disable_timing",
            "set_case_analysis", "set_clock_groups")
QUERIES = {"get_clocks": "clocks", "get_ports": "ports", "get_pins": "pins", "get_cells": "cells", "get_nets": "nets"}


def statements(path):
    """Each command of a constraints file with its first line number and its reason: the comment above
    it and, inside a block, the comment above the block."""
    comments, block_open, found = {}, False, []
    lines = open(path).read().splitlines()
    number = 0
    while number < len(lines):
        first = number + 1
        indent = len(lines[number]) - len(lines[number].lstrip())
        text = lines[number].strip()
        while text.endswith("\\") and number + 1 < len(lines):
            number += 1
            text = text[:-1].strip() + " " + lines[number].strip()
        number += 1
        if not text:
            comments, block_open = {}, False
        elif text.startswith("#"):
            line = text.lstrip("#").strip()
            if block_open and indent in comments:
                comments[indent] += " " + line
            else:
                comments = {level: comment for level, comment in comments.items() if level < indent}
                comments[indent] = line
            block_open = True
        else:
            block_open = False
            parts = [comments[level] for level in sorted(comments) if level <= indent]
            reason = " ".join(part if part[-1] in ".:;" else part + "." for part in parts)
            found.append((first, text, reason))
    return found


def objects(word):
    """An object list as the constraints write it, in words for the table."""
    query = re.fullmatch(r"\[(\w+)(?:\s+-\S+)*\s+(.*)\]", word)
    if query and query.group(1) in QUERIES:
        names = query.group(2).strip("{}").split()
        return QUERIES[query.group(1)] + " " + ", ".join(f"``{name}``" for name in names)
    if word == "[all_outputs]":
        return "every output"
    if word == "[all_inputs]":
        return "every input"
    if word.startswith("$"):
        return f"``{word}``"
    raise ValueError(f"cannot read the objects {word}")


def words(text):
    """Split a command into words, keeping bracketed queries whole."""
    result, depth, current = [], 0, ""
    for character in text:
        if character in "[{":
            depth += 1
        elif character in "]}":
            depth -= 1
        if character.isspace() and depth == 0:
            if current:
                result.append(current)
            current = ""
        else:
            current += character
    if current:
        result.append(current)
    return result


def row(line, text, reason):
    parts = words(text)
    command, options, positional = parts[0], {}, []
    index = 1
    while index < len(parts):
        part = parts[index]
        if part in ("-from", "-to", "-through", "-setup", "-hold"):
            if part in ("-setup", "-hold"):
                options[part] = True
            else:
                options[part] = parts[index + 1]
                index += 1
        elif part.startswith("-") and not re.fullmatch(r"-?\d+(\.\d+)?", part):
            options[part] = True
        else:
            positional.append(part)
        index += 1

    if command == "set_case_analysis":
        return [line, "case analysis", objects(positional[1]), "", positional[0], reason]
    if command == "set_disable_timing":
        return [line, "disabled arc", f"``{options['-from']}`` of {objects(positional[0])}", f"``{options['-to']}``",
                "", reason]
    if command == "set_clock_groups":
        return [line, "clock groups", " ".join(parts[1:]), "", "", reason]

    if len(positional) != (0 if command == "set_false_path" else 1):
        raise ValueError(f"cannot read line {line}: {text}")
    kind = {"set_false_path": "false path", "set_max_delay": "max delay", "set_min_delay": "min delay",
            "set_multicycle_path": "multicycle path"}[command]
    if options.get("-hold"):
        kind += ", hold"
    if options.get("-setup"):
        kind += ", setup"
    bound = ""
    if command in ("set_max_delay", "set_min_delay"):
        bound = f"{positional[0]} ps"
        if options.get("-ignore_clock_latency"):
            bound += ", clock latency ignored"
    elif command == "set_multicycle_path":
        bound = f"{positional[0]} cycle" + ("" if positional[0] == "1" else "s")
    endpoints = [objects(options[key]) if key in options else "any" for key in ("-from", "-to")]
    if "-through" in options:
        endpoints[1] += f", through {objects(options['-through'])}"
    return [line, kind, endpoints[0], endpoints[1], bound, reason]


def tables(folder):
    lines = [
        ".. Written by scripts/exception_tables.py from constraints/func.sdc, shift.sdc and capture.sdc.",
        "   make test fails while this file differs from what the script writes.",
        "",
    ]
    for mode, title in MODES:
        path = os.path.join(folder, f"{mode}.sdc")
        rows = []
        for line, text, reason in statements(path):
            command = text.split()[0]
            if command not in COMMANDS:
                continue
            if not reason:
                raise ValueError(f"{mode}.sdc line {line} has no comment above it")
            rows.append(row(line, text, reason))
        heading = f"{title} (``{mode}.sdc``)"
        lines += [heading, "~" * len(heading), "", ".. list-table::", "   :header-rows: 1",
                  "   :widths: 6 14 20 20 14 26", ""]
        for cells in [["Line", "Kind", "From", "To", "Bound", "Reason"]] + rows:
            lines.append(f"   * - {cells[0]}")
            lines.extend(f"     - {cell}".rstrip() for cell in cells[1:])
        lines.append("")
    return "\n".join(lines).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--out", help="reStructuredText file to write")
    action.add_argument("--check", help="reStructuredText file that must equal what the script writes")
    parser.add_argument("--constraints", default="constraints", help="folder of the mode constraints")
    arguments = parser.parse_args()

    try:
        text = tables(arguments.constraints)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"exception_tables: cannot read the constraints: {error}")
        return 1
    count = sum(1 for line in text.splitlines() if re.match(r"   \* - \d+$", line))

    if arguments.out:
        with open(arguments.out, "w") as out:
            out.write(text)
        print(f"exception_tables: {count} exceptions written to {arguments.out}")
        return 0
    try:
        old = open(arguments.check).read()
    except OSError as error:
        print(f"exception_tables: cannot read {arguments.check}: {error.strerror}")
        return 1
    if old != text:
        print(f"exception_tables: {arguments.check} differs from the constraints; run "
              f"python3 scripts/exception_tables.py --out {arguments.check}")
        for line in list(difflib.unified_diff(old.splitlines(), text.splitlines(), "committed", "constraints",
                                              lineterm="", n=0))[:12]:
            print(f"  {line}")
        return 1
    print(f"exception_tables: {arguments.check} matches the constraints ({count} exceptions)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
