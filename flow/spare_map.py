#!/usr/bin/env python3
"""Spare cell map of a final DEF, as a PPM picture."""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
LOGIC = (170, 170, 170)
MACRO = (120, 150, 220)
SPARE = (210, 0, 0)
FLOP = (0, 150, 0)


def read_def(path):
    units = 1000
    die = None
    cells = []
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (max(numbers[0::2]) / units, max(numbers[1::2]) / units)
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y = match.groups()
                    cells.append((name, master, int(x) / units, int(y) / units))
    if die is None:
        sys.exit("spare map: no DIEAREA in the DEF")
    return die, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("ppm_file")
    parser.add_argument("--scale", type=float, default=4.0, help="um per pixel")
    args = parser.parse_args()

    # Read the placement.
    print(f"spare map: reading {args.def_file}", flush=True)
    (die_x, die_y), cells = read_def(args.def_file)
    width, height = int(die_x / args.scale) + 1, int(die_y / args.scale) + 1
    image = [[(255, 255, 255)] * width for _ in range(height)]

    def paint(x0, y0, x1, y1, colour):
        for row in range(max(0, int(y0 / args.scale)), min(height, int(y1 / args.scale) + 1)):
            line = image[height - 1 - row]
            for column in range(max(0, int(x0 / args.scale)), min(width, int(x1 / args.scale) + 1)):
                line[column] = colour

    # Paint macros, logic, then the spares on top.
    spares = 0
    for name, master, x, y in cells:
        if master.startswith("RM_IHPSG13"):
            paint(x, y, x + 702.83, y + 136.97, MACRO)
    for name, master, x, y in cells:
        if not master.startswith(("RM_IHPSG13", "sg13g2_fill", "sg13g2_decap")) and not name.startswith("spare_"):
            paint(x, y, x + 2, y + 3.78, LOGIC)
    for name, master, x, y in cells:
        if name.startswith("spare_"):
            spares += 1
            colour = FLOP if "_flop_" in name else SPARE
            paint(x - 2, y - 2, x + 4, y + 5, colour)
    with open(args.ppm_file, "w") as handle:
        handle.write(f"P3 {width} {height} 255\n")
        for line in image:
            handle.write(" ".join(f"{red} {green} {blue}" for red, green, blue in line) + "\n")
    print(f"spare map: {spares} spare cells drawn on {width} x {height} pixels in {args.ppm_file}", flush=True)


if __name__ == "__main__":
    main()
