"""Bit-accurate model of rast_top at its ports."""

import argparse
import sys
from dataclasses import dataclass, field

TILE_ROWS = 8
TILE_WIDTH = 256
QUAD_COUNT = 64
ROW_HEIGHT = 16
TILE_HEIGHT = TILE_ROWS * ROW_HEIGHT
PIXEL = 2048
QUAD = 4 * PIXEL
RECORD_LIMIT = 512
SUM_MASK = (1 << 17) - 1
DEFAULT_AEL_DEPTH = 24

OP_SEGMENT = 0
OP_END = 1
OP_CONFIG = 2
OP_RESERVED = 3

FULL_CLIP = (0, 255, 0, 7)


def field_bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def round_shift(value, shift):
    assert shift > 0
    return (value + (1 << (shift - 1))) >> shift


def fits_signed(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


# Stream packets

@dataclass
class Config:
    origin_x: int = 0
    origin_y: int = 0
    even_odd: bool = False
    clip: tuple = FULL_CLIP


@dataclass
class PathInput:
    """One path as accepted: segments in tile U4, and its descriptor."""
    segments: list = field(default_factory=list)
    even_odd: bool = False
    clip: tuple = FULL_CLIP
    op_error: bool = False


def decode(packet, config, path):
    opcode = field_bits(packet, 63, 62)

    if opcode == OP_SEGMENT:
        x0 = field_bits(packet, 59, 45)
        y0 = field_bits(packet, 44, 30)
        x1 = field_bits(packet, 29, 15)
        y1 = field_bits(packet, 14, 0)
        ox = 16 * config.origin_x
        oy = 16 * config.origin_y
        path.segments.append((x0 - ox, y0 - oy, x1 - ox, y1 - oy))
        return None

    if opcode == OP_END:
        path.even_odd = config.even_odd
        path.clip = config.clip
        return path

    if opcode == OP_CONFIG:
        if field_bits(packet, 61, 61) == 0:
            config.origin_x = field_bits(packet, 60, 50)
            config.origin_y = field_bits(packet, 49, 39)
            config.even_odd = bool(field_bits(packet, 38, 38))
        else:
            config.clip = (field_bits(packet, 39, 32), field_bits(packet, 31, 24),
                           field_bits(packet, 18, 16), field_bits(packet, 10, 8))
        return None

    path.op_error = True
    return None


def receive(packets):
    """Split a packet stream into paths. A trailing path without its end packet is not returned."""
    config = Config()
    path = PathInput()
    paths = []
    for packet in packets:
        closed = decode(packet, config, path)
        if closed is not None:
            paths.append(closed)
            path = PathInput()
    return paths


# Packet encoders, used by the generator and the tests

def segment_packet(x0, y0, x1, y1):
    for value in (x0, y0, x1, y1):
        assert 0 <= value < 1 << 15, value
    return (OP_SEGMENT << 62) | (x0 << 45) | (y0 << 30) | (x1 << 15) | y1


def end_packet():
    return OP_END << 62


def tile_packet(origin_x, origin_y, even_odd):
    assert 0 <= origin_x < 2048 and 0 <= origin_y < 2048
    return (OP_CONFIG << 62) | (origin_x << 50) | (origin_y << 39) | (int(even_odd) << 38)


def clip_packet(x_min, x_max, y_min, y_max):
    return ((OP_CONFIG << 62) | (1 << 61) | (x_min << 32) | (x_max << 24)
            | (y_min << 16) | (y_max << 8))


def reserved_packet(payload=0):
    return (OP_RESERVED << 62) | (payload & ((1 << 62) - 1))


# Edge setup

@dataclass(frozen=True)
class Record:
    ytop: int
    up: int
    ybot: int
    xtop: int
    xbot: int
    # Index of the segment in its path. It is not stored in hardware and only
    # lets the exact check match pieces to segments.
    source: int = field(default=-1, compare=False)


def setup_edge(segment, source=-1):
    x0, y0, x1, y1 = segment

    if y1 > y0:
        up = 0
        xt, yt, xb, yb = x0, y0, x1, y1
    else:
        up = 1
        xt, yt, xb, yb = x1, y1, x0, y0
    dx = xb - xt
    dy = yb - yt

    if dy == 0:
        return None
    if yb <= 0 or yt >= TILE_HEIGHT:
        return None

    ytop = max(yt, 0)
    ybot = min(yb, TILE_HEIGHT)
    if yt >= 0:
        xtop = 128 * xt
    else:
        xtop = 128 * xt + (0 - yt) * dx * 128 // dy
    if yb <= TILE_HEIGHT:
        xbot = 128 * xb
    else:
        xbot = 128 * xt + (TILE_HEIGHT - yt) * dx * 128 // dy

    if min(xtop, xbot) >= TILE_WIDTH * PIXEL:
        return None

    assert fits_signed(xtop, 24) and fits_signed(xbot, 24)
    return Record(ytop, up, ybot, xtop, xbot, source)


def pack_record(record):
    return ((record.ytop << 57) | (record.up << 56) | (record.ybot << 48)
            | ((record.xtop & 0xFFFFFF) << 24) | (record.xbot & 0xFFFFFF))


def unpack_record(word):
    return Record(field_bits(word, 63, 57), field_bits(word, 56, 56),
                  field_bits(word, 55, 48), signed(field_bits(word, 47, 24), 24),
                  signed(field_bits(word, 23, 0), 24))


def path_records(path):
    """Records of a path in arrival order, cut at the record limit."""
    records = []
    overflow = False
    for index, segment in enumerate(path.segments):
        record = setup_edge(segment, index)
        if record is None:
            continue
        if len(records) == RECORD_LIMIT:
            overflow = True
            continue
        records.append(record)
    return records, overflow


# Edge sort

def merge_sort(records):
    """Bottom-up merge by ytop. A tie takes the earlier run, so equal keys keep arrival order."""
    runs = [[record] for record in records]
    passes = 0
    while len(runs) > 1:
        merged = []
        for index in range(0, len(runs), 2):
            if index + 1 == len(runs):
                merged.append(runs[index])
                continue
            left, right = runs[index], runs[index + 1]
            out = []
            i = j = 0
            while i < len(left) and j < len(right):
                if right[j].ytop < left[i].ytop:
                    out.append(right[j])
                    j += 1
                else:
                    out.append(left[i])
                    i += 1
            out.extend(left[i:])
            out.extend(right[j:])
            merged.append(out)
        runs = merged
        passes += 1
    return (runs[0] if runs else []), passes


# Sort time

READ_AHEAD = 3
READ_LATENCY = 2


def pass_cycles(keys, length):
    """Cycles of a merge pass that writes a bank, from its start to the start of the next pass."""
    runs = [keys[index:index + length] for index in range(0, len(keys), length)]
    streams = [[key for run in runs[side::2] for key in run] for side in (0, 1)]
    pairs = [(len(runs[index]), len(runs[index + 1]) if index + 1 < len(runs) else 0)
             for index in range(0, len(runs), 2)]

    granted = [0, 0]
    taken = [0, 0]
    arrival = [[], []]
    pair = -1
    left = [0, 0]
    cycle = 1
    while True:
        # The first pair starts in the cycle after the pass, and takes nothing yet
        starting = pair < 0
        heads = [streams[side][taken[side]]
                 if taken[side] < granted[side] and arrival[side][taken[side]] <= cycle else None
                 for side in (0, 1)]
        decide = not starting and all(left[side] == 0 or heads[side] is not None for side in (0, 1))

        held = [granted[side] - taken[side] for side in (0, 1)]
        want = [granted[side] < len(streams[side]) and held[side] < READ_AHEAD for side in (0, 1)]
        if want[0] and (not want[1] or held[0] <= held[1]):
            grant = 0
        elif want[1]:
            grant = 1
        else:
            grant = None
        if grant is not None:
            arrival[grant].append(cycle + READ_LATENCY)
            granted[grant] += 1

        if starting:
            pair = 0
            left = list(pairs[0])
        elif decide:
            side = 0 if left[0] and (left[1] == 0 or heads[0] <= heads[1]) else 1
            taken[side] += 1
            left[side] -= 1
            if left == [0, 0]:
                pair += 1
                if pair == len(pairs):
                    return cycle + 1
                left = list(pairs[pair])
        cycle += 1


def sort_cycles(records):
    """Cycles from the one in which the sorter takes a path to the one in which its last pass starts."""
    keys = [record.ytop for record in records]
    total = 0
    length = 1
    while 2 * length < len(keys):
        total += pass_cycles(keys, length)
        runs = [sorted(keys[index:index + 2 * length]) for index in range(0, len(keys), 2 * length)]
        keys = [key for run in runs for key in run]
        length *= 2
    return total


# Stepping terms

def slope_mantissa(dy, dx):
    """gm and ge for g = 128 * dy / |dx| = gm * 2^-E, ge = E + 1."""
    if dx == 0:
        return 0, 0
    numerator = 128 * dy
    for exponent in range(-1, 30):
        if exponent >= 0:
            gm = (numerator << exponent) // abs(dx)
        else:
            gm = numerator // (abs(dx) << -exponent)
        if 8192 <= gm < 16384:
            return gm, exponent + 1
    raise AssertionError(f"no slope exponent for dy={dy} dx={dx}")


@dataclass(frozen=True)
class Edge:
    record: Record
    dy: int
    dx: int
    q16: int
    r16: int
    s: int
    xnext: int
    rnext: int
    gm: int
    ge: int


def stepping_terms(record):
    dy = record.ybot - record.ytop
    dx = record.xbot - record.xtop

    q16, r16 = divmod(16 * dx, dy)
    s = 16 * abs(dx) // dy

    boundary = ROW_HEIGHT * (record.ytop // ROW_HEIGHT + 1)
    step, rnext = divmod((boundary - record.ytop) * dx, dy)
    xnext = record.xtop + step

    gm, ge = slope_mantissa(dy, dx)

    assert 1 <= dy <= 128 and fits_signed(q16, 28) and s < 1 << 27
    return Edge(record, dy, dx, q16, r16, s, xnext, rnext, gm, ge)


def x_at_boundary(edge, boundary):
    """Reference form of the stepped x, used to cross-check the list."""
    record = edge.record
    return record.xtop + (boundary - record.ytop) * edge.dx // edge.dy


# Active-edge list

@dataclass(frozen=True)
class Piece:
    up: int
    h: int
    xl: int
    xr: int
    s: int
    gm: int
    ge: int
    source: int = field(default=-1, compare=False)


@dataclass
class Entry:
    edge: Edge
    x_upper: int = 0
    x_lower: int = 0
    remainder: int = 0

    def enter(self):
        self.x_upper = self.edge.record.xtop
        self.x_lower = self.edge.xnext
        self.remainder = self.edge.rnext

    def step(self):
        edge = self.edge
        self.x_upper = self.x_lower
        self.remainder += edge.r16
        carry = 0
        if self.remainder >= edge.dy:
            self.remainder -= edge.dy
            carry = 1
        self.x_lower += edge.q16 + carry

    def piece(self, row):
        record = self.edge.record
        top = ROW_HEIGHT * row
        bottom = top + ROW_HEIGHT
        ya = max(record.ytop, top)
        yb = min(record.ybot, bottom)
        xa = record.xtop if ya == record.ytop else self.x_upper
        xb = record.xbot if yb == record.ybot else self.x_lower

        if ya != record.ytop:
            assert xa == x_at_boundary(self.edge, top)
        if yb != record.ybot:
            assert xb == x_at_boundary(self.edge, bottom)

        return Piece(record.up, yb - ya, min(xa, xb), max(xa, xb),
                     self.edge.s, self.edge.gm, self.edge.ge, record.source)


@dataclass
class ListRow:
    row: int
    pieces: list
    dropped: list


def active_list(edges, depth):
    """Run the list over rows 0 to 7. Returns the rows and the overflow flag."""
    entries = []
    waiting = list(edges)
    overflow = False
    rows = []

    for row in range(TILE_ROWS):
        top = ROW_HEIGHT * row
        bottom = top + ROW_HEIGHT

        # retire
        entries = [entry for entry in entries if entry.edge.record.ybot > top]

        # step
        for entry in entries:
            entry.step()

        # restore order by xl
        entries.sort(key=lambda entry: entry.piece(row).xl)

        # insert in sort order
        dropped = []
        while waiting and waiting[0].record.ytop < bottom:
            edge = waiting.pop(0)
            if len(entries) == depth:
                dropped.append(edge)
                overflow = True
                continue
            entry = Entry(edge)
            entry.enter()

            # An edge goes after entries with the same xl. Their order never changes a sum.
            xl = entry.piece(row).xl
            place = len(entries)
            while place > 0 and entries[place - 1].piece(row).xl > xl:
                place -= 1
            entries.insert(place, entry)

        rows.append(ListRow(row, [entry.piece(row) for entry in entries], dropped))

    return rows, overflow


# Band walker

CLOSED = "closed"
RIGHT = "right"
CUTTING = "cutting"


def classify(piece, quad):
    if piece.xr <= QUAD * quad:
        return CLOSED
    if piece.xl >= QUAD * quad + QUAD:
        return RIGHT
    return CUTTING


def winding(up):
    return -1 if up else 1


@dataclass(frozen=True)
class Slot:
    up: int
    h: int
    x0: int
    x1: int
    gm: int
    ge: int
    source: int = field(default=-1, compare=False)


def slot_for(piece):
    return Slot(piece.up, piece.h, piece.xl, piece.xl + piece.h * piece.s // 16,
                piece.gm, piece.ge, piece.source)


@dataclass(frozen=True)
class Pass:
    row: int
    quad: int
    span: int
    slots: tuple
    first: bool
    last: bool


def span_term(pieces, quad):
    total = 0
    for piece in pieces:
        if classify(piece, quad) == CLOSED:
            total += winding(piece.up) * piece.h * 256
    return total & SUM_MASK


def walk_row(row, pieces):
    passes = []
    for quad in range(QUAD_COUNT):
        span = span_term(pieces, quad)
        cutting = [slot_for(piece) for piece in pieces if classify(piece, quad) == CUTTING]
        if not cutting and span == 0:
            continue

        count = max(1, (len(cutting) + 1) // 2)
        for index in range(count):
            passes.append(Pass(row, quad, span if index == 0 else 0,
                               tuple(cutting[2 * index:2 * index + 2]),
                               index == 0, index == count - 1))
    return passes


# Coverage of a piece

def lane_case(slot, pixel):
    left = PIXEL * pixel
    if slot.x1 <= left:
        return 1
    if slot.x0 >= left + PIXEL:
        return 2
    if slot.x0 >= left and slot.x1 <= left + PIXEL:
        return 3
    if slot.x0 >= left:
        return 4
    if slot.x1 <= left + PIXEL:
        return 5
    return 6


def piece_coverage(slot, pixel):
    left = PIXEL * pixel
    case = lane_case(slot, pixel)
    exponent = slot.ge - 1

    if case == 1:
        value = 256 * slot.h
    elif case == 2:
        value = 0
    elif case == 3:
        value = round_shift(slot.h * (2 * left + 4096 - slot.x0 - slot.x1), 4)
    elif case == 4:
        a = left + PIXEL - slot.x0
        value = round_shift(slot.gm * a * a, exponent + 11)
    elif case == 5:
        e = slot.x1 - left
        value = 256 * slot.h - round_shift(slot.gm * e * e, exponent + 11)
    else:
        value = round_shift(slot.gm * (left + 1024 - slot.x0), exponent - 1)

    assert 0 <= value <= 256 * slot.h, (slot, pixel, case, value)
    return value


def lane_value(step, lane):
    pixel = 4 * step.quad + lane
    total = step.span
    for slot in step.slots:
        total += winding(slot.up) * piece_coverage(slot, pixel)
    return total & SUM_MASK


# Accumulator

def accumulate(passes):
    """Per-pixel 17-bit sums of one row. Quads that no pass touched read as 0."""
    sums = [0] * TILE_WIDTH
    for step in passes:
        for lane in range(4):
            pixel = 4 * step.quad + lane
            sums[pixel] = (sums[pixel] + lane_value(step, lane)) & SUM_MASK
    return sums


def buffer_word(total):
    """16-bit CRB word of a sum: the sum below one pixel, else the sum modulo two pixels in [1, 3)."""
    value = signed(total, 17)
    if -4096 <= value < 4096:
        return value & 0xFFFF
    return 4096 + (value - 4096) % 8192


# Resolve

def alpha_of(value, even_odd):
    magnitude = abs(signed(value, 16))
    if not even_odd:
        return min(255, (255 * magnitude + 2048) // 4096)
    folded = magnitude % 8192
    if folded > 4096:
        folded = 8192 - folded
    return (255 * folded + 2048) // 4096


def visible(clip, pixel, row):
    x_min, x_max, y_min, y_max = clip
    return x_min <= pixel <= x_max and y_min <= row <= y_max


def pixel_beat(alphas, quad, row):
    word = 0
    for lane, alpha in enumerate(alphas):
        word |= alpha << (8 * lane)
    return word | (quad << 32) | (row << 38)


def end_beat(overflow):
    return (1 << 41) | (int(overflow) << 42)


def resolve_row(words, row, even_odd, clip):
    beats = []
    for quad in range(QUAD_COUNT):
        alphas = []
        for lane in range(4):
            pixel = 4 * quad + lane
            alpha = alpha_of(words[pixel], even_odd) if visible(clip, pixel, row) else 0
            alphas.append(alpha)
        if any(alphas):
            beats.append(pixel_beat(alphas, quad, row))
    return beats


def unpack_beat(beat):
    return {
        "alpha": [field_bits(beat, 8 * lane + 7, 8 * lane) for lane in range(4)],
        "quad": field_bits(beat, 37, 32),
        "row": field_bits(beat, 40, 38),
        "last": field_bits(beat, 41, 41),
        "overflow": field_bits(beat, 42, 42),
    }


# Whole path and whole stream

@dataclass
class PathResult:
    path: PathInput
    records: list
    sorted_records: list
    merge_passes: int
    rows: list
    passes: list
    sums: list
    words: list
    overflow: bool
    record_overflow: bool
    list_overflow: bool
    beats: list


def run_path(path, depth=DEFAULT_AEL_DEPTH):
    records, record_overflow = path_records(path)
    ordered, merge_passes = merge_sort(records)
    edges = [stepping_terms(record) for record in ordered]
    rows, list_overflow = active_list(edges, depth)

    passes = []
    sums = []
    words = []
    beats = []
    for list_row in rows:
        row_passes = walk_row(list_row.row, list_row.pieces)
        row_sums = accumulate(row_passes)
        row_words = [buffer_word(total) for total in row_sums]
        passes.append(row_passes)
        sums.append(row_sums)
        words.append(row_words)
        beats.extend(resolve_row(row_words, list_row.row, path.even_odd, path.clip))

    overflow = record_overflow or list_overflow or path.op_error
    beats.append(end_beat(overflow))
    return PathResult(path, records, ordered, merge_passes, rows, passes, sums, words,
                      overflow, record_overflow, list_overflow, beats)


def cut_sources(result):
    """For every pixel, the segments whose piece takes lane cases 3 to 6 there."""
    cuts = [[set() for _ in range(TILE_WIDTH)] for _ in range(TILE_ROWS)]
    for row_passes in result.passes:
        for step in row_passes:
            for slot in step.slots:
                for lane in range(4):
                    pixel = 4 * step.quad + lane
                    if lane_case(slot, pixel) >= 3:
                        cuts[step.row][pixel].add(slot.source)
    return cuts


def run(packets, depth=DEFAULT_AEL_DEPTH):
    return [run_path(path, depth) for path in receive(packets)]


def output_beats(packets, depth=DEFAULT_AEL_DEPTH):
    beats = []
    for result in run(packets, depth):
        beats.extend(result.beats)
    return beats


def path_pixels(packets, index, depth=DEFAULT_AEL_DEPTH):
    """Per-pixel CRB words of path `index` of a stream, as rows of 256 values."""
    return run_path(receive(packets)[index], depth).words


# Case files

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    count = values[0]
    assert len(values) == count + 1, f"{path}: count {count}, found {len(values) - 1}"
    return values[1:]


def main():
    parser = argparse.ArgumentParser(description="Run the model on a case file.")
    parser.add_argument("case", help="NAME.in.hex")
    parser.add_argument("--depth", type=int, default=DEFAULT_AEL_DEPTH)
    parser.add_argument("--path", type=int, help="dump the pixel sums and CRB words of this path")
    args = parser.parse_args()

    results = run(read_hex(args.case), args.depth)

    if args.path is None:
        for index, result in enumerate(results):
            print(f"path {index}: {len(result.records)} records, "
                  f"{sum(len(row) for row in result.passes)} passes, "
                  f"{len(result.beats)} beats, overflow {int(result.overflow)}")
        return 0

    result = results[args.path]
    for row in range(TILE_ROWS):
        for quad in range(QUAD_COUNT):
            quad_sums = result.sums[row][4 * quad:4 * quad + 4]
            quad_words = result.words[row][4 * quad:4 * quad + 4]
            if any(quad_sums):
                sums = " ".join(f"{value:05x}" for value in quad_sums)
                words = " ".join(f"{value:04x}" for value in quad_words)
                print(f"row {row} quad {quad:2d}: sums {sums}, words {words}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
