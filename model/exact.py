"""Exact winding-weighted pixel coverage of a path, and the check of the model against it."""

import math
from dataclasses import dataclass, field
from fractions import Fraction

TILE_ROWS = 8
TILE_WIDTH = 256
ROW_HEIGHT = 16

# One U4 square (1/256 of a pixel) is 16 C12
C12_PER_U4_SQUARE = 16


def column_integral(x, left):
    """Antiderivative over x of the width of column [left, left + 16] that lies right of x."""
    right = left + ROW_HEIGHT
    clamped = min(max(x, left), right)
    return ROW_HEIGHT * min(x, left) + right * (clamped - left) - (clamped * clamped - left * left) / 2


def piece_area(xa, xb, height, left):
    """Area in U4 squares of column [left, left + 16] right of a line from xa to xb over `height` rows of U4."""
    if xa == xb:
        return height * min(max(left + ROW_HEIGHT - xa, 0), ROW_HEIGHT)
    return height * (column_integral(xb, left) - column_integral(xa, left)) / (xb - xa)


def segment_pieces(segment):
    """Winding and the pieces (row, height, xa, xb) of one segment, with exact x in U4."""
    x0, y0, x1, y1 = segment
    if y1 == y0:
        return 0, []
    weight = 1 if y1 > y0 else -1
    if weight < 0:
        x0, y0, x1, y1 = x1, y1, x0, y0

    pieces = []
    for row in range(TILE_ROWS):
        ya = max(y0, ROW_HEIGHT * row)
        yb = min(y1, ROW_HEIGHT * row + ROW_HEIGHT)
        if yb <= ya:
            continue
        xa = x0 + Fraction((ya - y0) * (x1 - x0), y1 - y0)
        xb = x0 + Fraction((yb - y0) * (x1 - x0), y1 - y0)
        pieces.append((row, yb - ya, xa, xb))
    return weight, pieces


@dataclass
class ExactCoverage:
    values: list
    partial: list


def exact_coverage(segments):
    """C12 coverage of every tile pixel, and for each pixel the segments that cover it partly."""
    values = [[Fraction(0)] * TILE_WIDTH for _ in range(TILE_ROWS)]
    partial = [[set() for _ in range(TILE_WIDTH)] for _ in range(TILE_ROWS)]
    full_steps = [[0] * (TILE_WIDTH + 1) for _ in range(TILE_ROWS)]

    for index, segment in enumerate(segments):
        weight, pieces = segment_pieces(segment)
        for row, height, xa, xb in pieces:
            low = min(xa, xb)
            high = max(xa, xb)

            # pixels wholly right of the piece
            first_full = max(0, math.ceil(high / ROW_HEIGHT))
            if first_full < TILE_WIDTH:
                full_steps[row][first_full] += weight * height * ROW_HEIGHT * C12_PER_U4_SQUARE

            # pixels the piece passes through
            first_cut = max(0, math.floor(low / ROW_HEIGHT))
            for pixel in range(first_cut, min(first_full, TILE_WIDTH)):
                area = piece_area(xa, xb, height, ROW_HEIGHT * pixel)
                if area == 0:
                    continue
                values[row][pixel] += weight * area * C12_PER_U4_SQUARE
                if area != height * ROW_HEIGHT:
                    partial[row][pixel].add(index)

    for row in range(TILE_ROWS):
        running = 0
        for pixel in range(TILE_WIDTH):
            running += full_steps[row][pixel]
            values[row][pixel] += running
    return ExactCoverage(values, partial)


def exact_alpha(value, even_odd):
    """Alpha of an exact C12 value, rounded half up, under the fill rule."""
    magnitude = abs(value)
    if not even_odd:
        return min(255, math.floor(Fraction(255) * magnitude / 4096 + Fraction(1, 2)))
    folded = magnitude % 8192
    if folded > 4096:
        folded = 8192 - folded
    return math.floor(Fraction(255) * folded / 4096 + Fraction(1, 2))


def modular_difference(model_value, exact_value):
    """Model minus exact, taken modulo 2^17 into [-65536, 65536)."""
    return (model_value - exact_value + 65536) % 131072 - 65536


def reading(value, even_odd):
    """Coverage as the fill rule reads it, in C12 from 0 to one pixel."""
    if not even_odd:
        return min(abs(value), 4096)
    folded = value % 8192
    return min(folded, 8192 - folded)


def model_alpha(word, even_odd):
    magnitude = abs(word - 65536 if word >= 32768 else word)
    if not even_odd:
        return min(255, (255 * magnitude + 2048) // 4096)
    folded = magnitude % 8192
    if folded > 4096:
        folded = 8192 - folded
    return (255 * folded + 2048) // 4096


def coverage_bound(cuts):
    return 7 * cuts


def alpha_bound(cuts):
    return 1 + cuts


@dataclass
class PixelError:
    row: int
    pixel: int
    cuts: int
    model: int
    word: int
    exact: Fraction
    error: Fraction
    reading_error: Fraction
    alpha_model: int
    alpha_exact: int

    def describe(self):
        return (f"row {self.row} pixel {self.pixel}: n={self.cuts} model {self.model} "
                f"exact {float(self.exact):.4f} error {float(self.error):+.4f} C12, "
                f"word {self.word:04x} read {float(self.reading_error):+.4f} C12 off, "
                f"alpha {self.alpha_model} against {self.alpha_exact}")


@dataclass
class CheckResult:
    violations: list = field(default_factory=list)
    worst_by_cuts: dict = field(default_factory=dict)
    worst_alpha_by_cuts: dict = field(default_factory=dict)
    pixels: int = 0

    def merge(self, other):
        self.violations.extend(other.violations)
        self.pixels += other.pixels
        for cuts, item in other.worst_by_cuts.items():
            if cuts not in self.worst_by_cuts or abs(item.error) > abs(self.worst_by_cuts[cuts].error):
                self.worst_by_cuts[cuts] = item
        for cuts, item in other.worst_alpha_by_cuts.items():
            current = self.worst_alpha_by_cuts.get(cuts)
            if current is None or (abs(item.alpha_model - item.alpha_exact)
                                   > abs(current.alpha_model - current.alpha_exact)):
                self.worst_alpha_by_cuts[cuts] = item


def check_path(segments, model_sums, model_words, model_cuts, even_odd):
    """Hold every pixel of a path to the accuracy bound.

    model_cuts[row][pixel] is the set of segment indices whose piece takes
    lane cases 3 to 6 at that pixel. A pixel's n counts the segments that cut
    it in the model or in the exact geometry. The 17-bit sum is held to the
    bound modulo 2^17, and the CRB word is held to it as the fill rule reads
    it, so a word that keeps the wrong winding fails even where the sum is right.
    """
    exact = exact_coverage(segments)
    result = CheckResult()

    for row in range(TILE_ROWS):
        for pixel in range(TILE_WIDTH):
            cuts = len(model_cuts[row][pixel] | exact.partial[row][pixel])
            model = model_sums[row][pixel]
            word = model_words[row][pixel]
            value = exact.values[row][pixel]
            error = modular_difference(model, value)
            signed_word = word - 65536 if word >= 32768 else word
            reading_error = reading(signed_word, even_odd) - reading(value, even_odd)
            item = PixelError(row, pixel, cuts, model, word, value, error, reading_error,
                              model_alpha(word, even_odd), exact_alpha(value, even_odd))
            result.pixels += 1

            worst = result.worst_by_cuts.get(cuts)
            if worst is None or abs(error) > abs(worst.error):
                result.worst_by_cuts[cuts] = item
            worst = result.worst_alpha_by_cuts.get(cuts)
            alpha_error = abs(item.alpha_model - item.alpha_exact)
            if worst is None or alpha_error > abs(worst.alpha_model - worst.alpha_exact):
                result.worst_alpha_by_cuts[cuts] = item

            if cuts == 0:
                broken = error != 0 or reading_error != 0 or alpha_error != 0
            else:
                broken = (abs(error) > coverage_bound(cuts) or abs(reading_error) > coverage_bound(cuts)
                          or alpha_error > alpha_bound(cuts))
            if broken:
                result.violations.append(item)
    return result
