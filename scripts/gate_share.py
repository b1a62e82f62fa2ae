#!/usr/bin/env python3
"""Share of register clock edges that the clock gates stop over the power window; reads the sign-off activity.tcl,
the clock network list of clock_network_list.tcl and report.json (window length), prints per-gate and total counts."""
import argparse
import collections
import json
import pathlib
import re
import sys

ROW = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


class InputError(Exception):
    pass


# transitions a second by pin, in the timer's names with / as .
def read_activity(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    rates = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.startswith("set "):
            continue
        found = ROW.match(line)
        if not found:
            raise InputError(f"{path}:{number}: unreadable activity")
        rates[re.sub(r"\\(.)", r"\1", found[1])] = float(found[2])
    return rates


def read_list(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    lines = path.read_text().splitlines()
    header = lines[0].split("\t")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.replace("\\", "").split("\t")
        if len(fields) != len(header):
            raise InputError(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
        rows.append(dict(zip(header, fields)))
    return rows


def rate(rates, name, pin):
    key = f"{name.replace('/', '.')}.{pin}"
    if key not in rates:
        raise InputError(f"no activity for {key}")
    return rates[key]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("activity", type=pathlib.Path)
    parser.add_argument("clock_list", type=pathlib.Path)
    parser.add_argument("report", type=pathlib.Path)
    args = parser.parse_args()
    try:
        rates = read_activity(args.activity)
        network = read_list(args.clock_list)
        if not args.report.is_file():
            raise InputError(f"{args.report}: missing")
        window_ns = json.loads(args.report.read_text())["figures"]["workload_ns"]
        registers = [row for row in network if row["record"] == "register"]
        behind = collections.Counter(row["gate"] for row in registers)
        root_edges = {root: rates[root] * window_ns * 1e-9 / 2 for root in ("clk_core", "clk_csr")}

        # by gate output
        gates = []
        for row in network:
            if row["role"] == "gate":
                passed = rate(rates, row["name"], "GCLK") * window_ns * 1e-9 / 2
                gates.append((row["name"], row["root"], behind[row["name"]], passed, root_edges[row["root"]]))
        passed_by_gate = {gate[0]: gate[3] for gate in gates}
        totals = collections.Counter()
        for row in registers:
            edges = root_edges[row["root"]]
            passed = passed_by_gate.get(row["gate"], edges)
            totals[(row["root"], "all")] += edges
            totals[(row["root"], "blocked")] += edges - passed
            totals[(row["root"], "pin")] += edges - rate(rates, row["name"], "CLK") * window_ns * 1e-9 / 2
    except (InputError, KeyError, json.JSONDecodeError) as error:
        print(f"gate_share: {error}", file=sys.stderr)
        return 2

    print(f"window {window_ns:.0f} ns; root edges: clk_core {root_edges['clk_core']:.0f}, clk_csr {root_edges['clk_csr']:.0f}")
    print("\n| gate | root | registers | edges passed | blocked | register-edges blocked |")
    print("|---|---|---|---|---|---|")
    for name, root, count, passed, edges in sorted(gates, key=lambda gate: -gate[2] * (gate[4] - gate[3])):
        print(f"| {name} | {root} | {count} | {passed:.0f} | {100 * (1 - passed / edges):.1f}% | {count * (edges - passed):.0f} |")
    print("\n| root | registers | gated | register-edges | blocked (gate outputs) | blocked (register pins) |")
    print("|---|---|---|---|---|---|")
    for root in ("clk_core", "clk_csr", "all"):
        roots = ("clk_core", "clk_csr") if root == "all" else (root,)
        count = sum(1 for row in registers if row["root"] in roots)
        gated = sum(1 for row in registers if row["root"] in roots and row["gate"] != "-")
        every = sum(totals[(one, "all")] for one in roots)
        blocked = sum(totals[(one, "blocked")] for one in roots)
        pins = sum(totals[(one, "pin")] for one in roots)
        print(f"| {root} | {count} | {gated} | {every:.4g} | {100 * blocked / every:.2f}% | {100 * pins / every:.2f}% |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
