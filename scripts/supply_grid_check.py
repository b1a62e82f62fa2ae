#!/usr/bin/env python3
"""Supply grid check: compares the supply grid lists (scripts/supply_grid_list.tcl) of an ECO's start database and
of its result, shape by shape on every layer, and prints what was added or removed by net, kind and layer.
A moved or resized shape shows as one removed and one added. Exit 1 on any difference, 2 when the check cannot run."""
import argparse
import collections
import re
import sys
from pathlib import Path

COORDS = r"-?\d+ -?\d+ -?\d+ -?\d+"
FORMS = {
    "wire": re.compile(r"^wire (\S+) (\S+) (\S+) (\S+) (" + COORDS + r")$"),
    "via": re.compile(r"^via (\S+) (\S+) (\S+) (\S+) (" + COORDS + r")$"),
    "pin": re.compile(r"^pin (\S+) (\S+) (\S+) (" + COORDS + r") (\S+)$"),
}


def read_list(path):
    """Counter of shape lines; a line of another form, or a list without wires, vias or pins, is an error."""
    shapes = collections.Counter()
    kinds = collections.Counter()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        kind = line.split(" ", 1)[0]
        if kind not in FORMS or not FORMS[kind].match(line):
            raise ValueError(f"{path} line {number}: cannot read '{line[:80]}'")
        shapes[line] += 1
        kinds[kind] += 1
    for kind in FORMS:
        if kinds[kind] == 0:
            raise ValueError(f"{path} lists no {kind}")
    return shapes


def group(line):
    """net, kind and layer (or via name) of a shape line"""
    fields = line.split()
    if fields[0] == "pin":
        return f"{fields[1]} pin {fields[3]}"
    return f"{fields[1]} {fields[0]} {fields[4]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="supply grid list of the start database")
    parser.add_argument("--result", required=True, help="supply grid list of the database after the ECO")
    parser.add_argument("--label", required=True, help="name of the comparison in the report")
    parser.add_argument("--show", type=int, default=5, help="shapes printed for each kind of change")
    args = parser.parse_args()
    try:
        start = read_list(args.start)
        result = read_list(args.result)
    except (OSError, ValueError) as error:
        print(f"supply_grid_check: cannot run: {error}")
        print("supply_grid_check: ERROR")
        return 2

    removed = start - result
    added = result - start
    totals = collections.Counter()
    for line, count in start.items():
        totals[group(line)] += count

    print(f"supply_grid_check: {args.label}: start {sum(start.values())} shapes, "
          f"result {sum(result.values())} shapes")
    for name in sorted(totals):
        print(f"supply_grid_check: {args.label}: {name}: {totals[name]}")
    for kind, shapes in (("removed", removed), ("added", added)):
        count = sum(shapes.values())
        print(f"supply_grid_check: {args.label}: {kind} {count}")
        for line in sorted(shapes)[:args.show]:
            print(f"supply_grid_check: {args.label}:   {line}")
    verdict = "PASS" if not removed and not added else "FAIL"
    print(f"supply_grid_check: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
