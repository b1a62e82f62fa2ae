#!/usr/bin/env python3
"""Appends one stage's figures to the run table; reads the flow's metrics logs, writes a line of runs.txt."""
import argparse
import datetime
import json
import pathlib
import re
import sys

STAGE_LOGS = {
    "synth": [],
    "floorplan": ["2_1_floorplan.json"],
    "global-place": ["3_3_place_gp.json"],
    "place": ["3_4_place_resized.json", "3_5_place_dp.json"],
    "cts": ["4_1_cts.json"],
    "global-route": ["5_1_grt.json"],
    "route": ["5_2_route.json"],
    "route-repair": [],
    "route-eco": [],
    "finish": ["6_report.json"],
}

# A repair that estimates a changed net with wire-load models (EST-0027) sizes it for a net that does not exist.
STAGE_TEXT_LOGS = {
    "synth": [],
    "floorplan": ["2_*.log"],
    "global-place": ["3_1_*.log", "3_2_*.log", "3_3_*.log"],
    "place": ["3_4_*.log", "3_5_*.log"],
    "cts": ["4_1_cts.log"],
    "global-route": ["5_1_grt.log"],
    "route": ["5_2_route.log", "5_3_fillcell.log"],
    "route-repair": ["5_4_route_extract.log", "5_4_route_repair.log"],
    "route-eco": ["5_5_route_eco_*.log"],
    "finish": ["6_*.log"],
}
FORBIDDEN = ["EST-0027"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--runs", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--source", default="design.json", help="what was synthesized")
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    logs = work / "logs/ihp-sg13g2/senna_doa/base"
    metrics = {}
    for name in STAGE_LOGS[args.stage]:
        path = logs / name
        if path.is_file():
            metrics.update(json.loads(path.read_text()))
    placement_log = logs / "3_3_place_gp.log"
    overflow = congestion = "-"
    if args.stage in ("global-place", "place") and placement_log.is_file():
        text = placement_log.read_text()
        rows = re.findall(r"^\s+\d+ \|\s+([\d.]+) \|", text, re.M)
        overflow = rows[-1] if rows else "-"
        found = re.findall(r"Routability final weighted congestion: ([\d.]+)", text)
        congestion = found[-1] if found else "-"
    outline = json.loads((work.parent / "outline.json").read_text())
    for pattern in STAGE_TEXT_LOGS[args.stage]:
        for path in sorted(logs.glob(pattern)):
            for message in FORBIDDEN:
                count = path.read_text(errors="replace").count(message)
                if count:
                    sys.exit(f"record_run: {path.name} prints {message} {count} times; the stage fails")

    prefix = {"floorplan": "floorplan__", "global-place": "globalplace__", "place": "detailedplace__",
              "cts": "cts__", "global-route": "globalroute__", "route": "detailedroute__", "finish": "finish__"}.get(args.stage, "")

    def pick(*suffixes):
        for key in sorted(metrics):
            if key.startswith(prefix) and any(key.endswith(suffix) for suffix in suffixes):
                return metrics[key]
        return "-"

    fields = {
        "source": args.source,
        "stage": args.stage,
        "wns_ns": pick("timing__setup__ws"),
        "tns_ns": pick("timing__setup__tns"),
        "utilization": pick("design__instance__utilization"),
        "hold_wns_ns": pick("timing__hold__ws"),
        "gp_overflow": overflow,
        "gp_congestion": congestion,
        "cells": pick("design__instance__count__stdcell", "design__instance__count"),
        "die_um": outline["side_um"],
        "l_utilization_pct": outline["utilization_pct"],
        "synth_cells": outline["cells"],
    }
    line = " ".join(f"{key}={value}" for key, value in fields.items())
    with open(args.runs, "a") as runs:
        runs.write(f"{datetime.datetime.now().isoformat(timespec='seconds')} {line}\n")
    print(line)


if __name__ == "__main__":
    main()
