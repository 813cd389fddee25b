"""Colours each square of the core by the unit with the most cell area there.

    python3 scripts/unit_picture.py BOXES PNG [SQUARE_UM]

BOXES is the output of scripts/unit_map.tcl (core dbu: x y width height unit).
"""
import struct
import sys
import zlib

import numpy as np

CORE = (3282.10, 1093.44)
COLOURS = {
    "macro": (200, 200, 200),
    "tap": None,
    "none": (120, 120, 120),
    "u_active_list": (70, 110, 230),
    "u_band_walker": (40, 190, 210),
    "array_list": (0, 0, 120),
    "array_walker": (0, 90, 90),
    "g_lane": (230, 80, 60),
    "u_resolve": (240, 170, 0),
    "u_accumulator": (150, 60, 170),
    "u_edge_sort": (60, 170, 60),
    "u_edge_setup": (140, 200, 90),
    "u_seg_input": (100, 140, 40),
}


def png_bytes(image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    return b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    boxes, output = sys.argv[1], sys.argv[2]
    square = float(sys.argv[3]) if len(sys.argv) == 4 else 4.0
    width, height = int(CORE[0] / square) + 1, int(CORE[1] / square) + 1
    area = {unit: np.zeros((height, width)) for unit in COLOURS}
    count = 0
    with open(boxes) as channel:
        for line in channel:
            x, y, w, h, unit = line.split()
            x, y, w, h = (int(value) / 1000 for value in (x, y, w, h))
            if unit.startswith("g_lane"):
                unit = "g_lane"
            unit = unit if unit in COLOURS else "none"
            if COLOURS[unit] is None:
                continue
            i0, j0 = int(x / square), int(y / square)
            i1, j1 = max(i0 + 1, int((x + w) / square)), max(j0 + 1, int((y + h) / square))
            if unit == "macro":
                area[unit][j0:j1, i0:i1] = square * square
            else:
                area[unit][j0:min(j1, height), i0:min(i1, width)] += w * h / ((i1 - i0) * (j1 - j0))
            count += 1
    if count == 0:
        sys.exit(f"unit_picture: no instance in {boxes}")

    # Lighter where the density is low
    units = list(COLOURS)
    stack = np.stack([area[unit] for unit in units])
    total = stack.sum(0)
    best = stack.argmax(0)
    image = np.full((height, width, 3), 255, np.uint8)
    shade = np.clip(total / (square * square), 0, 1)
    for index, unit in enumerate(units):
        colour = COLOURS[unit]
        if colour is None:
            continue
        mask = (best == index) & (total > 0)
        for channel in range(3):
            image[..., channel][mask] = (255 - (255 - colour[channel]) * (0.25 + 0.75 * shade[mask])).astype(np.uint8)
    with open(output, "wb") as channel:
        channel.write(png_bytes(image[::-1]))
    print(f"unit_picture: {output}, {count} instances in {width} x {height} squares of {square} um")


main()
