#!/usr/bin/env python3
"""ECO disturbance: reads the instance lists (eco/instance_list.tcl) of an ECO's start database and of its result,
prints the instances added, moved, resized and removed against the start's instance count.
Exit 1 when they pass the limit, 2 when the check cannot run."""
import argparse
import sys
from pathlib import Path

LIMIT_PCT = 1.0


def read_list(path):
    """{name: (master, x, y, orientation)}; a line of another form is an error."""
    instances = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 6 or not fields[2].lstrip("-").isdigit() or not fields[3].lstrip("-").isdigit():
            raise ValueError(f"{path} line {number}: cannot read '{line[:80]}'")
        name, master, x, y, orientation, status = fields
        if name in instances:
            raise ValueError(f"{path} line {number}: instance {name} listed twice")
        instances[name] = (master, int(x), int(y), orientation)
    if not instances:
        raise ValueError(f"{path} lists no instance")
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="instance list of the start database")
    parser.add_argument("--result", required=True, help="instance list of the database after the ECO")
    parser.add_argument("--label", required=True, help="name of the ECO in the report")
    parser.add_argument("--show", type=int, default=10, help="names printed for each kind of change")
    args = parser.parse_args()
    try:
        start = read_list(args.start)
        result = read_list(args.result)
    except (OSError, ValueError) as error:
        print(f"eco_disturbance: cannot run: {error}")
        print("eco_disturbance: ERROR")
        return 2

    added = sorted(set(result) - set(start))
    removed = sorted(set(start) - set(result))
    moved = sorted(name for name in set(start) & set(result) if start[name][1:] != result[name][1:])
    resized = sorted(name for name in set(start) & set(result)
                     if start[name][1:] == result[name][1:] and start[name][0] != result[name][0])
    changed = len(added) + len(moved) + len(resized) + len(removed)
    limit = len(start) * LIMIT_PCT / 100.0
    share = 100.0 * changed / len(start)

    print(f"eco_disturbance: {args.label}: start {len(start)} instances (filler cells aside), "
          f"limit {LIMIT_PCT:.1f}% = {limit:.0f}")
    for kind, names in (("added", added), ("moved", moved), ("resized", resized), ("removed", removed)):
        shown = " ".join(names[:args.show]) + (" ..." if len(names) > args.show else "")
        print(f"eco_disturbance: {args.label}: {kind} {len(names)}{': ' + shown if names else ''}")
    print(f"eco_disturbance: {args.label}: {changed} instances added, moved, resized or removed = {share:.3f}%")
    verdict = "PASS" if changed <= limit else "FAIL"
    print(f"eco_disturbance: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
