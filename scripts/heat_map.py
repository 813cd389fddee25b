"""Heat maps of rast_top for the run records, as small PNG files.

    python3 scripts/heat_map.py congestion REPORT PNG   (global-route congestion report)
    python3 scripts/heat_map.py voltage CSV PNG         (signoff's ir/NET.voltage.csv)
"""
import csv
import re
import struct
import sys
import zlib

DIE = (3302.34, 1115.20)
BIN = 10.0


def fail(message):
    print(f"heat_map: {message}")
    sys.exit(1)


def congestion(path):
    """Overflow per gcell box, summed into bins."""
    cells = {}
    overflow = None
    with open(path) as report:
        for line in report:
            found = re.search(r"overflow:(\d+)", line)
            if found:
                overflow = int(found.group(1))
            found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\)", line)
            if found and overflow is not None:
                key = (int(float(found.group(1)) // BIN), int(float(found.group(2)) // BIN))
                cells[key] = cells.get(key, 0) + overflow
                overflow = None
    return cells, "overflow"


def voltage(path):
    """Worst deviation from the nominal supply per bin, in mV."""
    values = {}
    with open(path) as table:
        rows = list(csv.reader(table))
    header = [name.strip().lower() for name in rows[0]]
    try:
        x_col = next(i for i, name in enumerate(header) if name.startswith("x"))
        y_col = next(i for i, name in enumerate(header) if name.startswith("y"))
        v_col = next(i for i, name in enumerate(header) if name.startswith("v"))
    except StopIteration:
        fail(f"{path}: no x, y and voltage columns in {rows[0]}")
    points = []
    for row in rows[1:]:
        if row:
            points.append((float(row[x_col]), float(row[y_col]), float(row[v_col])))
    if not points:
        fail(f"{path}: no points")
    nominal = max(abs(v) for _, _, v in points) if points[0][2] > 0.5 else 0.0
    for x, y, v in points:
        key = (int(x // BIN), int(y // BIN))
        drop = abs(nominal - abs(v)) * 1000 if nominal else abs(v) * 1000
        values[key] = max(values.get(key, 0.0), drop)
    return values, "mV"


def write_png(path, cells):
    width = int(DIE[0] // BIN) + 1
    height = int(DIE[1] // BIN) + 1
    peak = max(cells.values()) if cells else 0
    rows = []
    for row in range(height - 1, -1, -1):
        line = bytearray([0])
        for column in range(width):
            value = cells.get((column, row), 0)
            level = value / peak if peak else 0.0
            if value == 0:
                line += bytes((235, 235, 235))
            else:
                line += bytes((255, int(220 * (1 - level)), int(60 * (1 - level))))
        rows.append(bytes(line))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                    + chunk(b"IDAT", zlib.compress(b"".join(rows), 9)) + chunk(b"IEND", b""))
    return peak


if len(sys.argv) != 4 or sys.argv[1] not in ("congestion", "voltage"):
    fail(__doc__.strip())
kind, source, target = sys.argv[1:]
cells, unit = congestion(source) if kind == "congestion" else voltage(source)
if not cells:
    fail(f"{source}: nothing to draw")
peak = write_png(target, cells)
total = sum(cells.values())
print(f"heat_map: {target}, {len(cells)} bins of {BIN:.0f} um, peak {peak:.1f} {unit}"
      + (f", total {total:.0f}" if kind == "congestion" else ""))
