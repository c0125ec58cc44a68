#!/usr/bin/env python3
# Traunsee-COR pin access in the abstract
import argparse
import re
import sys

EDGE_REACH = 1.5
SUPPLY_LAYERS = {"TopMetal1"}


def fail(text):
    print(f"lef pins: FAIL {text}")
    return 1


# Read the macro's size, its pins and its obstructions from the abstract.
def read_abstract(path, macro):
    size = None
    pins = {}
    obstructions = []
    outline = None
    pin = None
    layer = None
    in_macro = in_obs = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text == f"MACRO {macro}":
                in_macro = True
                continue
            if not in_macro:
                continue
            if text == f"END {macro}":
                break
            match = re.match(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
            if match:
                size = (float(match.group(1)), float(match.group(2)))
                continue
            match = re.match(r"PIN (\S+)$", text)
            if match and not in_obs:
                pin = match.group(1)
                pins[pin] = []
                continue
            if pin and text == f"END {pin}":
                pin = None
                continue
            if text == "OBS":
                in_obs = True
                continue
            match = re.match(r"LAYER (\S+) ;", text)
            if match:
                layer = match.group(1)
                continue
            match = re.match(r"POLYGON ([\d.\s]+) ;", text)
            if match and in_obs and layer == "OVERLAP":
                values = [float(value) for value in match.group(1).split()]
                outline = list(zip(values[0::2], values[1::2]))
                continue
            match = re.match(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) ;", text)
            if match:
                box = tuple(float(value) for value in match.groups())
                if in_obs:
                    obstructions.append((layer, box))
                elif pin:
                    pins[pin].append((layer, box))
    return size, pins, obstructions, outline


# Give the straight edges of the outline as (axis, fixed, low, high, outward), where outward is
# the direction, -1 or +1, in which the outside lies.
def outline_edges(points):
    edges = []
    area = 0.0
    for index, (x0, y0) in enumerate(points):
        x1, y1 = points[(index + 1) % len(points)]
        area += x0 * y1 - x1 * y0
    turn = 1 if area > 0 else -1
    for index, (x0, y0) in enumerate(points):
        x1, y1 = points[(index + 1) % len(points)]
        if y0 == y1:
            edges.append(("y", y0, min(x0, x1), max(x0, x1), -turn if x1 > x0 else turn))
        elif x0 == x1:
            edges.append(("x", x0, min(y0, y1), max(y0, y1), turn if y1 > y0 else -turn))
    return edges


def overlaps(first, second):
    return first[0] < second[2] and first[2] > second[0] and first[1] < second[3] and first[3] > second[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--macro", default="traunsee_cor")
    parser.add_argument("--notch-pins", type=int, required=True, help="pins expected on the notch edges")
    arguments = parser.parse_args()

    try:
        size, pins, obstructions, outline = read_abstract(arguments.lef, arguments.macro)
    except OSError as error:
        return fail(str(error))
    if size is None or not pins or not obstructions:
        return fail(f"no size, pins or obstructions for {arguments.macro} in {arguments.lef}")
    if outline is None or len(outline) != 6:
        return fail("no L-shaped overlap polygon in the obstructions")
    edges = outline_edges(outline)
    print(f"lef pins: {arguments.macro} {size[0]} x {size[1]} um, {len(pins)} pins, "
          f"{len(obstructions)} obstruction rectangles, outline of {len(edges)} edges")

    # Walk each pin shape to its nearest outline edge and look for obstructions on the way.
    blocked = []
    counts = {}
    for name, shapes in sorted(pins.items()):
        if not shapes:
            blocked.append(f"{name} has no shape")
            continue
        for layer, box in shapes:
            # Supply straps are reached from the chip grid above, not from an edge.
            if layer in SUPPLY_LAYERS:
                counts["supply"] = counts.get("supply", 0) + 1
                continue
            nearest = None
            for edge in edges:
                axis, fixed, low, high, outward = edge
                if axis == "y" and low <= box[0] and box[2] <= high:
                    gap = fixed - box[3] if outward > 0 else box[1] - fixed
                elif axis == "x" and low <= box[1] and box[3] <= high:
                    gap = fixed - box[2] if outward > 0 else box[0] - fixed
                else:
                    continue
                if gap >= -1e-6 and (nearest is None or gap < nearest[0]):
                    nearest = (gap, edge)
            if nearest is None or nearest[0] > EDGE_REACH:
                blocked.append(f"{name} on {layer} lies more than {EDGE_REACH} um from every edge")
                continue
            gap, (axis, fixed, low, high, outward) = nearest
            if axis == "y":
                corridor = (box[0], min(box[3], fixed), box[2], max(box[1], fixed))
            else:
                corridor = (min(box[2], fixed), box[1], max(box[0], fixed), box[3])
            hits = [obstruction for obstruction_layer, obstruction in obstructions
                    if obstruction_layer == layer and overlaps(obstruction, corridor)]
            side = notch_side(axis, fixed, size)
            counts[side] = counts.get(side, 0) + 1
            if hits:
                blocked.append(f"{name} on {layer}: obstruction {hits[0]} between the pin and the {side}")
            elif side.startswith("notch"):
                print(f"lef pins: {name} on {layer}, {gap:.2f} um from the {side}, clear")

    for side, count in sorted(counts.items()):
        if side == "supply":
            print(f"lef pins: {count} supply strap shapes on {', '.join(sorted(SUPPLY_LAYERS))}, reached from the grid above")
        else:
            print(f"lef pins: {count} pins reach the {side}")
    notch = counts.get("notch floor", 0) + counts.get("notch west wall", 0)
    if notch != arguments.notch_pins:
        blocked.append(f"{notch} pins on the notch edges, expected {arguments.notch_pins}")
    for text in blocked:
        print(f"lef pins: FAIL {text}")
    if blocked:
        print(f"lef pins: FAILED, {len(blocked)} faults")
        return 1
    print("lef pins: passed, every pin reaches its edge without crossing an obstruction")
    return 0


# name of the outline edge at a coordinate
def notch_side(axis, fixed, size):
    width, height = size
    if axis == "y":
        return {0.0: "south edge", height: "north edge"}.get(fixed, "notch floor")
    return {0.0: "west edge", width: "east edge"}.get(fixed, "notch west wall")


if __name__ == "__main__":
    sys.exit(main())
