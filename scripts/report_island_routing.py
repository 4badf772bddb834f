#!/usr/bin/env python3
"""Routing use around the spare islands"""

import argparse
import collections
import pathlib
import re
import sys

from check_spare_reach import read_sizes

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def fail(message):
    print(f"report_island_routing: FAIL {message}")
    sys.exit(1)


def read_tech(lef_dir):
    pitches = {}
    directions = {}
    for path in sorted(pathlib.Path(lef_dir).glob("*tech*.lef")):
        layer = None
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif layer and len(words) >= 2 and words[0] == "PITCH":
                pitches[layer] = float(words[1])
            elif layer and len(words) >= 2 and words[0] == "DIRECTION":
                directions[layer] = words[1]
    for layer in LAYERS:
        if layer not in pitches or layer not in directions:
            fail(f"no pitch or direction for {layer} in {lef_dir}")
    return pitches, directions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lef_dir")
    parser.add_argument("--margin", type=float, default=5.0, help="window around each island, in um")
    args = parser.parse_args()

    pitches, directions = read_tech(args.lef_dir)
    text = pathlib.Path(args.def_file).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail("no UNITS line")
    dbu = float(units.group(1))

    # Find each island's outline from its cells
    sizes = read_sizes(args.lef_dir)
    boxes = collections.defaultdict(lambda: [1e18, 1e18, -1e18, -1e18])
    for match in re.finditer(r"^\s*- (spare_\d+)_\S+ (\S+) \+ \S+ \( (-?\d+) (-?\d+) \)", text, re.M):
        if match.group(2) not in sizes:
            fail(f"no size for {match.group(2)}")
        width, height = (round(value * dbu) for value in sizes[match.group(2)])
        box = boxes[match.group(1)]
        x, y = int(match.group(3)), int(match.group(4))
        box[0] = min(box[0], x)
        box[1] = min(box[1], y)
        box[2] = max(box[2], x + width)
        box[3] = max(box[3], y + height)
    if not boxes:
        fail("no spare island in the layout")
    margin = round(args.margin * dbu)
    windows = {name: (b[0] - margin, b[1] - margin, b[2] + margin, b[3] + margin) for name, b in boxes.items()}

    # Sum the routed wire length of each layer inside each window
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        fail("no NETS section")
    used = collections.defaultdict(float)
    segments = 0
    for match in re.finditer(r"(?:ROUTED|NEW) (M\d) (?:\S+ )?\( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\*|-?\d+) (\*|-?\d+)", nets.group(1)):
        layer = match.group(1)
        if layer not in LAYERS:
            continue
        x0, y0 = int(match.group(2)), int(match.group(3))
        x1 = x0 if match.group(4) == "*" else int(match.group(4))
        y1 = y0 if match.group(5) == "*" else int(match.group(5))
        segments += 1
        for name, (wx0, wy0, wx1, wy1) in windows.items():
            if y0 == y1 and wy0 <= y0 <= wy1:
                length = min(max(x0, x1), wx1) - max(min(x0, x1), wx0)
            elif x0 == x1 and wx0 <= x0 <= wx1:
                length = min(max(y0, y1), wy1) - max(min(y0, y1), wy0)
            else:
                continue
            if length > 0:
                used[(name, layer)] += length / dbu
    if not segments:
        fail("no routed segment on M2 to M7")

    # Compare with the track length that each window holds
    print(f"report_island_routing: {args.def_file}, {segments} routed segments, windows {args.margin:.1f} um round each island")
    print(f"report_island_routing: {'island':9} {'x':>8} {'y':>8} " + " ".join(f"{layer:>5}" for layer in LAYERS) + "   all")
    rows = []
    for name, (wx0, wy0, wx1, wy1) in windows.items():
        width = (wx1 - wx0) / dbu
        height = (wy1 - wy0) / dbu
        shares = []
        total_used = 0.0
        total_capacity = 0.0
        for layer in LAYERS:
            tracks = (height if directions[layer] == "HORIZONTAL" else width) / pitches[layer]
            capacity = tracks * (width if directions[layer] == "HORIZONTAL" else height)
            shares.append(used[(name, layer)] / capacity)
            total_used += used[(name, layer)]
            total_capacity += capacity
        rows.append((total_used / total_capacity, name, boxes[name][0] / dbu, boxes[name][1] / dbu, shares))
    for share, name, x, y, shares in sorted(rows, reverse=True):
        print(f"report_island_routing: {name:9} {x:8.3f} {y:8.3f} " + " ".join(f"{100 * s:4.0f}%" for s in shares)
              + f" {100 * share:4.1f}%")


if __name__ == "__main__":
    main()
