#!/usr/bin/env python3
"""Writes the block's test cases into tests/cases and holds them to exact coverage."""

import argparse
import math
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import exact
import rast_model as model

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
PACKAGE = ROOT / "rtl" / "rast_pkg.sv"
GENERATOR = "model/gen_cases.py"

PANEL_LIMIT = (1 << 15) - 1


def read_ael_depth():
    text = PACKAGE.read_text()
    found = re.search(r"localparam\s+int\s+AEL_DEPTH\s*=\s*(\d+)\s*;", text)
    if not found:
        raise SystemExit(f"AEL_DEPTH not found in {PACKAGE}")
    return int(found.group(1))


def u4(value):
    """Panel pixels to U4, rounded to the nearest 1/16."""
    return int(math.floor(value * 16 + 0.5))


class Stream:
    """Packets of one case file, with sub-case labels and the expected overflow of each path."""

    def __init__(self):
        self.items = []
        self.origin = (0, 0)
        self.expected = []
        self.path_labels = []
        self.timed = []
        self.current_label = None

    def label(self, text):
        self.items.append(("label", text))
        self.current_label = text

    def packet(self, value):
        self.items.append(("packet", value))

    def tile(self, origin_x, origin_y, even_odd):
        self.origin = (origin_x, origin_y)
        self.packet(model.tile_packet(origin_x, origin_y, even_odd))

    def clip(self, x_min=0, x_max=255, y_min=0, y_max=7):
        self.packet(model.clip_packet(x_min, x_max, y_min, y_max))

    def segment_u4(self, x0, y0, x1, y1):
        clamp = lambda value: min(max(value, 0), PANEL_LIMIT)
        self.packet(model.segment_packet(clamp(x0), clamp(y0), clamp(x1), clamp(y1)))

    def segment(self, start, end):
        ox, oy = self.origin
        self.segment_u4(u4(ox + start[0]), u4(oy + start[1]), u4(ox + end[0]), u4(oy + end[1]))

    def polygon(self, points):
        for index, point in enumerate(points):
            self.segment(point, points[(index + 1) % len(points)])

    def polygon_u4(self, points):
        for index, (x0, y0) in enumerate(points):
            x1, y1 = points[(index + 1) % len(points)]
            self.segment_u4(x0, y0, x1, y1)

    def end(self, overflow=False, unnamed=0, timed=False):
        if timed:
            self.timed.append(len(self.expected))
        self.packet(model.end_packet() | unnamed)
        self.expected.append(overflow)
        self.path_labels.append(self.current_label)

    def packets(self):
        return [value for kind, value in self.items if kind == "packet"]


# Shapes, in tile pixels

def rectangle(x0, y0, x1, y1, clockwise=True):
    points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return points if clockwise else points[::-1]


def ellipse(cx, cy, rx, ry, count, phase=0.0):
    return [(cx + rx * math.cos(phase + 2 * math.pi * i / count),
             cy + ry * math.sin(phase + 2 * math.pi * i / count)) for i in range(count)]


def star(cx, cy, rx, ry, count, skip, phase=0.0):
    corners = ellipse(cx, cy, rx, ry, count, phase)
    return [corners[(i * skip) % count] for i in range(count)]


def sheared(x0, y0, width, y1, shift):
    """Parallelogram with a top side at y0 and sides that move `shift` pixels per row."""
    drop = shift * (y1 - y0)
    return [(x0, y0), (x0 + width, y0), (x0 + width + drop, y1), (x0 + drop, y1)]


def needle(cx, cy, length, angle_degrees, base_width, tip_width):
    angle = math.radians(angle_degrees)
    along = (math.cos(angle), -math.sin(angle))
    normal = (-along[1], along[0])
    tip = (cx + length * along[0], cy + length * along[1])
    return [(cx + normal[0] * base_width / 2, cy + normal[1] * base_width / 2),
            (tip[0] + normal[0] * tip_width / 2, tip[1] + normal[1] * tip_width / 2),
            (tip[0] - normal[0] * tip_width / 2, tip[1] - normal[1] * tip_width / 2),
            (cx - normal[0] * base_width / 2, cy - normal[1] * base_width / 2)]


def sliver(stream, row, height, width, left, up=False):
    """A shallow edge over height/16 of a pixel row, closed by a vertical side left of the tile."""
    top = row + 0.25
    bottom = top + height / 16
    points = [(left, top), (left + width, bottom), (-1000, bottom), (-1000, top)]
    stream.polygon(points[::-1] if up else points)


# Height in Y4, width and left end in pixels of one edge for each of the
# walker's four carry-save steps of x1, in the order the steps are taken
FAR_END_EDGES = [(3, 1152.3125, -590.0), (8, 256.375, -146.125), (4, 256.0, -223.375), (4, 128.3125, -26.9375)]


def sort_keys(count, order, generator):
    """Top y in Y4 of each record of a path, in arrival order."""
    keys = [generator.randrange(0, 124) for _ in range(count)]
    if order == "rising":
        return sorted(keys)
    if order == "falling":
        return sorted(keys, reverse=True)
    if order == "equal":
        return [keys[0]] * count
    return keys


def sort_path(stream, keys):
    """One short vertical edge per key, near the tile's right side so that few quads are covered."""
    for index, key in enumerate(keys):
        x = 244 + 0.5 * (index % 24)
        stream.segment((x, key / 16), (x, (key + 4) / 16))


SORT_TIMED = [(3, "falling"), (3, "rising"), (3, "equal"), (4, "rising"), (5, "rising"),
              (5, "random"), (8, "falling"), (9, "rising"), (12, "random"), (16, "equal"),
              (17, "rising"), (33, "random"), (64, "rising"), (64, "falling")]


# Directed stream

def directed(depth):
    stream = Stream()

    stream.label("D1 two full-tile paths back to back")
    stream.tile(256, 64, False)
    stream.clip()
    stream.polygon(rectangle(0, 0, 256, 8))
    stream.end()
    stream.polygon(rectangle(-4, -2, 300, 12, clockwise=False))
    stream.end()

    stream.label("D2 shallow edges of 4 to 40 pixels per row and a needle 6 degrees off horizontal")
    stream.tile(640, 200, False)
    stream.clip()
    stream.polygon(sheared(10.25, 0.5, 30.5, 7.5, 4))
    stream.end()
    stream.polygon(sheared(60.0625, 1.125, 12.75, 5.875, 10))
    stream.polygon(sheared(230.5, 2.0, 20.0, 4.4375, -25))
    stream.end()
    stream.polygon(sheared(5.3125, 3.0625, 9.5, 4.9375, 40))
    stream.polygon(sheared(250.0, 6.0, 3.25, 7.75, -40))
    stream.end()
    stream.polygon(needle(12.0, 7.6, 230, 6, 2.0, 0.25))
    stream.end()
    stream.tile(640, 200, True)
    stream.polygon(needle(40.0, 0.4, 200, -6, 1.5, 0.5))
    stream.polygon(sheared(100.1875, 0.0625, 60, 7.9375, 7.3125))
    stream.end()

    stream.label("D3 apex of a triangle mid-row, and random mid-row vertices")
    stream.tile(100, 300, False)
    stream.clip()
    stream.polygon([(6, 1), (18, 4), (40, 4), (40, 1)])
    stream.polygon([(11, 2.5), (13.5, 5), (11, 5)])
    stream.end()
    stream.tile(100, 300, True)
    stream.polygon([(6, 1), (18, 4), (40, 4), (40, 1)])
    stream.polygon([(11, 2.5), (13.5, 5), (11, 5)])
    stream.end()
    generator = random.Random(3)
    stream.tile(100, 300, False)
    for _ in range(4):
        points = []
        for _ in range(generator.randint(4, 9)):
            x = generator.randint(-200, 4300) / 16
            y = generator.randint(0, 7) + generator.randint(1, 15) / 16
            points.append((x, y))
        stream.polygon(points)
        stream.end()

    stream.label("D5 quads cut by up to six pieces, and both quads of one CRB word")
    stream.tile(300, 100, False)
    stream.clip()
    for index in range(3):
        left = 40.125 + 1.3125 * index
        stream.polygon([(left, 0), (left + 0.5625, 0), (left + 0.8125, 8), (left + 0.25, 8)])
    stream.end()
    for index in range(2):
        left = 40.5 + 1.25 * index
        stream.polygon([(left, 0.25), (left + 0.5, 0.25), (left + 0.125, 7.75), (left - 0.375, 7.75)])
    stream.polygon([(43.1875, 1), (120, 1), (120, 7), (43.5, 7)])
    stream.end()
    stream.polygon(rectangle(81.3125, 0.5, 86.625, 7.5))
    stream.end()
    stream.polygon([(82.25, 3), (85.6875, 4), (95, 3)])
    stream.polygon([(80.5, 5.25), (87.75, 5.25), (83.125, 6.5)])
    stream.end()

    stream.label("D6 paths across each tile side, wholly outside each side, and on x = 0 and x = 256")
    stream.tile(512, 240, False)
    stream.clip()
    shapes = [
        rectangle(-30, 1.5, 40.25, 6.5),
        rectangle(200.5, 0.5, 300, 7.25),
        rectangle(50, -3, 90.0625, 4.4375),
        rectangle(100.3125, 5.125, 140, 12),
        [(-20, -4), (40, 3.5), (280, 12), (300, -6)],
        rectangle(-50, 1, -10, 7),
        rectangle(270, 1, 330, 7),
        rectangle(20, -6, 80, -1),
        rectangle(20, 9, 80, 14),
        rectangle(0, 0.5, 30.5, 7.5),
        rectangle(225.5, 0.5, 256, 7.5),
        rectangle(-20, 2, 0, 6),
        rectangle(256, 1, 290, 7),
        [(-10, 0), (10, 8), (30, 0)],
    ]
    for shape in shapes:
        stream.polygon(shape)
        stream.end()

    stream.label("D7 windings 8, 9 and 12 under both fill rules")
    for loops in (8, 9, 12):
        right = 50.6875 if 2 * loops <= depth else 270
        for even_odd in (False, True):
            stream.tile(800, 400, even_odd)
            stream.clip()
            for _ in range(loops):
                stream.polygon(rectangle(10.3125, 1.25, right, 6.5))
            stream.end()

    stream.label("D8 tile packet right after each end-of-path, clip packet between two segments")
    stream.tile(64, 32, False)
    stream.clip(10, 200, 1, 6)
    stream.polygon(rectangle(5.5, 0.5, 120.25, 7.5))
    stream.end()
    stream.tile(64, 32, True)
    stream.clip()
    stream.polygon(rectangle(5.5, 0.5, 120.25, 7.5))
    stream.polygon(rectangle(60.75, 2.25, 180, 5.75))
    stream.end()
    stream.tile(96, 32, False)
    stream.segment((10, 1), (10, 7))
    stream.clip(20, 100, 0, 7)
    stream.segment((10, 7), (150.5, 6.25))
    stream.segment((150.5, 6.25), (150.5, 1.75))
    stream.segment((150.5, 1.75), (10, 1))
    stream.end()
    stream.tile(64, 32, False)
    stream.clip()
    stream.polygon(rectangle(20, 1, 40, 3))
    stream.tile(60, 32, False)
    stream.polygon(rectangle(20, 4, 40, 6))
    stream.end()
    stream.tile(64, 32, True)

    # The edge of row 3 waits in the head through the steps of rows 0 to 2, and its
    # place is then decided by the compare with the held head, two pixels right of the
    # sixth entry.
    stream.label("H1 edge waiting for a later row, inserted just right of the sixth of eight entries")
    stream.tile(0, 0, False)
    stream.clip()
    for left in (10, 30, 50, 70):
        stream.polygon(rectangle(left, 0, left + 10, 8))
    stream.polygon(rectangle(61, 3.25, 65, 5.5))
    stream.end()

    # Two left ends at x = 100 from row 2, inserted back to back while the second
    # loads into the head, and two edges that cross in row 4 as the second pair of the
    # list, so that the first swap pass after that step has nothing to swap.
    stream.label("H2 equal left ends inserted back to back, and a crossing in an odd pair")
    stream.tile(0, 0, False)
    stream.clip()
    stream.polygon(rectangle(100, 2, 110, 6))
    stream.polygon(rectangle(100, 2.5, 120, 5))
    stream.end()
    stream.polygon(rectangle(10, 0, 300, 8))
    stream.polygon([(50, 0), (70, 0), (50, 8), (70, 8)])
    stream.end()

    stream.label("R1 row-top ordering path at tile origin 0")
    stream.tile(0, 0, False)
    stream.clip()
    stream.polygon([(10, 0), (42, 0.125), (300, 0.125), (300, 0.875), (180, 0.875),
                    (212, 1), (300, 1), (300, 0)])
    stream.end()

    stream.label("R2 segment from (0, 15/16) to (1920, 1) in the tile at x = 1024")
    stream.tile(1024, 0, False)
    stream.clip()
    stream.polygon([(-1024, 0.9375), (896, 1), (896, 2), (-1024, 2)])
    stream.end()

    stream.label("R3 eleven identical rectangles from x = 0 to 101 under non-zero")
    stream.tile(200, 100, False)
    stream.clip()
    for _ in range(11):
        stream.polygon(rectangle(0, 0.5, 101, 7.25))
    stream.end(overflow=22 > depth)

    stream.label("C1 clip rectangles on the tile edges")
    stream.tile(400, 500, False)
    for clip in ((0, 0, 0, 7), (255, 255, 0, 7), (0, 255, 0, 0), (0, 255, 7, 7), (255, 255, 7, 7)):
        stream.clip(*clip)
        stream.polygon(rectangle(-1, -1, 257, 9))
        stream.end()

    stream.label("C2 empty clip rectangles")
    stream.tile(400, 500, False)
    for clip in ((200, 100, 0, 7), (0, 255, 5, 2)):
        stream.clip(*clip)
        stream.polygon(rectangle(-1, -1, 257, 9))
        stream.end()

    stream.label("T1 tile at the panel's right and bottom edges")
    stream.tile(1664, 712, False)
    stream.clip()
    stream.polygon([(200, -3), (270, 4.3125), (300, 12), (150, 9.5), (120.4375, 2.0625)])
    stream.end()
    stream.polygon(rectangle(-2, 6.5, 383.9375, 8))
    stream.end()

    # Both ends of this edge are clipped and every floor on the way to x1 lands
    # near its worst, so pixel 130 of row 1 is 5.9 C12 above the exact area.
    stream.label("X1 edge clipped at both tile rows with its row ends far below the exact line")
    stream.tile(500, 300, False)
    stream.clip()
    stream.polygon_u4([(10000, 4722), (10315, 5093), (12800, 5093), (12800, 4722)])
    stream.end()

    stream.label("U1 unnamed bits set in clip, segment and end packets")
    stream.tile(700, 100, True)
    unnamed_clip = (0x1FFFFF << 40) | (0x1F << 19) | (0x1F << 11) | 0xFF
    stream.packet(model.clip_packet(16, 239, 1, 6) | unnamed_clip)
    first = len(stream.items)
    stream.polygon(rectangle(10.5625, 0.25, 250.5, 7.75))
    stream.polygon(rectangle(100, 2, 120.25, 6))
    for index in range(first, len(stream.items)):
        stream.items[index] = ("packet", stream.items[index][1] | (3 << 60))
    stream.end(unnamed=0x2AAA_5555_0F0F_F0F0)

    stream.label("P1 path with no segments, and one with only horizontal segments")
    stream.tile(700, 100, False)
    stream.clip()
    stream.end()
    stream.segment((10, 2), (50, 2))
    stream.segment((50, 2), (10, 2))
    stream.end()

    # Each bowtie's two edges cross in row 3, so the list swaps seven neighbour
    # pairs in one step, the last of them at entries 12 and 13.
    stream.label("L1 seven bowties side by side, fourteen edges crossing in one row")
    for even_odd in (False, True):
        stream.tile(300, 200, even_odd)
        stream.clip()
        for index in range(7):
            left = 6 + 35 * index
            stream.polygon([(left, 0.5), (left + 24.25, 7.5), (left, 7.5), (left + 24.25, 0.5)])
        stream.end()

    # About 800 pixels per row over whole rows, starting far left of the tile
    # and cutting into it, so the far end x1 of a piece is summed across zero.
    stream.label("L2 shallow edges over whole rows, entering from far left of the tile")
    stream.tile(1000, 200, False)
    stream.clip()
    stream.polygon([(-700, 0), (900, 2), (-700, 2)])
    stream.end()
    stream.polygon([(-950.5, 3), (650.25, 5), (650.25, 7.5), (-950.5, 5.25)])
    stream.end()
    stream.polygon([(-300, 0.5), (1300, 2.5), (-300, 2.5)])
    stream.polygon([(-500, 4.25), (1100, 6.25), (-500, 6.25)])
    stream.end()
    stream.polygon([(-300, 0.5), (1300, 2.5), (-300, 2.5)])
    stream.polygon([(-320.5, 0.5), (1279.5, 2.5), (-320.5, 2.5)])
    stream.polygon([(-500, 4.25), (1100, 6.25), (-500, 6.25)])
    stream.polygon([(-530.25, 4.25), (1069.75, 6.25), (-530.25, 6.25)])
    stream.end()

    # The walker forms x1 = xl + floor(h * s / 16) in four carry-save steps. In
    # each of these edges, bit 23 of one step's majority is set by its first
    # input and exactly one of the other two, and losing it moves x1 512 pixels
    # left. The second path puts each edge in the second slot behind a companion.
    stream.label("F1 far ends whose carry-save sum carries out of bit 23, in both slots")
    stream.tile(1100, 300, False)
    stream.clip()
    for index, (height, width, left) in enumerate(FAR_END_EDGES):
        sliver(stream, 2 * index, height, width, left)
    stream.end()
    for index, (height, width, left) in enumerate(FAR_END_EDGES):
        sliver(stream, 2 * index, height, width + 16, left - 24, up=True)
        sliver(stream, 2 * index, height, width, left)
    stream.end()

    # The bench sends each timed path into an empty block and the next path
    # right behind it. Those records wait in edge setup while the merge passes
    # hold both banks, so the stream stops for as long as the passes take.
    stream.label("S1 sort time of paths of 3 to 64 records in rising, falling, equal and random order")
    stream.tile(1200, 400, False)
    stream.clip()
    generator = random.Random(6)
    for count, order in SORT_TIMED:
        sort_path(stream, sort_keys(count, order, generator))
        stream.end(timed=True)
        sort_path(stream, sort_keys(16, "random", generator))
        stream.end()

    # Sixteen loops of one direction sum to 16 pixels in every pixel right of
    # their left edges, which must not wrap to 0 in the walker's span term, the
    # lane values or the accumulator. Every path sends its own clip packet,
    # because the clip registers sit behind a clock gate and can miss their
    # reset in a Verilator run that starts from a random state.
    stream.label("W1 windings of 15 and 16 under both fill rules, with fractional sums above one pixel")
    for loops, even_odd, clockwise in ((16, False, True), (16, False, False), (15, False, True),
                                       (15, True, True), (16, True, True)):
        stream.tile(0, 0, even_odd)
        stream.clip()
        for _ in range(loops):
            stream.polygon(rectangle(10, 0, 300, 8, clockwise))
        stream.end(overflow=loops > depth)

    stream.tile(200, 0, False)
    stream.clip()
    for _ in range(16):
        stream.polygon(rectangle(-50, 0, 300, 8, clockwise=False))
    stream.end(overflow=16 > depth)

    # Half-pixel left edges sum to 8 pixels in pixel 10, and slanted ones to
    # fractions from 0 to 16 pixels along the edge, with bit 12 both set and
    # clear, so the word is written in each of its three forms.
    stream.tile(0, 0, False)
    stream.clip()
    for _ in range(16):
        stream.polygon(rectangle(10.5, 0, 300, 8))
    stream.end(overflow=16 > depth)
    for loops, even_odd, clockwise in ((16, False, True), (16, False, False), (15, True, True),
                                       (16, True, False)):
        stream.tile(0, 0, even_odd)
        stream.clip()
        for _ in range(loops):
            points = [(10.5, 0), (300, 0), (300, 8), (50.3125, 8)]
            stream.polygon(points if clockwise else points[::-1])
        stream.end(overflow=loops > depth)

    return stream


# Random cases

def random_tile(generator, stream, even_odd):
    stream.tile(generator.randint(64, 1600), generator.randint(16, 700), even_odd)
    choice = generator.random()
    if choice < 0.5:
        stream.clip()
    elif choice < 0.9:
        x_min = generator.randint(0, 200)
        y_min = generator.randint(0, 6)
        stream.clip(x_min, generator.randint(x_min, 255), y_min, generator.randint(y_min, 7))
    else:
        stream.clip(generator.randint(0, 255), generator.randint(0, 255),
                    generator.randint(0, 7), generator.randint(0, 7))


def random_point(generator, stream, cx, cy, rx, ry):
    ox, oy = stream.origin
    x = u4(ox + cx) + generator.randint(-16 * rx, 16 * rx)
    y = u4(oy + cy) + generator.randint(-16 * ry, 16 * ry)
    return x, y


def random_a(depth):
    stream = Stream()
    generator = random.Random(1001)
    for index in range(40):
        stream.label(f"A{index:02d} random closed polygon")
        random_tile(generator, stream, generator.random() < 0.5)
        cx = generator.uniform(-40, 296)
        cy = generator.uniform(-2, 10)
        rx = generator.randint(4, 200)
        ry = generator.randint(1, 12)
        points = [random_point(generator, stream, cx, cy, rx, ry)
                  for _ in range(generator.randint(3, 12))]
        if generator.random() < 0.75:
            center = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            points.sort(key=lambda point: math.atan2(point[1] - center[1], point[0] - center[0]))
        stream.polygon_u4(points)
        stream.end()
    return stream


def fits_list(stream_items, depth):
    packets = [value for kind, value in stream_items if kind == "packet"]
    return not model.run(packets, depth)[-1].list_overflow


def random_b(depth):
    stream = Stream()
    generator = random.Random(2002)
    for index in range(40):
        while True:
            trial = Stream()
            even_odd = generator.random() < 0.8
            random_tile(generator, trial, even_odd)
            kind = generator.choice(["star", "loops", "tangle"])

            if kind == "star":
                count = generator.randint(9, 25)
                skip = generator.randint(2, (count - 1) // 2)
                shape = star(generator.uniform(60, 200), generator.uniform(3, 5),
                             generator.uniform(40, 160), generator.uniform(6, 24),
                             count, skip, generator.uniform(0, math.pi))
                trial.polygon(shape)
            elif kind == "loops":
                for _ in range(generator.randint(4, 8)):
                    count = generator.randint(3, 9)
                    shape = ellipse(generator.uniform(0, 256), generator.uniform(0, 8),
                                    generator.uniform(10, 120), generator.uniform(3, 9),
                                    count, generator.uniform(0, math.pi))
                    if generator.random() < 0.5:
                        shape = shape[::-1]
                    trial.polygon(shape)
            else:
                cx = generator.uniform(40, 220)
                points = [random_point(generator, trial, cx, 4, 120, 8)
                          for _ in range(generator.randint(14, 30))]
                trial.polygon_u4(points)

            trial.end()
            if fits_list(trial.items, depth):
                break

        stream.label(f"B{index:02d} {kind}")
        stream.items.extend(trial.items)
        stream.expected.extend(trial.expected)
        stream.path_labels.append(stream.current_label)
    return stream


# Overflow stream

def list_load(stream, singles, vertex_y):
    """`singles` one-edge loops reaching past the tile, and one loop whose left side bends at vertex_y."""
    pitch = min(9.0, 220.0 / (singles + 2))
    for index in range(singles):
        left = 8 + pitch * (index + 1)
        stream.polygon(rectangle(left, 2.25, 300, 5.75, clockwise=index % 2 == 1))
    stream.polygon([(4, 1.5), (300, 1.5), (300, 5.5), (4, 5.5), (6.5, vertex_y)])


def overflow(depth):
    stream = Stream()
    stream.label(f"O1 exactly {depth} edges in row 3, vertex mid-row")
    stream.tile(400, 160, False)
    stream.clip()
    list_load(stream, depth - 2, 3.5)
    stream.end()

    stream.label(f"O2 exactly {depth} edges per row, vertex on the row 3 boundary")
    list_load(stream, depth - 1, 3.0)
    stream.end()

    stream.label(f"O3 {depth + 1} edges in row 3, vertex mid-row")
    list_load(stream, depth - 1, 3.5)
    stream.end(overflow=True)

    stream.label(f"O4 {depth + 1} edges per row, vertex on the row 3 boundary")
    list_load(stream, depth, 3.0)
    stream.end(overflow=True)

    for records, label in ((513, "O5 path of 513 records"), (520, "O6 path of 520 records")):
        stream.label(label)
        stream.tile(400, 160, False)
        stream.clip()

        # The 256 boxes give exactly 512 records, so the record limit cuts
        # every later one and row 7 must stay empty.
        for index in range(256):
            row = index % 7
            left = 2 + (index // 7) * 6.75
            stream.polygon(rectangle(left, row + 0.25, left + 3.5, row + 0.75))

        for index in range((records - 512 + 1) // 2):
            left = 20 + 60 * index
            if records - 512 - 2 * index >= 2:
                stream.polygon(rectangle(left, 7.25, left + 30, 7.75))
            else:
                stream.polygon(rectangle(left, 7.25, 300, 7.75))
        stream.end(overflow=True)

    stream.label("O7 reserved opcode inside a path")
    stream.tile(400, 160, True)
    stream.clip()
    stream.polygon(rectangle(10.5, 0.5, 60.25, 7.5))
    stream.packet(model.reserved_packet(0x123456789AB))
    stream.polygon(rectangle(30, 2, 90, 5))
    stream.end(overflow=True)

    stream.label("O8 ordinary path after the overflows")
    stream.tile(400, 160, False)
    stream.polygon([(3.25, 0.5), (250.75, 1.25), (200, 7.5), (20.125, 6.75)])
    stream.end()
    return stream


# Sustained workload

def workload(depth):
    stream = Stream()
    generator = random.Random(4004)
    tiles = [(128, 144), (512, 200), (1280, 360), (1536, 560)]
    for tile_index, (origin_x, origin_y) in enumerate(tiles):
        stream.label(f"W{tile_index} tile at ({origin_x}, {origin_y})")
        stream.tile(origin_x, origin_y, False)
        stream.clip()
        for index in range(13):
            kind = index % 4
            if kind == 0:
                stream.polygon(rectangle(-2, -1, 258, 9))
            elif kind == 1:
                radius = generator.uniform(124, 132)
                stream.polygon(ellipse(128 + generator.uniform(-2, 2), 4 + generator.uniform(-1, 1),
                                       radius, radius, 32, generator.uniform(0, 0.2)))
            elif kind == 2:
                top = generator.uniform(-3, 0)
                bottom = generator.uniform(8, 11)
                stream.polygon([(generator.uniform(-1, 6), top), (generator.uniform(250, 262), top),
                                (generator.uniform(248, 256), bottom), (generator.uniform(0, 8), bottom)])
            else:
                stream.polygon([(generator.uniform(1, 5), -2), (generator.uniform(100, 160), -4),
                                (generator.uniform(252, 257), 3), (generator.uniform(240, 255), 10),
                                (generator.uniform(2, 9), 10)])
            stream.end()
    return stream


# Checks and output

class Summary:
    def __init__(self):
        self.check = exact.CheckResult()
        self.paths = 0
        self.checked = 0
        self.failures = []


def check_stream(name, stream, depth, summary):
    results = model.run(stream.packets(), depth)
    assert len(results) == len(stream.expected)

    for index, result in enumerate(results):
        label = stream.path_labels[index]
        summary.paths += 1
        if stream.expected[index] is not None and result.overflow != stream.expected[index]:
            summary.failures.append(f"{name} path {index} ({label}), overflow {result.overflow}, "
                                    f"expected {stream.expected[index]}")
        if result.overflow:
            continue
        outcome = exact.check_path(result.path.segments, result.sums, result.words,
                                   model.cut_sources(result), result.path.even_odd)
        summary.checked += 1
        summary.check.merge(outcome)
        for item in outcome.violations:
            summary.failures.append(f"{name} path {index} ({label}), {item.describe()}")
    return results


def check_timed(name, stream, results, summary):
    """A timed path and the one after it must pass edge setup at one segment per cycle."""
    for index in stream.timed:
        if index + 1 >= len(results) or index + 1 in stream.timed:
            summary.failures.append(f"{name} path {index}: a timed path needs an untimed path after it")
            continue
        if len(results[index].records) < 3 or len(results[index + 1].records) < 16:
            summary.failures.append(f"{name} path {index}: too few records to stop the stream")
        for path in (index, index + 1):
            segments = results[path].path.segments
            unclipped = all(min(y0, y1) >= 0 and max(y0, y1) <= model.TILE_HEIGHT
                            for _, y0, _, y1 in segments)
            if len(results[path].records) != len(segments) or not unclipped:
                summary.failures.append(f"{name} path {path}: every segment must give a record without a clip")


def write_case(name, stream, results, depth):
    packets = stream.packets()
    lines_in = [f"// Generated by {GENERATOR}, do not edit", f"// AEL_DEPTH {depth}", f"{len(packets):016x}"]
    for kind, value in stream.items:
        lines_in.append(f"// {value}" if kind == "label" else f"{value:016x}")

    beats = [beat for result in results for beat in result.beats]
    lines_out = [f"// Generated by {GENERATOR}, do not edit", f"// AEL_DEPTH {depth}", f"{len(beats):012x}"]
    previous = None
    for index, result in enumerate(results):
        label = stream.path_labels[index]
        if label != previous:
            lines_out.append(f"// {label}")
            previous = label
        lines_out.extend(f"{beat:012x}" for beat in result.beats)

    lines_sort = [f"// Generated by {GENERATOR}, do not edit", f"// AEL_DEPTH {depth}",
                  "// path, records and sort cycles of each timed path", f"{len(stream.timed):012x}"]
    for index in stream.timed:
        records = results[index].records
        lines_sort.append(f"// path {index}, {stream.path_labels[index].split()[0]}")
        lines_sort.append(f"{index:04x}{len(records):04x}{model.sort_cycles(records):04x}")

    (CASES / f"{name}.in.hex").write_text("\n".join(lines_in) + "\n")
    (CASES / f"{name}.out.hex").write_text("\n".join(lines_out) + "\n")
    (CASES / f"{name}.sort.hex").write_text("\n".join(lines_sort) + "\n")
    return len(packets), len(beats)


def report(check, title):
    print(title)
    print(f"  {'n':>3}  {'worst C12 error':>16}  {'bound':>5}  {'worst alpha error':>17}  {'bound':>5}")
    for cuts in sorted(check.worst_by_cuts):
        worst = check.worst_by_cuts[cuts]
        alpha = check.worst_alpha_by_cuts[cuts]
        alpha_error = abs(alpha.alpha_model - alpha.alpha_exact)
        bound = exact.coverage_bound(cuts) if cuts else 0
        alpha_bound = exact.alpha_bound(cuts) if cuts else 0
        print(f"  {cuts:>3}  {float(abs(worst.error)):>16.4f}  {bound:>5}  {alpha_error:>17}  {alpha_bound:>5}")
    for cuts in sorted(check.worst_by_cuts):
        print(f"  worst at n={cuts}: {check.worst_by_cuts[cuts].describe()}")


# Random sweep

def sweep_path(generator):
    stream = Stream()
    stream.tile(generator.randint(700, 1100), generator.randint(250, 450), generator.random() < 0.5)
    ox, oy = stream.origin
    x = u4(ox + generator.uniform(-20, 276))
    y = u4(oy + generator.uniform(-2, 10))
    points = [(x, y)]
    for _ in range(generator.randint(2, 9)):
        kind = generator.choice(["shallow", "steep", "vertical", "far", "any"])
        if kind == "shallow":
            dy = generator.randint(1, 40) * generator.choice([-1, 1])
            dx = int(dy * generator.uniform(4, 200)) * generator.choice([-1, 1])
        elif kind == "steep":
            dy = generator.randint(8, 160) * generator.choice([-1, 1])
            dx = int(dy * generator.uniform(0.01, 0.5)) * generator.choice([-1, 1])
        elif kind == "vertical":
            dy = generator.randint(16, 160) * generator.choice([-1, 1])
            dx = generator.randint(-2, 2)
        elif kind == "far":
            dx = u4(ox + generator.uniform(-700, 1000)) - x
            dy = u4(oy + generator.uniform(-250, 250)) - y
        else:
            dx = generator.randint(-16 * 80, 16 * 80)
            dy = generator.randint(-16 * 10, 16 * 10)
        x = min(max(x + dx, 0), PANEL_LIMIT)
        y = min(max(y + dy, 0), PANEL_LIMIT)
        points.append((x, y))
    stream.polygon_u4(points)
    stream.end(overflow=None)
    return stream


def sweep(count, depth):
    generator = random.Random(5005)
    summary = Summary()
    for index in range(count):
        stream = sweep_path(generator)
        stream.path_labels = [f"sweep path {index}"]
        check_stream("sweep", stream, depth, summary)
    report(summary.check, f"sweep of {count} random paths, {summary.checked} checked")
    for failure in summary.failures[:20]:
        print(f"  FAIL {failure}")
    print(f"{len(summary.failures)} pixels outside the bound")
    return 1 if summary.failures else 0


def main():
    parser = argparse.ArgumentParser(description="Write tests/cases and check them against exact coverage.")
    parser.add_argument("--sweep", type=int, metavar="COUNT",
                        help="check COUNT random paths instead and write nothing")
    args = parser.parse_args()

    depth = read_ael_depth()
    if args.sweep:
        return sweep(args.sweep, depth)

    CASES.mkdir(parents=True, exist_ok=True)
    total = Summary()
    builders = [("directed", directed), ("random_a", random_a), ("random_b", random_b),
                ("overflow", overflow), ("workload", workload)]
    for name, builder in builders:
        stream = builder(depth)
        summary = Summary()
        results = check_stream(name, stream, depth, summary)
        check_timed(name, stream, results, summary)
        packets, beats = write_case(name, stream, results, depth)
        print(f"{name}: {packets} packets, {beats} beats, {summary.paths} paths, "
              f"{summary.checked} checked, {len(summary.failures)} failures")
        total.paths += summary.paths
        total.checked += summary.checked
        total.check.merge(summary.check)
        total.failures.extend(summary.failures)

    report(total.check, f"all cases, AEL_DEPTH {depth}")
    for failure in total.failures[:40]:
        print(f"FAIL {failure}")
    if total.failures:
        print(f"{len(total.failures)} failures")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
