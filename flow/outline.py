#!/usr/bin/env python3
"""Sizes the L-shaped outline from the synthesis report; reads synth_stat.txt and Liberty, writes outline.mk and outline.json."""
import argparse
import json
import math
import pathlib
import re
import sys

UTILIZATION = 0.45
NOTCH_X = 0.60
NOTCH_Y = 0.55
MARGIN = 10.08
SIDE_STEP = 10.0


def liberty_areas(paths):
    areas = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\barea\s*:\s*([\d.]+)', text, re.S):
            areas[match.group(1)] = float(match.group(3))
    return areas


def hierarchy_counts(report):
    """Cell counts of the whole design: the table after 'design hierarchy', or the top's when flat."""
    text = pathlib.Path(report).read_text()
    marker = text.rfind("=== design hierarchy ===")
    if marker < 0:
        marker = text.rfind("=== ")
    counts = {}
    for line in text[marker:].splitlines():
        match = re.match(r"^\s+(\d+)\s+\S+\s+((?:sg13g2|RM_IHPSG13)_\w+)\s*$", line)
        if match:
            counts[match.group(2)] = counts.get(match.group(2), 0) + int(match.group(1))
    if not counts:
        sys.exit(f"outline: no cell counts found in {report}")
    return counts


def scan_twin(cell, areas):
    """The scan flop that scan_replace puts in a plain flop's place (sg13g2_dfrbpq_1 -> sg13g2_sdfrbpq_1)."""
    match = re.match(r"^sg13g2_(df\w+)$", cell)
    if match and f"sg13g2_s{match.group(1)}" in areas:
        return f"sg13g2_s{match.group(1)}"
    return cell


def l_core_area(side):
    core = side - 2 * MARGIN
    notch_width = side - MARGIN - NOTCH_X * side
    notch_height = side - MARGIN - NOTCH_Y * side
    return core * core - notch_width * notch_height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tie-loads", help="pins driven by each tie master (one tie cell each after the floorplan)")
    parser.add_argument("--side", type=float, help="fixed side in um; the sized one is still reported")
    parser.add_argument("--out", required=True, help="folder for outline.mk and outline.json")
    args = parser.parse_args()

    areas = liberty_areas(args.liberty)
    counts = hierarchy_counts(args.report)
    if args.tie_loads:
        for line in pathlib.Path(args.tie_loads).read_text().splitlines():
            master, loads = line.split()
            counts[master] = max(counts.get(master, 0), int(loads))
    missing = sorted(cell for cell in counts if cell not in areas)
    if missing:
        sys.exit(f"outline: no Liberty area for {' '.join(missing)}")

    # ABC's buffers leave at the floorplan (REMOVE_ABC_BUFFERS), every constant pin gets its own tie cell,
    # and every flop becomes its scan twin
    cell_area = 0.0
    macro_area = 0.0
    flops = 0
    cells = 0
    for cell, count in counts.items():
        if cell.startswith("RM_IHPSG13_"):
            macro_area += count * areas[cell]
            continue
        if re.match(r"^sg13g2_buf_\d+$", cell):
            continue
        twin = scan_twin(cell, areas)
        flops += count if twin != cell else 0
        cells += count
        cell_area += count * areas[twin]

    need = (cell_area + macro_area) / UTILIZATION
    low, high = 100.0, 20000.0
    while high - low > 1e-3:
        middle = (low + high) / 2
        low, high = (middle, high) if l_core_area(middle) < need else (low, middle)
    sized = math.ceil(high / SIDE_STEP) * SIDE_STEP
    side = args.side or sized
    utilization = (cell_area + macro_area) / l_core_area(side)

    result = {
        "cells": cells, "flops": flops, "scan_cell_area_um2": round(cell_area, 1),
        "macro_area_um2": round(macro_area, 1), "sized_side_um": sized, "side_um": side,
        "margin_um": MARGIN, "notch_x": NOTCH_X, "notch_y": NOTCH_Y,
        "l_core_area_um2": round(l_core_area(side), 1), "utilization_pct": round(100 * utilization, 2),
    }
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "outline.json").write_text(json.dumps(result, indent=2) + "\n")
    (out / "outline.mk").write_text(
        f"export DIE_AREA = 0 0 {side:.2f} {side:.2f}\n"
        f"export CORE_AREA = {MARGIN:.2f} {MARGIN:.2f} {side - MARGIN:.2f} {side - MARGIN:.2f}\n"
        f"export OUTLINE_SIDE = {side:.2f}\n"
        f"export OUTLINE_NOTCH_X = {NOTCH_X}\n"
        f"export OUTLINE_NOTCH_Y = {NOTCH_Y}\n"
        f"export OUTLINE_UTILIZATION = {UTILIZATION}\n")
    print(f"outline: {cells} cells ({flops} flops as scan twins) {cell_area:.0f} um2, memories {macro_area:.0f} um2, "
          f"side {side:.0f} um (sized {sized:.0f}), {100 * utilization:.2f}% over the L")


if __name__ == "__main__":
    main()
