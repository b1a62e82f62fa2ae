#!/usr/bin/env python3
"""Placeable row height in each snapshot store channel: rows inside the channel that no hard blockage covers."""
import argparse
import sys

import layout_geometry


def placeable_height(facts, channel):
    """Height of the rows that lie in the channel and are free of hard blockages over most of its length."""
    width = channel[2] - channel[0]
    blockages = layout_geometry.hard_blockages(facts)
    height = 0.0
    for row in facts["rows"]:
        if row[1] < channel[1] - layout_geometry.EPSILON or row[3] > channel[3] + layout_geometry.EPSILON:
            continue
        span = [max(row[0], channel[0]), row[1], min(row[2], channel[2]), row[3]]
        if span[2] - span[0] < 0.9 * width:
            continue
        covered = sum(layout_geometry.overlap(span, blockage) for blockage in blockages)
        if covered < 0.1 * layout_geometry.area(span):
            height += row[3] - row[1]
    return height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("facts")
    parser.add_argument("--min-um", type=float, default=26.0)
    args = parser.parse_args()

    facts = layout_geometry.load(args.facts)
    failures = []
    for pair, (lower, upper, channel) in enumerate(layout_geometry.store_channels(facts)):
        height = placeable_height(facts, channel)
        gap = channel[3] - channel[1]
        print(f"channel {pair}: {gap:.2f} um between banks, {height:.2f} um of placeable rows (at least {args.min_um:.1f})")
        if height < args.min_um:
            failures.append(f"channel {pair} has {height:.2f} um of placeable rows")
    for failure in failures:
        print(f"FAIL channels: {failure}")
    print("channels: " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
