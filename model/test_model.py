"""Self-test of the reference model and the exact check."""

import sys
import unittest
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import exact
import rast_model as model


def slot(x0, x1, h, dy=None, dx=None):
    gm, ge = model.slope_mantissa(dy, dx) if dy else (0, 0)
    return model.Slot(0, h, x0, x1, gm, ge)


def closed_path(*loops, even_odd=False):
    segments = []
    for points in loops:
        for index, (x0, y0) in enumerate(points):
            x1, y1 = points[(index + 1) % len(points)]
            segments.append((x0, y0, x1, y1))
    return model.PathInput(segments=segments, even_odd=even_odd)


def box(x0, y0, x1, y1):
    """A rectangle in U4 tile coordinates, drawn clockwise on screen."""
    return [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]


def check(result):
    return exact.check_path(result.path.segments, result.sums, result.words,
                            model.cut_sources(result), result.path.even_odd)


class LaneTable(unittest.TestCase):
    # Pixel 1 spans X11 2048 to 4096 in all of these.

    def test_case_1_piece_left_of_pixel(self):
        self.assertEqual(model.lane_case(slot(1000, 1500, 16), 1), 1)
        self.assertEqual(model.piece_coverage(slot(1000, 1500, 16), 1), 4096)

    def test_case_2_piece_right_of_pixel(self):
        self.assertEqual(model.lane_case(slot(5000, 5000, 16), 1), 2)
        self.assertEqual(model.piece_coverage(slot(5000, 5000, 16), 1), 0)

    def test_case_3_line_inside_pixel(self):
        # A line from x = 1.25 to 1.75 over a full row leaves half the pixel right of it.
        self.assertEqual(model.lane_case(slot(2560, 3584, 16), 1), 3)
        self.assertEqual(model.piece_coverage(slot(2560, 3584, 16), 1), 2048)

        # A vertical line at x = 1.25 over half a row leaves 0.75 * 0.5 = 0.375 of a pixel.
        self.assertEqual(model.piece_coverage(slot(2560, 2560, 8), 1), 1536)

    def test_case_4_and_5_at_45_degrees(self):
        # dy = 16 Y4 and dx = 2048 X11 give g = 1, so gm = 8192 and E = 13.
        self.assertEqual(model.slope_mantissa(16, 2048), (8192, 14))
        piece = slot(3072, 5120, 16, 16, 2048)

        # Pixel 1 keeps the triangle (1.5, 0) (2, 0) (2, 0.5), 0.125 of a pixel.
        self.assertEqual(model.lane_case(piece, 1), 4)
        self.assertEqual(model.piece_coverage(piece, 1), 512)

        # Pixel 2 loses the triangle (2, 0.5) (2, 1) (2.5, 1) on the left.
        self.assertEqual(model.lane_case(piece, 2), 5)
        self.assertEqual(model.piece_coverage(piece, 2), 3584)

    def test_case_6_shallow_line(self):
        # Four pixels per row give g = 1/4, gm = 8192 and E = 15.
        self.assertEqual(model.slope_mantissa(16, 8192), (8192, 16))
        piece = slot(0, 8192, 16, 16, 8192)

        # Area above y = x / 4 between x = 1 and 2 is 3/8 of a pixel.
        self.assertEqual(model.lane_case(piece, 1), 6)
        self.assertEqual(model.piece_coverage(piece, 1), 1536)

    def test_edge_left_of_tile_reads_as_full(self):
        piece = slot(-50000, -40000, 12, 16, 10000)
        for pixel in (0, 1, 255):
            self.assertEqual(model.piece_coverage(piece, pixel), 256 * 12)


class EdgeSetup(unittest.TestCase):

    def test_clipped_top(self):
        # The edge runs from (10, -0.5) to (11, 1.5) pixels and enters row 0 at x = 10.25.
        record = model.setup_edge((160, -8, 176, 24))
        self.assertEqual(record, model.Record(0, 0, 24, 20992, 22528))

    def test_upward_edge_is_turned(self):
        record = model.setup_edge((176, 24, 160, 8))
        self.assertEqual((record.up, record.ytop, record.xtop, record.xbot), (1, 8, 20480, 22528))

    def test_drop_rules(self):
        self.assertIsNone(model.setup_edge((0, 20, 100, 20)))
        self.assertIsNone(model.setup_edge((0, -30, 10, 0)))
        self.assertIsNone(model.setup_edge((0, 128, 10, 150)))
        self.assertIsNone(model.setup_edge((4096, 0, 4096, 128)))
        self.assertIsNotNone(model.setup_edge((4095, 0, 4096, 128)))
        self.assertIsNotNone(model.setup_edge((-9000, 0, -8000, 128)))

    def test_record_round_trip(self):
        record = model.Record(5, 1, 37, -4192256, 524287)
        word = model.pack_record(record)
        self.assertEqual(word >> 57, 5)
        self.assertEqual(model.unpack_record(word), record)


class SortAndStepping(unittest.TestCase):

    def test_sort_keeps_arrival_order_on_equal_ytop(self):
        records = [model.Record(ytop, 0, 100, index, index, index)
                   for index, ytop in enumerate([40, 8, 40, 8, 0, 40, 8])]
        ordered, passes = model.merge_sort(records)
        self.assertEqual([record.source for record in ordered], [4, 1, 3, 6, 0, 2, 5])
        self.assertEqual(passes, 3)

    def test_sort_time_table(self):
        def sort_time(keys):
            return model.sort_cycles([model.Record(key, 0, 128, 0, 0) for key in keys])

        for count, rising, falling in ((1, 0, 0), (2, 0, 0), (3, 7, 7), (5, 18, 19), (9, 41, 42),
                                       (16, 64, 63), (64, 348, 347), (128, 802, 801), (512, 4142, 4142)):
            keys = sorted(key % 128 for key in range(count))
            self.assertEqual(sort_time(keys), rising)
            self.assertEqual(sort_time([7] * count), rising)
            self.assertEqual(sort_time(keys[::-1]), falling)

    def test_pass_takes_four_cycles_more_than_its_records_without_a_wait(self):
        # Runs of one record: each pair's first read returns in cycle 3, its second in cycle 4
        self.assertEqual(model.pass_cycles([2, 1, 0], 1), 7)
        self.assertEqual(model.pass_cycles([0, 1, 2, 3], 1), 8)

    def test_stepping_terms(self):
        # With ytop 5, ybot 37 and dx 1000, x at y = 16 is floor(11 * 1000 / 32) = 343 with remainder 24.
        edge = model.stepping_terms(model.Record(5, 0, 37, 0, 1000))
        self.assertEqual((edge.dy, edge.q16, edge.r16, edge.s), (32, 500, 0, 500))
        self.assertEqual((edge.xnext, edge.rnext), (343, 24))

        # g = 128 * 32 / 1000 = 4.096, and 4.096 * 2^11 = 8388.6
        self.assertEqual((edge.gm, edge.ge), (8388, 12))

        entry = model.Entry(edge)
        entry.enter()
        entry.step()
        self.assertEqual((entry.x_upper, entry.x_lower), (343, 843))

    def test_stepping_with_carry_on_negative_slope(self):
        edge = model.stepping_terms(model.Record(3, 1, 120, 700000, 690001))
        entry = model.Entry(edge)
        entry.enter()
        for row in range(1, 7):
            entry.step()
            self.assertEqual(entry.x_upper, model.x_at_boundary(edge, 16 * row))
            self.assertEqual(entry.x_lower, model.x_at_boundary(edge, 16 * row + 16))


class ActiveList(unittest.TestCase):

    def loops(self, singles, vertex_y):
        """Loops that put one edge each in rows 2 to 5, plus one whose left side bends at vertex_y."""
        shapes = [box(200 + 40 * index, 36, 4800, 92) for index in range(singles)]
        shapes.append([(64, 24), (4800, 24), (4800, 88), (64, 88), (104, vertex_y)])
        return closed_path(*shapes)

    def test_depth_edges_fit(self):
        result = model.run_path(self.loops(2, 56), depth=4)
        self.assertFalse(result.overflow)
        self.assertEqual(len(result.rows[3].pieces), 4)

    def test_one_more_edge_overflows(self):
        result = model.run_path(self.loops(3, 56), depth=4)
        self.assertTrue(result.list_overflow)
        self.assertEqual(len(result.rows[3].dropped), 1)

    def test_retire_comes_before_insert(self):
        # The bend is on the row 3 boundary, so its upper edge retires as the lower one arrives.
        result = model.run_path(self.loops(3, 48), depth=4)
        self.assertFalse(result.overflow)
        result = model.run_path(self.loops(4, 48), depth=4)
        self.assertTrue(result.overflow)

    def test_apex_of_triangle_mid_row(self):
        # E1 passes x = 10 at y = 2.0 with 4 pixels per row, and a triangle with its
        # apex at (11, 2.5) brings a vertical edge and one of slope +1.
        path = closed_path([(96, 16), (288, 64), (640, 64), (640, 16)],
                           [(176, 40), (216, 80), (176, 80)])
        result = model.run_path(path)
        order = [piece.xl for piece in result.rows[2].pieces]
        self.assertEqual(order, sorted(order))
        self.assertEqual(order[0], 10 * 2048)
        self.assertEqual(check(result).violations, [])


class Resolve(unittest.TestCase):

    def test_alpha(self):
        self.assertEqual(model.alpha_of(4096, False), 255)
        self.assertEqual(model.alpha_of(2048, False), 128)
        self.assertEqual(model.alpha_of(-2048 & 0xFFFF, False), 128)
        self.assertEqual(model.alpha_of(2048, True), 128)
        self.assertEqual(model.alpha_of(6144, True), 128)

    def test_buffer_word(self):
        word = model.buffer_word
        self.assertEqual(word(4095), 4095)
        self.assertEqual(word(-4095 & model.SUM_MASK), 0xF001)
        self.assertEqual(word(-4096 & model.SUM_MASK), 0xF000)
        self.assertEqual(word(4096), 4096)
        self.assertEqual(word(5120), 5120)
        self.assertEqual(word(8192), 8192)
        self.assertEqual(word(8 * 4096 + 2048), 10240)
        self.assertEqual(word(-5 * 4096 - 1024 & model.SUM_MASK), 11264)

        # Sixteen windings wrap to -16.0, which reads as 16.0 under both rules
        self.assertEqual(word(16 * 4096 & model.SUM_MASK), 8192)
        self.assertEqual(word(-16 * 4096 & model.SUM_MASK), 8192)

    def test_word_reads_as_the_sum(self):
        # Every sum, taken as a winding from -16 to just under 16, against its word
        for total in range(1 << 17):
            value = model.signed(total, 17)
            word = model.buffer_word(total)
            if -4096 <= value < 4096:
                self.assertEqual(model.signed(word, 16), value)
            else:
                self.assertTrue(4096 <= word < 12288 and (word - value) % 8192 == 0, total)

            magnitude = abs(value)
            folded = min(magnitude % 8192, 8192 - magnitude % 8192)
            self.assertEqual(model.alpha_of(word, False), min(255, (255 * magnitude + 2048) // 4096))
            self.assertEqual(model.alpha_of(word, True), (255 * folded + 2048) // 4096)

    def test_rectangle_across_right_side(self):
        # A rectangle from x = 200 to 300 at origin 0 covers pixels 200 to 255 and nothing else.
        result = model.run_path(closed_path(box(3200, 0, 4800, 128)[::-1]))
        for row in result.words:
            self.assertEqual(row[:200], [0] * 200)
            self.assertEqual(row[200:], [4096] * 56)

    def test_square_on_quad_boundaries(self):
        # Corners (8, 2) and (16, 4) pixels at origin (0, 0) give five beats.
        packets = [model.tile_packet(0, 0, False)]
        for x0, y0, x1, y1 in closed_path(box(128, 32, 256, 64)).segments:
            packets.append(model.segment_packet(x0, y0, x1, y1))
        packets.append(model.end_packet())

        full = 0xFFFF_FFFF
        expected = [full | (quad << 32) | (row << 38) for row in (2, 3) for quad in (2, 3)]
        self.assertEqual(model.output_beats(packets), expected + [1 << 41])

    def test_beats(self):
        path = closed_path(box(32, 16, 48, 32))
        path.clip = (0, 255, 0, 7)
        result = model.run_path(path)
        self.assertEqual(result.beats, [0x0000_00FF_0000 | (1 << 38), 1 << 41])


class Stream(unittest.TestCase):

    def test_configuration_is_taken_at_end_of_path(self):
        packets = [
            model.tile_packet(100, 10, False),
            model.segment_packet(1600, 160, 1600, 288),
            model.tile_packet(101, 10, True),
            model.clip_packet(1, 2, 3, 4),
            model.segment_packet(1616, 288, 1616, 160),
            model.reserved_packet(),
            model.end_packet(),
            model.tile_packet(0, 0, False),
        ]
        paths = model.receive(packets)
        self.assertEqual(len(paths), 1)
        self.assertEqual(paths[0].segments, [(0, 0, 0, 128), (0, 128, 0, 0)])
        self.assertTrue(paths[0].even_odd)
        self.assertEqual(paths[0].clip, (1, 2, 3, 4))
        self.assertTrue(paths[0].op_error)

    def test_path_without_segments_sends_one_end_beat(self):
        self.assertEqual(model.output_beats([model.end_packet()]), [1 << 41])

    def test_record_limit(self):
        path = closed_path(*[box(8 * index, 0, 8 * index + 4, 8) for index in range(257)])
        records, overflow = model.path_records(path)
        self.assertEqual(len(records), 512)
        self.assertTrue(overflow)


class ExactCheck(unittest.TestCase):

    def test_exact_area(self):
        half = exact.exact_coverage([(16, 0, 32, 16), (48, 16, 48, 0)])
        self.assertEqual(half.values[0][1], 2048)
        self.assertEqual(half.values[0][2], 4096)
        self.assertEqual(half.partial[0][1], {0})
        self.assertEqual(exact.exact_alpha(Fraction(2048), False), 128)

    def perturbed(self, cuts_wanted, amount):
        path = closed_path([(96, 16), (288, 64), (640, 64), (640, 16)],
                           [(176, 40), (216, 80), (176, 80)])
        result = model.run_path(path)
        self.assertEqual(check(result).violations, [])

        cuts = model.cut_sources(result)
        outcome = exact.exact_coverage(result.path.segments)
        for row in range(8):
            for pixel in range(256):
                if len(cuts[row][pixel] | outcome.partial[row][pixel]) == cuts_wanted:
                    result.sums[row][pixel] = (result.sums[row][pixel] + amount) & model.SUM_MASK
                    return check(result)
        self.fail("no pixel to perturb")

    def test_check_fails_on_an_uncut_pixel_off_by_one(self):
        self.assertEqual(len(self.perturbed(0, 1).violations), 1)

    def test_check_fails_past_the_bound(self):
        self.assertEqual(len(self.perturbed(1, exact.coverage_bound(1) + 16).violations), 1)

    def test_check_fails_on_a_word_of_the_wrong_winding(self):
        # Sixteen loops of the reproduction, with each word cut from the sum's low 16 bits
        result = model.run_path(Windings.loops(16), depth=16)
        self.assertEqual(check(result).violations, [])
        result.words = [[total & 0xFFFF for total in row] for row in result.sums]
        self.assertEqual(len(check(result).violations), 8 * 246)


class Windings(unittest.TestCase):

    @staticmethod
    def loops(count, left=160, reverse=False, even_odd=False):
        """`count` rectangles over the whole tile, from x = left (U4) to 300 pixels."""
        shape = box(left, 0, 4800, 128)
        return closed_path(*[shape[::-1] if reverse else shape] * count, even_odd=even_odd)

    def beats(self, path):
        return model.run_path(path, depth=16).beats

    def test_fifteen_and_sixteen_loops_under_non_zero(self):
        full = 0xFFFF_FFFF
        expected = []
        for row in range(8):
            expected.append(0xFFFF_0000 | (2 << 32) | (row << 38))
            expected.extend(full | (quad << 32) | (row << 38) for quad in range(3, 64))
        expected.append(1 << 41)

        for reverse in (False, True):
            self.assertEqual(self.beats(self.loops(16, reverse=reverse)), expected)
            self.assertEqual(self.beats(self.loops(15, reverse=reverse)), expected)

    def test_sixteen_loops_under_even_odd(self):
        self.assertEqual(self.beats(self.loops(16, even_odd=True)), [1 << 41])
        self.assertEqual(len(self.beats(self.loops(15, even_odd=True))), 497)

    def test_seventeen_loops_overflow(self):
        beats = self.beats(self.loops(17))
        self.assertEqual(len(beats), 497)
        self.assertEqual(beats[-1], 1 << 41 | 1 << 42)

    def test_half_pixel_left_edges(self):
        # Pixel 10 sums to -8.0 or 8.0, which the word keeps as 2.0
        for reverse in (False, True):
            result = model.run_path(self.loops(16, left=168, reverse=reverse), depth=16)
            self.assertEqual(abs(model.signed(result.sums[0][10], 17)), 8 * 4096)
            self.assertEqual(result.words[0][10], 8192)
            self.assertEqual(check(result).violations, [])


if __name__ == "__main__":
    unittest.main()
