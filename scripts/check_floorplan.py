#!/usr/bin/env python3
"""Holds the placed design and the flow's settings to the floorplan and scan targets of the plan."""
import argparse
import pathlib
import re
import sys

import check_channels
import check_utilization
import layout_geometry as geometry

GRID = 0.005
# macros move up or down by less than a horizontal track so that a track crosses their pin row
TRACK = 0.42
STORE_CHANNEL = 110.0
STORE_PAIR_GAP = 20.0
FFT_BAND = 420.0
CHANNEL_HALO = 10.0
CHANNEL_MOUTH = 40.0
PIN_EDGE_HALO = 40.0
# Metal5 straps of the memory grids stay this far inside a memory's pin edge
PIN_ACCESS_BAND = 12.0
CHAINS = 8
CHAIN_BALANCE = 0.01
SETTINGS = {
    "MIN_ROUTING_LAYER": lambda value: value == "Metal2",
    "MAX_ROUTING_LAYER": lambda value: value == "Metal5",
    "CORNERS": lambda value: value.split() == ["slow", "fast"],
    "NUM_CORES": lambda value: value == "8",
    "SYNTH_HIERARCHICAL": lambda value: value == "1",
    "ABC_AREA": lambda value: value == "1",
    "REMOVE_ABC_BUFFERS": lambda value: value == "1",
}


class Findings:
    def __init__(self):
        self.failures = []

    def check(self, condition, text):
        if not condition:
            self.failures.append(text)
            print(f"FAIL floorplan: {text}")
        return condition


def near(a, b):
    return abs(a - b) <= geometry.EPSILON


def near_track(a, b, tracks=1):
    return abs(a - b) < tracks * TRACK


def on_grid(value):
    return abs(value / GRID - round(value / GRID)) < 1e-3


def covered(facts, band):
    """Share of a band that hard blockages cover."""
    if geometry.area(band) <= 0:
        return 1.0
    return min(1.0, sum(geometry.overlap(band, box) for box in geometry.hard_blockages(facts)) / geometry.area(band))


def edge_band(inst, edge, depth):
    x0, y0, x1, y1 = inst["box"]
    return {"bottom": [x0, y0 - depth, x1, y0], "top": [x0, y1, x1, y1 + depth],
            "left": [x0 - depth, y0, x0, y1], "right": [x1, y0, x1 + depth, y1]}[edge]


def keep_out(facts, findings, inst, depth):
    edge = geometry.pin_edge(facts, inst)
    band = edge_band(inst, edge, depth - geometry.EPSILON)
    band = [max(band[0], facts["core"][0]), max(band[1], facts["core"][1]),
            min(band[2], facts["core"][2]), min(band[3], facts["core"][3])]
    share = covered(facts, band)
    findings.check(share > 0.99, f"{inst['name']}: {depth:.0f} um keep-out on its {edge} pin edge is "
                                 f"{100 * share:.0f}% covered")


def pin_access(facts, findings, inst):
    edge = geometry.pin_edge(facts, inst)
    x0, y0, x1, y1 = inst["box"]
    band = {"bottom": [x0, y0, x1, y0 + PIN_ACCESS_BAND], "top": [x0, y1 - PIN_ACCESS_BAND, x1, y1],
            "left": [x0, y0, x0 + PIN_ACCESS_BAND, y1], "right": [x1 - PIN_ACCESS_BAND, y0, x1, y1]}[edge]
    inside = [shape for shape in facts["memory_supply"] if geometry.overlap(shape["box"], band) > 1e-6]
    example = f", e.g. {inside[0]['net']} on {'/'.join(inside[0]['layers'])} at {inside[0]['box']}" if inside else ""
    findings.check(not inside, f"{inst['name']}: {len(inside)} supply shapes within {PIN_ACCESS_BAND:.0f} um of its "
                               f"{edge} pin edge{example}")


def memories(facts, findings):
    core = facts["core"]
    notch = geometry.notch(facts)
    floating = [inst["name"] for inst in facts["instances"] if inst["floating_supply"]]
    findings.check(not floating, f"{len(floating)} instances have an unconnected supply pin, e.g. {floating[:1]}")
    blocks = [inst for inst in facts["instances"] if inst["kind"] == "block"]
    for index, inst in enumerate(blocks):
        inside = geometry.overlap(inst["box"], core) >= geometry.area(inst["box"]) - 1e-6
        findings.check(inside, f"{inst['name']}: not inside the core")
        for other in blocks[index + 1:]:
            findings.check(not geometry.overlap(inst["box"], other["box"]), f"{inst['name']} overlaps {other['name']}")
    for inst in facts["instances"]:
        if inst["kind"] == "block":
            findings.check(all(on_grid(value) for value in inst["box"]), f"{inst['name']}: off the manufacturing grid")
            findings.check(inst["status"] in ("FIRM", "LOCKED"), f"{inst['name']}: placement status {inst['status']}")
            pin_access(facts, findings, inst)
            findings.check(not inst["off_track_pins"],
                           f"{inst['name']}: {inst['off_track_pins']} signal pins that no horizontal track crosses")

    pairs = geometry.store_channels(facts)
    banks = [bank for lower, upper, channel in pairs for bank in (lower, upper)]
    findings.check(all(near(bank["box"][0], core[0]) for bank in banks), "store column is not flush with the west core edge")
    findings.check(near_track(max(bank["box"][3] for bank in banks), core[3]), "store column is not flush with the north core edge")
    for pair, (lower, upper, channel) in enumerate(pairs):
        findings.check(geometry.pin_edge(facts, lower) == "top", f"store pair {pair}: lower bank's pins do not face up")
        findings.check(geometry.pin_edge(facts, upper) == "bottom", f"store pair {pair}: upper bank's pins do not face down")
        findings.check(near_track(channel[3] - channel[1], STORE_CHANNEL, 2),
                       f"store pair {pair}: channel {channel[3] - channel[1]:.2f} um, not {STORE_CHANNEL:.0f}")
        keep_out(facts, findings, lower, CHANNEL_HALO)
        keep_out(facts, findings, upper, CHANNEL_HALO)
        prefix = f"u_store.gen_pair[{pair}].u_pair."
        capture = [inst for inst in facts["instances"] if inst["scan"] and geometry.plain_name(inst["name"]).startswith(prefix)]
        # the channel and its mouth: up to 40 um east of the banks, where the selection leaves the column
        reach = [channel[0], channel[1] - CHANNEL_HALO, channel[2] + CHANNEL_MOUTH, channel[3] + CHANNEL_HALO]
        outside = [inst["name"] for inst in capture if geometry.overlap(inst["box"], reach) < geometry.area(inst["box"]) - 1e-6]
        findings.check(capture, f"store pair {pair}: no capture registers under {prefix}")
        findings.check(not outside, f"store pair {pair}: {len(outside)} of {len(capture)} capture registers lie outside "
                                    f"its channel and mouth, e.g. {outside[:1]}")
        if pair:
            gap = lower["box"][1] - pairs[pair - 1][1]["box"][3]
            findings.check(near_track(gap, STORE_PAIR_GAP, 2), f"store pairs {pair - 1} and {pair}: {gap:.2f} um apart")

    fft = geometry.fft_banks(facts)
    if findings.check(len(fft) == 2, f"expected 2 FFT banks, found {len(fft)}"):
        bank0, bank1 = fft
        findings.check(near_track(bank0["box"][3], notch[1]), "FFT bank 0 is not flush with the notch's south edge")
        findings.check(all(near(bank["box"][2], core[2]) for bank in fft), "FFT banks are not flush with the east core edge")
        findings.check(geometry.pin_edge(facts, bank0) == "bottom", "FFT bank 0's pins do not face the band")
        findings.check(geometry.pin_edge(facts, bank1) == "top", "FFT bank 1's pins do not face the band")
        band = bank0["box"][1] - bank1["box"][3]
        findings.check(near_track(band, FFT_BAND, 2), f"FFT band is {band:.2f} um, not {FFT_BAND:.0f}")
        keep_out(facts, findings, bank0, PIN_EDGE_HALO)
        keep_out(facts, findings, bank1, PIN_EDGE_HALO)

    table_a, table_b = geometry.tables(facts)
    if findings.check(len(table_a) == 1 and len(table_b) == 1, "expected one table A and one table B"):
        table_a, table_b = table_a[0], table_b[0]
        findings.check(near(table_b["box"][2], core[2]) and near_track(table_b["box"][1], core[1]),
                       "table B is not in the south-east corner, flush with the east and south core edges")
        findings.check(geometry.pin_edge(facts, table_b) == "top", "table B's pins do not face up")
        keep_out(facts, findings, table_b, PIN_EDGE_HALO)
        findings.check(geometry.pin_edge(facts, table_a) == "bottom", "table A's pins do not face down")
        findings.check(near(table_a["box"][2], core[2]), "table A is not flush with the east core edge")
        if len(fft) == 2:
            gap = fft[1]["box"][1] - table_a["box"][3]
            findings.check(0 <= gap < 10.0, f"table A is {gap:.2f} um below FFT bank 1, not against it")
        keep_out(facts, findings, table_a, PIN_EDGE_HALO)


def pins(facts, findings):
    die = facts["die"]
    notch = geometry.notch(facts)
    for pin in facts["pins"]:
        if pin["signal"] in ("POWER", "GROUND"):
            continue
        if not findings.check(pin["shapes"], f"pin {pin['name']} is not placed"):
            continue
        box = pin["shapes"][0]["box"]
        side = ("west" if near(box[0], die[0]) else "east" if near(box[2], die[2]) else
                "south" if near(box[1], die[1]) else "north" if near(box[3], die[3]) else "inside")
        wanted = "west" if pin["name"].startswith("snap_") else "south"
        findings.check(side == wanted, f"pin {pin['name']} is on the {side} edge, not the {wanted}")
        findings.check(geometry.overlap(box, notch) == 0, f"pin {pin['name']} lies in the notch")


def scan(facts, findings):
    chains = facts["chains"]
    scan_flops = {inst["name"] for inst in facts["instances"] if inst["scan"]}
    lengths = [len(chain["flops"]) for chain in chains]
    findings.check(len(chains) == CHAINS, f"{len(chains)} chains, not {CHAINS}")
    for index, chain in enumerate(chains):
        findings.check(chain["end"] == f"scan_out[{index}]", f"chain {index} from scan_in[{index}] reaches '{chain['end']}'")
        if chain["flops"]:
            last = geometry.plain_name(chain["flops"][-1])
            findings.check(not re.search(r"(^|\.)u_sync(\.|$)|sync_q", last),
                           f"chain {index} ends on synchronizer flop {last}")
    stitched = [name for chain in chains for name in chain["flops"]]
    findings.check(len(stitched) == len(set(stitched)), "a flop sits in two chains")
    missing = scan_flops - set(stitched)
    findings.check(not missing, f"{len(missing)} scan flops are in no chain")
    if lengths and max(lengths):
        spread = (max(lengths) - min(lengths)) / max(lengths)
        findings.check(spread <= CHAIN_BALANCE, f"chain lengths {lengths} differ by {100 * spread:.1f}%")
    print(f"scan: {len(chains)} chains of {' '.join(map(str, lengths))} flops, {len(scan_flops)} scan flops")


def read_settings(config, values):
    """Assignments of a make fragment and of the fragments it includes from its own folder."""
    config = pathlib.Path(config)
    for line in config.read_text().replace("\\\n", " ").splitlines():
        included = re.match(r"^\s*-?include\s+\$\(FLOW_SCRIPTS\)/(\S+)\s*$", line)
        if included:
            read_settings(config.parent / included.group(1), values)
            continue
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def settings(config, facts, findings):
    values = read_settings(config, {})
    for name, wanted in SETTINGS.items():
        findings.check(name in values and wanted(values[name]), f"flow setting {name} = {values.get(name, '(unset)')}")
    # the kit's fanout limit of 8 binds clock nets: leaves and gate clusters of the tree builder at most 8
    arguments = values.get("CTS_ARGS", "").split()
    if arguments:
        for flag in ("-sink_clustering_size", "-macro_clustering_size"):
            size = arguments[arguments.index(flag) + 1] if flag in arguments[:-1] else "(unset)"
            findings.check(size.isdigit() and int(size) <= 8, f"flow setting CTS_ARGS {flag} {size}")
    else:
        size = values.get("CTS_CLUSTER_SIZE", "(unset)")
        findings.check(size.isdigit() and int(size) <= 8, f"flow setting CTS_CLUSTER_SIZE = {size}")
    layers = facts.get("supply_layers", {})
    findings.check("TopMetal2" not in layers, "supply shapes on TopMetal2")
    findings.check("TopMetal1" in layers and "Metal5" in layers, f"supply layers are {sorted(layers)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("facts")
    parser.add_argument("--config", required=True)
    parser.add_argument("--limit-pct", type=float, default=45.0)
    args = parser.parse_args()

    facts = geometry.load(args.facts)
    findings = Findings()

    cells, buffers, blocks, l_area, plain_flops = check_utilization.utilization(facts)
    percent = 100 * (cells + blocks) / l_area
    print(f"utilization: {percent:.2f}% over the L")
    findings.check(percent <= args.limit_pct, f"utilization {percent:.2f}% is over {args.limit_pct:.1f}%")
    findings.check(not plain_flops, f"{len(plain_flops)} flops are not scan flops")
    for pair, (lower, upper, channel) in enumerate(geometry.store_channels(facts)):
        height = check_channels.placeable_height(facts, channel)
        findings.check(height >= 26.0, f"store channel {pair} has {height:.2f} um of placeable rows")
    memories(facts, findings)
    pins(facts, findings)
    scan(facts, findings)
    settings(args.config, facts, findings)

    print("floorplan: " + (f"FAIL ({len(findings.failures)} findings)" if findings.failures else "PASS"))
    sys.exit(1 if findings.failures else 0)


if __name__ == "__main__":
    main()
