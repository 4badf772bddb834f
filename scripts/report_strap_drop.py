#!/usr/bin/env python3
# Drop along the M9 straps between landings

import argparse
import csv
import sys
from collections import defaultdict

# Strap resistance at the sign-off's 0.401 ohm a square, for straps 0.64 um wide
OHM_PER_SQUARE = 0.401
STRAP_WIDTH = 0.64


def fail(message):
    print(f"report_strap_drop: FAIL {message}")
    sys.exit(1)


def read_straps(path):
    sinks = defaultdict(list)
    spans = {}
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or len(header) != 7 or header[0] != "Node0 Layer":
            fail(f"{path} does not start with the current table's header")
        for number, row in enumerate(rows, start=2):
            if len(row) != 7:
                fail(f"{path} line {number} has {len(row)} fields")
            try:
                x0, y0, x1, y1 = (float(row[index]) for index in (1, 2, 4, 5))
                current = float(row[6])
            except ValueError:
                fail(f"{path} line {number} is not numeric")
            layers = (row[0], row[3])

            # Keep the vias from M8 into each M9 strap, and the ends of each strap
            if set(layers) == {"M8", "M9"}:
                x, y = (x0, y0) if row[0] == "M9" else (x1, y1)
                sinks[round(x, 3)].append((y, abs(current)))
            if layers == ("M9", "M9") and abs(x0 - x1) < 1e-6:
                key = round(x0, 3)
                low, high = spans.get(key, (min(y0, y1), max(y0, y1)))
                spans[key] = (min(low, y0, y1), max(high, y0, y1))
    if not sinks:
        fail(f"{path} holds no via from M8 to M9")
    for key in sinks:
        if key not in spans:
            fail(f"{path} has vias at x = {key} um but no M9 segment there")
    return sinks, spans


# Worst drop on one strap fed at landings, each span between two of them a line held at both ends
def strap_drop(points, low, high, pitch, ohm_per_um):
    count = max(1, round((high - low) / pitch))
    landings = [low + (high - low) * index / count for index in range(count + 1)]
    worst = 0.0
    for start, end in zip(landings, landings[1:]):
        length = end - start
        inside = [(y, current) for y, current in points if start <= y < end or (end == high and y == end)]
        if not inside or length <= 0:
            continue
        probes = sorted({y for y, _ in inside})
        for probe in probes:
            drop = 0.0
            for y, current in inside:
                near, far = (probe, y) if probe <= y else (y, probe)
                drop += current * ohm_per_um * (near - start) * (end - far) / length
            worst = max(worst, drop)
    return worst


def main():
    parser = argparse.ArgumentParser(description="drop along M9 straps between evenly spaced landings")
    parser.add_argument("current", nargs="+", help="NET.current.csv of the sign-off's ir check")
    parser.add_argument("--pitch", type=float, nargs="+", default=[4.0, 10.0, 20.0])
    parser.add_argument("--supply", type=float, default=0.70)
    arguments = parser.parse_args()
    ohm_per_um = OHM_PER_SQUARE / STRAP_WIDTH

    for path in arguments.current:
        sinks, spans = read_straps(path)
        total = sum(current for points in sinks.values() for _, current in points)
        heaviest = max(sinks, key=lambda key: sum(current for _, current in sinks[key]))
        print(f"report_strap_drop: {path}, {len(sinks)} straps, {1000 * total:.2f} mA in all, "
              f"{1000 * sum(current for _, current in sinks[heaviest]):.2f} mA on the strap at x = {heaviest} um")
        for pitch in arguments.pitch:
            drops = {key: strap_drop(sinks[key], *spans[key], pitch, ohm_per_um) for key in sinks}
            worst = max(drops, key=drops.get)
            print(f"report_strap_drop: landings every {pitch:g} um, worst strap at x = {worst} um drops "
                  f"{1000 * drops[worst]:.2f} mV ({100 * drops[worst] / arguments.supply:.2f}% of {arguments.supply} V)")


if __name__ == "__main__":
    main()
