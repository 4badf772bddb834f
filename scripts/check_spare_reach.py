#!/usr/bin/env python3
"""Spare cell reach check"""

import argparse
import collections
import gzip
import pathlib
import re
import sys

import numpy

LIMIT_UM = 20.0

# Kinds that every island must hold, by master name
KINDS = {
    "inverter": r"^INVx",
    "buffer": r"^BUFx",
    "nand2": r"^NAND2x",
    "nor2": r"^NOR2x",
    "and-or-invert": r"^AOI2[12]x",
    "or-and-invert": r"^OAI2[12]x",
    "xor": r"^X(N)?OR2x",
    "multiplexer": r"^AO22x",
    "scan flop": r"^SDFHx",
    "tie low": r"^TIELOx",
    "tie high": r"^TIEHIx",
}


def fail(message):
    print(f"check_spare_reach: FAIL {message}")
    sys.exit(1)


def read_sizes(lef_dir):
    sizes = {}
    files = sorted(pathlib.Path(lef_dir).glob("*.lef"))
    if not files:
        fail(f"no LEF in {lef_dir}")
    for path in files:
        macro = None
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"{path} has no UNITS line")
    dbu = float(units.group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        site = match.group(1)
        x, y, count, height, step, _ = (int(value) for value in match.groups()[1:])
        if height != 1:
            fail(f"row at {x} {y} is {height} sites high")
        rows.append((site, x / dbu, y / dbu, count, step / dbu))
    if not rows:
        fail(f"{path} has no rows")
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    spares = []
    for match in re.finditer(r"^\s*- (spare_\S+) (\S+)(.*?);", section.group(1), re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not place:
            fail(f"spare cell {name} is not placed")
        island = re.match(r"(spare_\d+)_", name)
        if not island:
            fail(f"spare cell {name} names no island")
        spares.append((island.group(1), master, int(place.group(1)) / dbu, int(place.group(2)) / dbu,
                       place.group(3)))
    return rows, spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lef_dir")
    args = parser.parse_args()

    sizes = read_sizes(args.lef_dir)
    rows, spares = read_def(args.def_file)
    print(f"check_spare_reach: {args.def_file}, {len(rows)} rows, {len(spares)} spare cells")

    # Group the cells into islands and find each island's outline and kinds
    islands = collections.defaultdict(lambda: {"box": [1e9, 1e9, -1e9, -1e9], "kinds": set(), "cells": 0})
    for island, master, x, y, orient in spares:
        if master not in sizes:
            fail(f"no size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = islands[island]["box"]
        box[0] = min(box[0], x)
        box[1] = min(box[1], y)
        box[2] = max(box[2], x + width)
        box[3] = max(box[3], y + height)
        islands[island]["cells"] += 1
        for kind, pattern in KINDS.items():
            if re.match(pattern, master):
                islands[island]["kinds"].add(kind)
    if not islands:
        fail("no spare island in the layout")
    complete = []
    for name in sorted(islands):
        missing = sorted(set(KINDS) - islands[name]["kinds"])
        if missing:
            print(f"check_spare_reach: {name} lacks {', '.join(missing)}, so it counts for no site")
        else:
            complete.append(islands[name]["box"])
    counts = sorted({island["cells"] for island in islands.values()})
    print(f"check_spare_reach: {len(islands)} islands of {'-'.join(str(c) for c in counts)} cells, "
          f"{len(complete)} hold every kind")
    if not complete:
        fail("no island holds every kind")
    boxes = numpy.array(complete)

    # Measure from every site to the nearest complete island, as a wire runs in x and y
    worst = (-1.0, 0.0, 0.0)
    sites = 0
    beyond = 0
    for site, x, y, count, step in rows:
        if site not in sizes:
            fail(f"no size for the site {site}")
        site_height = sizes[site][1]
        left = x + step * numpy.arange(count)
        right = left + step
        dy = numpy.maximum(numpy.maximum(boxes[:, 1] - (y + site_height), y - boxes[:, 3]), 0.0)
        dx = numpy.maximum(numpy.maximum(boxes[:, 0][None, :] - right[:, None], left[:, None] - boxes[:, 2][None, :]),
                           0.0)
        distance = (dx + dy[None, :]).min(axis=1)
        index = int(distance.argmax())
        if distance[index] > worst[0]:
            worst = (float(distance[index]), float(left[index]), y)
        sites += count
        beyond += int((distance > LIMIT_UM).sum())

    print(f"check_spare_reach: {sites} sites, worst {worst[0]:.2f} um from an island at the site at "
          f"{worst[1]:.3f} {worst[2]:.3f} um")
    if beyond:
        fail(f"{beyond} sites lie more than {LIMIT_UM:.0f} um from an island that holds every kind")
    print(f"check_spare_reach: PASS every site within {LIMIT_UM:.0f} um of an island that holds every kind")


if __name__ == "__main__":
    main()
