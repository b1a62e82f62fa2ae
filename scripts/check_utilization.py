#!/usr/bin/env python3
"""Utilization over the L (DR-9): placed cell area, scan flops as placed and buffers aside, plus memory area,
over the core area less the notch. Buffers are the physical flow's own (synthesis' are removed at the floorplan)."""
import argparse
import re
import sys

import layout_geometry


def is_buffer(inst):
    return re.match(r"^sg13g2_buf_\d+$", inst["master"]) is not None


def utilization(facts):
    """Logic cell area (buffers aside), buffer area, memory area, L core area, flops left without scan."""
    cells = sum(inst["area"] for inst in facts["instances"] if inst["kind"] == "cell" and not is_buffer(inst))
    buffers = sum(inst["area"] for inst in facts["instances"] if inst["kind"] == "cell" and is_buffer(inst))
    blocks = sum(inst["area"] for inst in facts["instances"] if inst["kind"] == "block")
    plain_flops = [inst["name"] for inst in facts["instances"]
                   if inst["kind"] == "cell" and not inst["scan"] and inst["master"].startswith("sg13g2_df")]
    return cells, buffers, blocks, layout_geometry.l_core_area(facts), plain_flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("facts")
    parser.add_argument("--limit-pct", type=float, default=45.0)
    args = parser.parse_args()

    facts = layout_geometry.load(args.facts)
    cells, buffers, blocks, l_area, plain_flops = utilization(facts)
    percent = 100 * (cells + blocks) / l_area
    print(f"utilization: cells {cells:.0f} um2 + memories {blocks:.0f} um2 over the L {l_area:.0f} um2 = {percent:.2f}%"
          f" (limit {args.limit_pct:.1f}%); with the flow's {buffers:.0f} um2 of buffers"
          f" {100 * (cells + buffers + blocks) / l_area:.2f}%")
    failures = []
    if plain_flops:
        failures.append(f"{len(plain_flops)} flops are not scan flops, e.g. {plain_flops[0]}")
    if percent > args.limit_pct:
        failures.append(f"{percent:.2f}% is over {args.limit_pct:.1f}%")
    for failure in failures:
        print(f"FAIL utilization: {failure}")
    print("utilization: " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
