"""Shared reading of the layout facts: the plan's outline and memory roles, and box arithmetic."""
import json
import pathlib
import re
import sys

NOTCH_X = 0.60
NOTCH_Y = 0.55
STORE_MASTER = "RM_IHPSG13_1P_256x64_c2_bm_bist"
FFT_MASTER = "RM_IHPSG13_2P_256x32_c2_bm_bist"
TABLE_MASTER = "RM_IHPSG13_1P_256x32_c2_bm_bist"
EPSILON = 0.01


def load(path):
    facts = json.loads(pathlib.Path(path).read_text())
    for key in ("die", "core", "instances", "rows", "blockages", "pins", "chains", "masters"):
        if key not in facts:
            sys.exit(f"{path}: no '{key}' in the layout facts")
    return facts


def notch(facts):
    x0, y0, x1, y1 = facts["die"]
    side = x1 - x0
    return [x0 + NOTCH_X * side, y0 + NOTCH_Y * side, x1, y1]


def overlap(a, b):
    """Area shared by two boxes (0 when they only touch)."""
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > EPSILON and height > EPSILON else 0.0


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def l_core_area(facts):
    return area(facts["core"]) - overlap(facts["core"], notch(facts))


def plain_name(name):
    return name.replace("\\", "").replace("/", ".")


def macros(facts, master, pattern):
    found = [inst for inst in facts["instances"]
             if inst["master"] == master and re.search(pattern, plain_name(inst["name"]))]
    return sorted(found, key=lambda inst: [int(part) if part.isdigit() else part
                                           for part in re.split(r"(\d+)", plain_name(inst["name"]))])


def store_banks(facts):
    return macros(facts, STORE_MASTER, r"^u_store\.gen_bank\[\d+\]\.u_bank\.u_macro$")


def fft_banks(facts):
    return macros(facts, FFT_MASTER, r"^u_fft\.u_bank[01]\.u_macro$")


def tables(facts):
    return (macros(facts, TABLE_MASTER, r"^u_sincos\.u_table_a\.u_macro$"),
            macros(facts, TABLE_MASTER, r"^u_sincos\.u_table_b\.u_macro$"))


def pin_edge(facts, inst):
    """The edge of a placed memory that carries its signal pins: bottom, top, left or right."""
    edges = facts["masters"][inst["master"]]["pin_edges"]
    if len(edges) != 1:
        sys.exit(f"{inst['master']}: signal pins on {edges}, expected one edge")
    mirror = {
        "R0": {}, "MX": {"bottom": "top", "top": "bottom"}, "MY": {"left": "right", "right": "left"},
        "R180": {"bottom": "top", "top": "bottom", "left": "right", "right": "left"},
    }
    if inst["orient"] not in mirror:
        sys.exit(f"{inst['name']}: orientation {inst['orient']} is not judged")
    return mirror[inst["orient"]].get(edges[0], edges[0])


def store_channels(facts):
    """Pair by pair from the south: (lower bank, upper bank, channel box)."""
    banks = store_banks(facts)
    if len(banks) != 8:
        sys.exit(f"expected 8 snapshot store banks, found {len(banks)}")
    pairs = []
    for pair in range(4):
        lower, upper = banks[2 * pair], banks[2 * pair + 1]
        channel = [max(lower["box"][0], upper["box"][0]), lower["box"][3],
                   min(lower["box"][2], upper["box"][2]), upper["box"][1]]
        pairs.append((lower, upper, channel))
    return pairs


def hard_blockages(facts):
    return [blockage["box"] for blockage in facts["blockages"] if not blockage["soft"]]
