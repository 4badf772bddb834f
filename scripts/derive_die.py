#!/usr/bin/env python3
# Die outline from a netlist
#
# Sums the LEF areas of the standard cells and macros that a flat netlist instantiates and sizes a
# 1.2:1 die whose core they fill to the given utilization. The core is inset from the die on every
# side, its height is a whole number of rows and its width a whole number of sites.

import argparse
import glob
import os
import re
import sys
from collections import Counter
from decimal import ROUND_CEILING, Decimal


def read_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                elif name and words[0] == "CLASS":
                    classes[name] = words[1]
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    sizes[name] = (Decimal(words[1]), Decimal(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, classes


def count_instances(netlist, masters):
    counts = Counter()
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
    with open(netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) in masters:
                counts[match.group(1)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="size a 1.2:1 die for a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms/asap7/lef"))
    parser.add_argument("--utilization", type=Decimal, default=Decimal("0.46"))
    parser.add_argument("--aspect", type=Decimal, default=Decimal("1.2"))
    parser.add_argument("--inset", type=Decimal, default=Decimal("1.080"))
    parser.add_argument("--site", type=Decimal, default=Decimal("0.054"))
    parser.add_argument("--row", type=Decimal, default=Decimal("0.270"))
    args = parser.parse_args()

    lefs = sorted(glob.glob(os.path.join(args.lef_dir, "*.lef")))
    if not lefs:
        sys.exit("derive_die: no LEF in %s" % args.lef_dir)
    sizes, classes = read_sizes(lefs)
    counts = count_instances(args.netlist, sizes)
    if not counts:
        sys.exit("derive_die: no known cell in %s" % args.netlist)

    # Sum the areas by kind
    cell_area = Decimal(0)
    macro_area = Decimal(0)
    cells = 0
    macros = 0
    for master, count in counts.items():
        width, height = sizes[master]
        if classes.get(master) == "BLOCK":
            macro_area += width * height * count
            macros += count
        else:
            cell_area += width * height * count
            cells += count
    needed = (cell_area + macro_area) / args.utilization
    print("derive_die: %d standard cells, %.1f um2; %d macros, %.1f um2" % (cells, cell_area, macros, macro_area))
    print("derive_die: core for %s%% utilization: %.0f um2" % (args.utilization * 100, needed))

    # Step the rows until the core is large enough
    rows = int(((needed / args.aspect).sqrt() / args.row).to_integral_value(ROUND_CEILING)) - 20
    while True:
        core_height = args.row * rows
        die_height = core_height + 2 * args.inset
        die_width = die_height * args.aspect
        core_width = die_width - 2 * args.inset
        sites = core_width / args.site
        if sites != sites.to_integral_value():
            sys.exit("derive_die: a core width of %s um is no whole number of sites" % core_width)
        if core_width * core_height >= needed:
            break
        rows += 1
    core_area = core_width * core_height
    utilization = (cell_area + macro_area) / core_area
    print("derive_die: core %d sites by %d rows, %s x %s um, %.0f um2" % (sites, rows, core_width, core_height,
                                                                         core_area))
    print("derive_die: die %s x %s um, %.0f um2, starting utilization %.2f%%" % (die_width, die_height,
                                                                                die_width * die_height,
                                                                                utilization * 100))
    print("DIE_AREA = 0 0 %s %s" % (die_width, die_height))
    print("CORE_AREA = %s %s %s %s" % (args.inset, args.inset, args.inset + core_width, args.inset + core_height))


if __name__ == "__main__":
    main()
