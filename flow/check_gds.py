#!/usr/bin/env python3
# Traunsee-COR final GDS check

import argparse
import os
import re
import sys
import tkinter

import klayout.db as kdb

failures = []


def fail(text):
    failures.append(text)
    print(f"gds check: FAIL {text}", flush=True)


def stop(text):
    print(f"gds check: FAIL {text}", flush=True)
    print("gds check: FAILED, the check could not run", flush=True)
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        stop(f"{path} is missing")
    with open(path, errors="replace") as handle:
        return handle.read()


def read_layer_map(path):
    layers = {}
    for line in read_text(path).splitlines():
        fields = line.split()
        if len(fields) == 4 and not line.startswith("#") and fields[2].isdigit() and fields[3].isdigit():
            layers.setdefault(fields[0], set()).add((int(fields[2]), int(fields[3])))
    if "TopMetal2" not in layers or "DIEAREA" not in layers:
        stop(f"{path} names no TopMetal2 or DIEAREA layer")
    return layers


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z]+(?:\s+[A-Z]+)?)\s*;", body)
            if size and kind:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1))
    if not sizes:
        stop(f"no macro sizes read from {' '.join(paths)}")
    return sizes


def read_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not die or not section:
        stop(f"{path} has no readable units, rectangular die area or components")
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]
    components = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\b[^;]*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.M)
    for match in pattern.finditer(section.group(2)):
        name, master, x, y, orient = match.groups()
        components.append((name, master, int(x) / scale, int(y) / scale, orient))
    if len(components) != int(section.group(1)):
        stop(f"{path} lists {section.group(1)} components, of which {len(components)} were read as placed")
    return die_box, components


def outline_corners(outline_script, die_width, die_height):
    tcl = tkinter.Tcl()
    tcl.eval(f"source {{{outline_script}}}")
    notch_x, notch_y = (float(value) for value in tcl.eval(f"notch_origin {die_width} {die_height}").split())
    margin_x = float(tcl.eval("set ::outline(margin_x)"))
    margin_y = float(tcl.eval("set ::outline(margin_y)"))
    return notch_x, notch_y, margin_x, margin_y


def main():
    parser = argparse.ArgumentParser(description="Checks the final GDS against the notch, its keep-out and TopMetal2.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--outline", required=True, help="the floorplan's outline script")
    parser.add_argument("--layer-map", required=True, help="the kit's LEF/DEF to GDS layer map")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, once a file")
    args = parser.parse_args()

    # inputs
    layer_map = read_layer_map(args.layer_map)
    sizes = read_lef_sizes(args.lef)
    die, components = read_def(args.def_file)
    if not os.path.isfile(args.gds):
        stop(f"{args.gds} is missing")
    if not os.path.isfile(args.outline):
        stop(f"{args.outline} is missing")
    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu

    # notch and keep-out corners from the die and the outline script
    die_x0, die_y0, die_x1, die_y1 = die
    if die_x0 != 0 or die_y0 != 0:
        stop(f"the die starts at ({die_x0}, {die_y0}), not at the origin")
    notch_x, notch_y, margin_x, margin_y = outline_corners(args.outline, die_x1, die_y1)
    keep_x, keep_y = notch_x - margin_x, notch_y - margin_y
    core = (margin_x, margin_y, die_x1 - margin_x, die_y1 - margin_y)
    print(f"gds check: {args.gds}, top cell {top.name}", flush=True)
    print(f"gds check: die {die_x1:.2f} x {die_y1:.2f} um, notch from ({notch_x:.2f}, {notch_y:.2f}), "
          f"keep-out from ({keep_x:.2f}, {keep_y:.2f})", flush=True)
    gds_box = top.dbbox()
    if abs(gds_box.right - die_x1) > 0.01 or abs(gds_box.top - die_y1) > 0.01:
        fail(f"the GDS spans {gds_box}, not the die of the DEF")

    notch = kdb.Region(kdb.DBox(notch_x, notch_y, die_x1, die_y1).to_itype(dbu))
    band = kdb.Region(kdb.DBox(keep_x, keep_y, die_x1, die_y1).to_itype(dbu)) - notch

    # nothing on TopMetal2
    top_metal2 = {layer for layer, _ in layer_map["TopMetal2"]}
    count = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in top_metal2:
            shapes = sum(1 for _ in top.begin_shapes_rec(index).each())
            count += shapes
            if shapes:
                fail(f"{shapes} shapes on TopMetal2 ({info.layer}/{info.datatype})")
    print(f"gds check: {count} shapes on TopMetal2", flush=True)

    # nothing in the notch on any layer
    # The die area marker is left out, because it is the die's bounding rectangle and covers the notch by definition.
    markers = layer_map["DIEAREA"]
    names = {pair: name for name, pairs in layer_map.items() for pair in pairs}
    inside = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) in markers:
            continue
        region = kdb.Region(top.begin_shapes_rec_overlapping(index, notch.bbox())) & notch
        texts = [text for text in kdb.Texts(top.begin_shapes_rec_overlapping(index, notch.bbox())).each()
                 if notch.bbox().enlarged(-1, -1).contains(text.position())]
        if region.is_empty() and not texts:
            continue
        area = region.area() * dbu * dbu
        extent = region.bbox().to_dtype(dbu)
        inside += region.count() + len(texts)
        label = names.get((info.layer, info.datatype), "unnamed")
        depth = min(extent.right - notch_x, extent.top - notch_y)
        fail(f"{label} ({info.layer}/{info.datatype}) has {region.count()} shapes and {len(texts)} labels "
             f"in the notch, {area:.3f} um2 within {extent}, up to {depth:.3f} um past its edge")
    print(f"gds check: {inside} shapes and labels in the notch", flush=True)

    # no cell in the keep-out, wires and pins allowed
    cell_area = 0.0
    macro_area = 0.0
    fill_cells = 0
    intruders = 0
    band_box = band.bbox()
    for name, master, x, y, orient in components:
        if master not in sizes:
            stop(f"no LEF gives the size of {master} ({name})")
        width, height, kind = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if kind == "CORE SPACER":
            fill_cells += 1
        elif kind == "BLOCK":
            macro_area += width * height
        else:
            cell_area += width * height
        box = kdb.DBox(x, y, x + width, y + height).to_itype(dbu)
        if box.overlaps(band_box) and not (kdb.Region(box) & band).is_empty():
            intruders += 1
            if intruders <= 5:
                fail(f"{name} ({master}) at {box.to_dtype(dbu)} lies in the keep-out")
    if intruders > 5:
        fail(f"{intruders} cells lie in the keep-out in all")
    print(f"gds check: {intruders} cells in the keep-out of {band.area() * dbu * dbu:.0f} um2", flush=True)

    # utilization on the L
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    l_area = core_area - (core[2] - keep_x) * (core[3] - keep_y)
    utilization = 100.0 * (cell_area + macro_area) / l_area
    print("gds check: utilization on the L, fill cells left out", flush=True)
    print(f"gds check:   instances   {len(components) - fill_cells:8d} cells and macros, {fill_cells} fill cells", flush=True)
    print(f"gds check:   cell area   {cell_area:12.0f} um2", flush=True)
    print(f"gds check:   macro area  {macro_area:12.0f} um2", flush=True)
    print(f"gds check:   L core area {l_area:12.0f} um2", flush=True)
    print(f"gds check:   utilization {utilization:12.1f} %", flush=True)
    if not 0.0 < utilization < 100.0:
        fail(f"utilization {utilization:.1f} % is not a fraction of the L")

    if failures:
        print(f"gds check: FAILED, {len(failures)} faults", flush=True)
        return 1
    print("gds check: passed", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
