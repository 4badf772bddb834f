#!/usr/bin/env python3
"""Drawing of the spare islands"""

import argparse
import collections
import pathlib
import re
import sys

from check_spare_reach import read_sizes

SCALE = 4.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lef_dir")
    parser.add_argument("svg_file")
    args = parser.parse_args()

    sizes = read_sizes(args.lef_dir)
    text = pathlib.Path(args.def_file).read_text()
    dbu = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) / dbu for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)

    # Collect the macros, and each island's outline and clock
    macros = []
    islands = collections.defaultdict(lambda: [1e9, 1e9, -1e9, -1e9])
    for match in re.finditer(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            print(f"draw_spare_islands: FAIL no size for {master}")
            sys.exit(1)
        width, height = sizes[master]
        x, y = int(x) / dbu, int(y) / dbu
        if master.startswith("fake"):
            macros.append((x, y, x + width, y + height))
        island = re.match(r"(spare_\d+)_", name)
        if island:
            box = islands[island.group(1)]
            box[:] = [min(box[0], x), min(box[1], y), max(box[2], x + width), max(box[3], y + height)]
    aclk = set()
    for match in re.finditer(r"^\s*- (\S+) .*?;", re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1),
                             re.M | re.S):
        if not match.group(1).endswith("aclk"):
            continue
        aclk.update(re.findall(r"\( (spare_\d+)_flop CLK \)", match.group(0)))
    if not islands:
        print("draw_spare_islands: FAIL no spare island in the layout")
        sys.exit(1)

    # Draw the die, the macros, and each island with its 20 um reach as a diamond
    width, height = die[2] * SCALE, die[3] * SCALE

    def rect(box, style):
        x0, y0, x1, y1 = box
        return (f'<rect x="{x0 * SCALE:.1f}" y="{height - y1 * SCALE:.1f}" width="{(x1 - x0) * SCALE:.1f}" '
                f'height="{(y1 - y0) * SCALE:.1f}" {style}/>')

    shapes = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">',
              '<clipPath id="die">' + rect(die, "") + "</clipPath>",
              rect(die, 'fill="white" stroke="black"'), '<g clip-path="url(#die)">']
    for box in macros:
        shapes.append(rect(box, 'fill="#bbbbbb" stroke="black"'))
    for name, box in sorted(islands.items()):
        colour = "#d06000" if name in aclk else "#0050c0"
        x0, y0, x1, y1 = box
        reach = 20.0
        corners = [(x0 - reach, (y0 + y1) / 2), ((x0 + x1) / 2, y1 + reach), (x1 + reach, (y0 + y1) / 2),
                   ((x0 + x1) / 2, y0 - reach)]
        points = " ".join(f"{x * SCALE:.1f},{height - y * SCALE:.1f}" for x, y in corners)
        shapes.append(f'<polygon points="{points}" fill="{colour}" fill-opacity="0.06" stroke="{colour}" '
                      f'stroke-opacity="0.35"/>')
        shapes.append(rect(box, f'fill="{colour}"'))
    shapes.append("</g>")
    shapes.append(rect(die, 'fill="none" stroke="black"'))
    shapes.append("</svg>")
    pathlib.Path(args.svg_file).write_text("\n".join(shapes) + "\n")
    print(f"draw_spare_islands: {len(islands)} islands, {len(aclk)} on aclk, {len(macros)} macros in {args.svg_file}")


if __name__ == "__main__":
    main()
