#!/usr/bin/env python3
"""Splits a sign-off power table by unit and kind of cell; reads instances.tsv, the clock network list of
clock_network_list.tcl and report.json, prints tables in mW and fails when the groups do not sum to the report."""
import argparse
import collections
import json
import pathlib
import re
import sys

CLOCK_ROLES = ["trunk", "leaf", "tap", "pad", "dummy", "gate", "mux"]
KINDS = CLOCK_ROLES + ["register", "combinational", "sram"]
TOLERANCE_MW = 0.001


class InputError(Exception):
    pass


def rows_of(path, width):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    lines = path.read_text().splitlines()
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != width:
            raise InputError(f"{path}:{number}: {len(fields)} fields, expected {width}")
        rows.append(fields)
    return rows


def read_power(path):
    power = {}
    for fields in rows_of(path, 6):
        try:
            power[fields[0]] = (fields[1], *(float(value) * 1e3 for value in fields[2:]))
        except ValueError:
            raise InputError(f"{path}: {fields[0]}: unreadable power")
    return power


# an escaped slash is part of a flat name (the tree builder's clkbuf_*), not a level of hierarchy
def unit_of(raw_name):
    parts = re.split(r"(?<!\\)/", raw_name)
    return parts[0] if len(parts) > 1 else "top"


# the sign-off table drops the odb's escapes
def read_list(path):
    header = path.read_text().splitlines()[0].split("\t") if path.is_file() else []
    rows = [dict(zip(header, fields)) for fields in rows_of(path, 12)]
    for row in rows:
        if row["record"] not in ("cell", "register", "sram"):
            raise InputError(f"{path}: {row['name']}: record {row['record']}")
        row["unit"] = unit_of(row["name"])
        row["served"] = unit_of(row["gate"]) if row["gate"] != "-" else row["unit"]
        for key in ("name", "gate", "driver"):
            row[key] = row[key].replace("\\", "")
    return rows


def classify(power, network):
    kind_of = {}
    unit = {name: unit_of(name) for name in power}
    for row in network:
        name = row["name"].rsplit("/", 1)[0] if row["record"] == "sram" else row["name"]
        kind_of[name] = {"cell": row["role"], "register": "register", "sram": "sram"}[row["record"]]
        unit[name] = row["unit"]
    if missing := [name for name in kind_of if name not in power]:
        raise InputError(f"{len(missing)} instances of the clock list are not in the power table, e.g. {missing[0]}")
    return {name: kind_of.get(name, "combinational") for name in power}, unit


def table(title, header, rows):
    print(f"\n{title}")
    print("| " + " | ".join(header) + " |")
    print("|" + "---|" * len(header))
    for row in rows:
        print("| " + " | ".join(f"{value:.3f}" if isinstance(value, float) else str(value) for value in row) + " |")


def by_unit(power, kind_of, unit):
    sums = collections.defaultdict(lambda: collections.Counter())
    for name, (_, _, _, _, total) in power.items():
        sums[unit[name]][kind_of[name]] += total
    units = sorted(sums, key=lambda unit: -sum(sums[unit].values()))
    rows = [[unit, *(sums[unit][kind] for kind in KINDS), sum(sums[unit].values())] for unit in units]
    rows.append(["all", *(sum(sums[unit][kind] for unit in units) for kind in KINDS), sum(power[name][4] for name in power)])
    table("(a) power by unit and kind (mW)", ["unit", *KINDS, "total"], rows)


# free leaves and taps go to the unit of their sinks, the rest of the free tree is shared
def by_served_unit(power, network):
    sinks = collections.defaultdict(collections.Counter)
    for row in network:
        if row["record"] != "cell":
            sinks[row["driver"]][row["unit"]] += 1
    sums = collections.defaultdict(collections.Counter)
    for row in network:
        if row["record"] != "cell":
            continue
        served = row["served"]
        if row["gate"] == "-" and row["role"] in ("leaf", "tap"):
            served = sinks[row["name"]].most_common(1)[0][0]
        elif row["gate"] == "-" and row["role"] in ("trunk", "pad", "dummy"):
            served = "shared"
        sums[served][row["role"]] += power[row["name"]][4]
        sums[served]["gated" if row["gate"] != "-" else "free"] += power[row["name"]][4]
    units = sorted(sums, key=lambda unit: -sums[unit]["free"] - sums[unit]["gated"])
    rows = [[unit, *(sums[unit][role] for role in CLOCK_ROLES), sums[unit]["free"], sums[unit]["gated"],
             sums[unit]["free"] + sums[unit]["gated"]] for unit in units]
    rows.append(["all", *(sum(sums[unit][role] for unit in units) for role in CLOCK_ROLES),
                 sum(sums[unit]["free"] for unit in units), sum(sums[unit]["gated"] for unit in units),
                 sum(sums[unit]["free"] + sums[unit]["gated"] for unit in units)])
    table("(a2) clock network by the unit it serves (mW)", ["unit", *CLOCK_ROLES, "free", "gated", "total"], rows)


def by_level(power, network):
    cells = [row for row in network if row["record"] == "cell"]
    sums = collections.defaultdict(collections.Counter)
    counts = collections.Counter()
    for row in cells:
        level = (row["root"], int(row["level"]))
        sums[level][row["role"]] += power[row["name"]][4]
        sums[level]["gated" if row["gate"] != "-" else "free"] += power[row["name"]][4]
        counts[level] += 1
    rows = [[root, level, counts[(root, level)], *(sums[(root, level)][role] for role in CLOCK_ROLES),
             sums[(root, level)]["free"], sums[(root, level)]["gated"]] for root, level in sorted(sums)]
    rows.append(["all", "", len(cells), *(sum(sums[key][role] for key in sums) for role in CLOCK_ROLES),
                 sum(sums[key]["free"] for key in sums), sum(sums[key]["gated"] for key in sums)])
    table("(b) clock network by level from the port, pads counted (mW)", ["root", "level", "cells", *CLOCK_ROLES, "free", "gated"], rows)


def by_sram(power, kind_of):
    names = sorted(name for name in power if kind_of[name] == "sram")
    rows = [[name, power[name][0], *power[name][1:]] for name in names]
    rows.append(["all", "", *(sum(power[name][column] for name in names) for column in range(1, 5))])
    table("(c) SRAM macros by instance (mW); the table gives one figure per macro, not per port",
          ["instance", "master", "internal", "switching", "leakage", "total"], rows)


def by_leaf(power, network):
    groups = collections.defaultdict(list)
    for row in network:
        if row["record"] == "cell" and row["role"] == "leaf":
            groups[(row["master"], int(row["registers"]), row["gate"] != "-")].append(power[row["name"]][4])
    rows = [[master, registers, "gated" if gated else "free", len(values), sum(values), 1e3 * sum(values) / len(values)]
            for (master, registers, gated), values in sorted(groups.items())]
    rows.append(["all", "", "", sum(len(values) for values in groups.values()), sum(sum(values) for values in groups.values()), ""])
    table("(d) leaf buffers by master and register sinks", ["master", "registers", "branch", "leaves", "mW", "uW a leaf"], rows)


def by_register_branch(power, network):
    sums = collections.defaultdict(collections.Counter)
    for row in network:
        if row["record"] == "register":
            branch = "gated" if row["gate"] != "-" else "free"
            sums[row["unit"]][branch] += 1
            sums[row["unit"]][branch + " mW"] += power[row["name"]][4]
    units = sorted(sums, key=lambda unit: -sums[unit]["free mW"] - sums[unit]["gated mW"])
    columns = ["free", "free mW", "gated", "gated mW"]
    rows = [[unit, *(sums[unit][column] for column in columns)] for unit in units]
    rows.append(["all", *(sum(sums[unit][column] for unit in units) for column in columns)])
    table("(e) registers on the free tree and behind gates", ["unit", *columns], rows)


# sign-off groups: clock = every cell whose output carries a clock, sequential = registers, macro = SRAMs
def check(power, kind_of, report_path):
    if not report_path.is_file():
        raise InputError(f"{report_path}: missing")
    figures = json.loads(report_path.read_text())["figures"]
    group_of = {**{role: "clock" for role in CLOCK_ROLES}, "register": "sequential", "sram": "macro", "combinational": "combinational"}
    groups = collections.Counter()
    for name, (_, _, _, _, total) in power.items():
        groups[group_of[kind_of[name]]] += total
    parts = [sum(value[column] for value in power.values()) for column in (1, 2, 3)]
    checks = [(group, groups[group], figures[f"{group}_power_mw"]) for group in ("clock", "sequential", "combinational", "macro")]
    checks += [(part, value, figures[f"{part}_power_mw"]) for part, value in zip(("internal", "switching", "leakage"), parts)]
    checks.append(("total", sum(groups.values()), figures["power_mw"]))
    rows = [[name, mine, theirs, mine - theirs, "ok" if abs(mine - theirs) <= TOLERANCE_MW else "MISMATCH"] for name, mine, theirs in checks]
    table("sums against report.json (mW)", ["group", "this split", "report", "difference", "check"], rows)
    return all(row[-1] == "ok" for row in rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", type=pathlib.Path)
    parser.add_argument("clock_list", type=pathlib.Path)
    parser.add_argument("report", type=pathlib.Path)
    args = parser.parse_args()
    try:
        power = read_power(args.instances)
        network = read_list(args.clock_list)
        kind_of, unit = classify(power, network)
        by_unit(power, kind_of, unit)
        by_served_unit(power, network)
        by_level(power, network)
        by_sram(power, kind_of)
        by_leaf(power, network)
        by_register_branch(power, network)
        matched = check(power, kind_of, args.report)
    except (InputError, KeyError, json.JSONDecodeError) as error:
        print(f"power_split: {error}", file=sys.stderr)
        return 2
    return 0 if matched else 1


if __name__ == "__main__":
    sys.exit(main())
