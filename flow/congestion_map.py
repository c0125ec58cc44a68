#!/usr/bin/env python3
"""Traunsee-COR congestion map"""

import re
import struct
import sys
import zlib

# Usage: congestion_map.py LAYOUT.def CONGESTION.rpt MAP.png
def_path, report_path, png_path = sys.argv[1:4]
scale = 4.0  # um per pixel
macro_size = (702.83, 136.97)

# Read the die and the macros from the DEF
text = open(def_path).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
macros = [(float(x) / units, float(y) / units)
          for x, y in re.findall(r"RM_IHPSG13_2P_256x32_c2_bm_bist \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", text)]
notch = re.search(r"LAYER Metal1 RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
if not notch:
    sys.exit(f"congestion map: no notch blockage in {def_path}")
notch = [float(v) / units for v in notch.groups()]
if len(macros) != 10:
    sys.exit(f"congestion map: {len(macros)} SRAMs in {def_path}, expected 10")
print(f"congestion map: die {die[2]:.0f} x {die[3]:.0f} um, {len(macros)} SRAMs")

# Read the congested gcells
cells = []
entry = {}
for line in open(report_path):
    match = re.search(r"capacity:(\d+) usage:(\d+) congestion:(\d+)", line)
    if match:
        entry = {"capacity": int(match.group(1)), "over": int(match.group(3))}
        continue
    match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
    if match and entry:
        cells.append((entry, [float(v) for v in match.groups()]))
        entry = {}
if not cells:
    sys.exit(f"congestion map: no congested gcell read from {report_path}")
print(f"congestion map: {len(cells)} gcells over their adjusted capacity")

# Draw the notch in blue, the macros in grey and each gcell in red, darker for more overflow
width = int(die[2] / scale)
height = int(die[3] / scale)
pixels = bytearray(b"\xff" * (width * height * 3))

def fill(x0, y0, x1, y1, colour):
    left = max(0, int(x0 / scale))
    right = min(width, int(x1 / scale) + 1)
    for row in range(max(0, int(height - y1 / scale)), min(height, int(height - y0 / scale) + 1)):
        pixels[(row * width + left) * 3:(row * width + right) * 3] = bytes(colour) * (right - left)

fill(*notch, (200, 215, 235))
for x, y in macros:
    fill(x, y, x + macro_size[0], y + macro_size[1], (176, 176, 176))
for entry, (x0, y0, x1, y1) in cells:
    share = min(1.0, entry["over"] / max(1, entry["capacity"]) * 2.5)
    level = int(255 * (1.0 - share))
    fill(x0 - 2 * scale, y0 - 2 * scale, x1 + 2 * scale, y1 + 2 * scale, (255, level, level))

# Write the PNG
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
with open(png_path, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    handle.write(chunk(b"IEND", b""))
print(f"congestion map: {png_path}, {scale:.0f} um per pixel")
