#!/usr/bin/env python3
"""Self-test of the rate model against values worked by hand."""

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rate_model as m


def marked_table():
    """Cost table whose costs show the band and context they came from."""
    table = [None] * 256
    for plane in range(2):
        for reference in range(2):
            for band in range(6):
                for context in range(6):
                    costs = (100 + 10 * band + context, 1, 2, 30 + context, 40 + context,
                             50 + context, 60 + context, 70, 80, 90, 100, 110, 120)
                    table[m.cost_address(plane, reference, band, context)] = costs
    return table


class Costs(unittest.TestCase):
    def test_c0(self):
        expected = {128: 8, 1: 64, 255: 0, 0: 64, 2: 56, 3: 51, 64: 16, 200: 3, 39: 22}
        for p, cost in expected.items():
            self.assertEqual(m.c0(p), cost, "c0(%d)" % p)

    def test_c1(self):
        self.assertEqual(m.c1(128), 8)
        self.assertEqual(m.c1(1), 0)
        self.assertEqual(m.c1(0), 0)
        self.assertEqual(m.c1(255), 64)
        self.assertEqual(m.c1(217), 22)


class Tokens(unittest.TestCase):
    def test_boundaries(self):
        cases = {0: (m.ZERO, 0), 1: (m.ONE, 1), 2: (m.TWO, 2), 3: (m.THREE, 3),
                 4: (m.FOUR, 3), 5: (m.CAT1, 4), 6: (m.CAT1, 4), 7: (m.CAT2, 4),
                 10: (m.CAT2, 4), 11: (m.CAT3, 5), 18: (m.CAT3, 5), 19: (m.CAT4, 5),
                 34: (m.CAT4, 5), 35: (m.CAT5, 5), 66: (m.CAT5, 5), 67: (m.CAT6, 5),
                 16450: (m.CAT6, 5)}
        for mag, (token, energy) in cases.items():
            self.assertEqual(m.token_of(mag), token, "token of %d" % mag)
            self.assertEqual(m.energy_class(m.token_of(mag)), energy, "class of %d" % mag)

    def test_magnitude(self):
        self.assertEqual(m.magnitude(0xFFFF), 1)
        self.assertEqual(m.magnitude(0x8000), 16450)
        self.assertEqual(m.magnitude(20000), 16450)
        self.assertEqual(m.magnitude(16450), 16450)
        self.assertEqual(m.magnitude(0x10000 - 16451), 16450)
        self.assertEqual(m.magnitude(0x10000 - 7), 7)

    def test_extra_bits(self):
        # 5: c0(159) = 6; 6: c1(159) = c0(97) = 11; 7: c0(165) + c0(145) = 5 + 7
        self.assertEqual(m.extra_cost(m.CAT1, 5), 6)
        self.assertEqual(m.extra_cost(m.CAT1, 6), 11)
        self.assertEqual(m.extra_cost(m.CAT2, 7), 12)
        self.assertEqual(m.extra_cost(m.CAT6, 67), 47)
        self.assertEqual(m.extra_cost(m.CAT6, 16450), 394)
        self.assertEqual(m.extra_cost(m.FOUR, 4), 0)


class Scans(unittest.TestCase):
    def test_orders(self):
        self.assertEqual(m.scan_order(4, m.DEFAULT_SCAN),
                         (0, 1, 4, 2, 5, 8, 3, 6, 9, 12, 7, 10, 13, 11, 14, 15))
        self.assertEqual(m.scan_order(4, m.COLUMN_SCAN),
                         (0, 4, 8, 12, 1, 5, 9, 13, 2, 6, 10, 14, 3, 7, 11, 15))
        self.assertEqual(m.scan_order(4, m.ROW_SCAN), tuple(range(16)))
        for n in m.SIZES:
            for scan in range(3):
                self.assertEqual(sorted(m.scan_order(n, scan)), list(range(n * n)))

    def test_neighbours(self):
        self.assertEqual(m.neighbours(4, m.DEFAULT_SCAN, 5), (1, 4))
        self.assertEqual(m.neighbours(4, m.COLUMN_SCAN, 5), (1, 1))
        self.assertEqual(m.neighbours(4, m.ROW_SCAN, 5), (4, 4))
        for scan in range(3):
            self.assertEqual(m.neighbours(4, scan, 2), (1, 1))
            self.assertEqual(m.neighbours(4, scan, 8), (4, 4))
            self.assertIsNone(m.neighbours(4, scan, 0))

    def test_neighbours_come_first(self):
        for n in m.SIZES:
            for scan in range(3):
                order = m.scan_order(n, scan)
                place = {position: c for c, position in enumerate(order)}
                for position in order[1:]:
                    for neighbour in m.neighbours(n, scan, position):
                        self.assertLess(place[neighbour], place[position])

    def test_bands(self):
        self.assertEqual([m.band(4, c) for c in range(16)],
                         [0, 1, 1, 2, 2, 2, 3, 3, 3, 3, 4, 4, 4, 5, 5, 5])
        for n in (8, 16, 32):
            self.assertEqual([m.band(n, c) for c in range(24)],
                             [0, 1, 1, 2, 2, 2, 3, 3, 3, 3] + [4] * 11 + [5] * 3)
        self.assertEqual(m.band(32, 1000), 5)

    def test_lane_scan(self):
        self.assertEqual(m.lane_scan(3, m.COLUMN_SCAN), m.DEFAULT_SCAN)
        self.assertEqual(m.lane_scan(0, 3), m.DEFAULT_SCAN)
        self.assertEqual(m.lane_scan(2, m.ROW_SCAN), m.ROW_SCAN)


class Tables(unittest.TestCase):
    def test_even_costs(self):
        self.assertEqual(m.context_costs(128, 128, 128, (128,) * 8),
                         (8, 8, 8, 16, 32, 40, 40, 40, 40, 48, 48, 48, 48))

    def test_dearest_costs(self):
        # p = 255 everywhere: c0 = 0 and c1 = 64
        self.assertEqual(m.context_costs(255, 255, 255, (255,) * 8),
                         (0, 64, 0, 64, 128, 192, 256, 192, 256, 256, 320, 320, 384))

    def test_cost_word(self):
        costs = tuple(range(500, 513))
        word = m.pack_cost_word(tuple(min(c, 511) for c in costs))
        self.assertEqual(word >> 117, 0)
        self.assertEqual(m.unpack_cost_word(word)[12], 511)
        self.assertEqual((word >> 9) & 0x1FF, 501)

    def test_slot_and_pareto_addressing(self):
        prob = [0] * 256
        # frame 1, size 2, chroma, inter, slot 7: word 1, bytes 6 to 8
        address = (1 << 7) | (2 << 5) | (1 << 4) | (1 << 3) | 1
        prob[address] = (0x30 << 64) | (0x20 << 56) | (0x10 << 48)
        self.assertEqual(m.slot_probabilities(prob, 1, 2, 1, 1, 7), (0x10, 0x20, 0x30))
        pareto = [0] * 256
        pareto[0] = 0x0807060504030201
        pareto[254] = 0xFF << 56
        self.assertEqual(m.pareto_row(pareto, 0), (1, 2, 3, 4, 5, 6, 7, 8))
        self.assertEqual(m.pareto_row(pareto, 255)[7], 255)

    def test_expand(self):
        prob = [0x80808080808080808080808080808080] * 256
        pareto = [0x8080808080808080] * 256
        # frame 0, 8x8, luma, intra, slot 13 (band 2, context 1): p0 = 255 in word 2, byte 9
        prob[(1 << 5) | 2] |= 0xFF << 72
        tables = m.expand(prob, pareto, 0)
        self.assertEqual(tables[1][m.cost_address(0, 0, 2, 1)][:2], (0, 64))
        self.assertEqual(tables[0][m.cost_address(0, 0, 2, 1)][:2], (8, 8))
        self.assertEqual(m.expand(prob, pareto, 1)[1][m.cost_address(0, 0, 2, 1)][:2], (8, 8))
        self.assertEqual(sum(entry is not None for entry in tables[3]), 144)


class BlockRates(unittest.TestCase):
    table = marked_table()

    def rate(self, levels, lane=0, scan=0, ctx0=0):
        return m.block_rate([level & 0xFFFF for level in levels], lane, 0, 0, scan, ctx0, self.table)

    def test_default_scan(self):
        # c0 ctx 1 TWO 50, c1 ctx 2 ONE 41, c2 ZERO 3, c3 ZERO after ZERO 2,
        # c4 ctx 1 CAT1 with sign and extra 84, EOB at (2,0) band 2 ctx 0 120
        self.assertEqual(self.rate([2, -1, 0, 0, 5], ctx0=1), 300)

    def test_column_scan(self):
        # same as default up to c4, then EOB at (1,1) sees (0,1) twice: ctx 4
        self.assertEqual(self.rate([2, -1, 0, 0, 5], scan=m.COLUMN_SCAN, ctx0=1), 304)
        self.assertEqual(self.rate([2, -1, 0, 0, 5], scan=m.ROW_SCAN, ctx0=1), 304)

    def test_context_three(self):
        self.assertEqual(self.rate([2, -1, 0, 0, 5], ctx0=3), 301)

    def test_full_block(self):
        # 39 at position 0, then 15 x (1 + 31 + 8), no EOB
        self.assertEqual(self.rate([1] * 16), 639)

    def test_zero_last_level(self):
        # 39 at position 0, then EOB at c1 band 1 ctx 1 instead of a ZERO there
        self.assertEqual(self.rate([1, 0]), 150)

    def test_empty_block(self):
        self.assertEqual(self.rate([], ctx0=2), 102)

    def test_large_lane_ignores_scan(self):
        levels = [(-1) ** k * (k % 7) for k in range(300)] + [1]
        self.assertEqual(self.rate(levels, lane=3, scan=m.COLUMN_SCAN), self.rate(levels, lane=3))
        self.assertNotEqual(self.rate(levels[:60], lane=2, scan=m.COLUMN_SCAN),
                            self.rate(levels[:60], lane=2))

    def test_dearest_block_fits(self):
        # 1,024 x (64 + 384 + 8 + 394) stays below the 23-bit limit
        dear = m.context_costs(255, 255, 255, (255,) * 8)
        table = [dear] * 256
        rate = m.block_rate([16450] * 1024, 3, 0, 0, 0, 0, table)
        self.assertEqual(rate, 1024 * 850)


class TrailingZeros(unittest.TestCase):
    table = marked_table()

    def rate(self, levels, lane=0, scan=0, ctx0=0, plane=0, reference=0):
        return m.block_rate([level & 0xFFFF for level in levels], lane, plane, reference, scan, ctx0,
                            self.table)

    def test_charged_length(self):
        self.assertEqual(m.charged_length([3, 0, 1, 0, 0]), 3)
        self.assertEqual(m.charged_length([0, 0, 0]), 0)
        self.assertEqual(m.charged_length([]), 0)
        self.assertEqual(m.charged_length([0, 0, 2]), 3)
        self.assertEqual(m.charged_length([1, 0x8000, 0]), 2)

    def test_short_block(self):
        # c0 ctx 0 THREE 59, c1 ctx 3 ZERO 3, c2 ctx 3 ONE after ZERO 41,
        # EOB at (0,2) band 2, left is (0,1) of class 0: ctx 0, 120
        self.assertEqual(self.rate([3, 0, 1, 0, 0]), 223)
        self.assertEqual(self.rate([3, 0, 1]), 223)

    def test_full_block_ending_in_zeros(self):
        # 39 at position 0, 11 x 40, then EOB at c12 = (3,1) band 4 ctx 1, 141
        self.assertEqual(self.rate([1] * 12 + [0] * 4), 620)
        self.assertEqual(self.rate([1] * 12), 620)

    def test_full_block_ending_nonzero(self):
        self.assertEqual(self.rate([1] * 16), 639)
        # -32768 reads as 16,450 and is charged as CAT6 at c15: MORE 1 + 120 + 8 + 394
        self.assertEqual(self.rate([1] * 15 + [-32768]), 639 - 40 + 523)

    def test_zero_first(self):
        # c0 ctx 1 ZERO 3, c1 ctx 0 ONE after ZERO 38, c2 ctx 0 ZERO 3,
        # c3 ctx 1 TWO after ZERO 49, EOB at (1,1) band 2 ctx 1, 121
        self.assertEqual(self.rate([0, 1, 0, 2, 0, 0], ctx0=1), 214)
        self.assertEqual(self.rate([0, 1, 0, 2], ctx0=1), 214)

    def test_zeros_cost_an_empty_block(self):
        for lane in range(4):
            size = m.SIZES[lane] ** 2
            for count in sorted({1, 2, 5, size - 1, size}):
                for scan in range(4):
                    for ctx0 in range(4):
                        fields = dict(lane=lane, scan=scan, ctx0=ctx0, plane=lane % 2, reference=scan % 2)
                        self.assertEqual(self.rate([0] * count, **fields), self.rate([], **fields),
                                         "lane %d, %d zeros" % (lane, count))
        # EOB at band 0 context 2
        self.assertEqual(self.rate([0] * 16, ctx0=2), 102)
        self.assertEqual(self.rate([0] * 1024, lane=3, ctx0=3), 102)

    def test_trailing_zeros_change_nothing(self):
        levels = [5, -1, 0, 2, 0, 0, 1, 3, 0, 1, -2, 0, 0, 7, 1]
        for lane in range(4):
            room = m.SIZES[lane] ** 2 - len(levels)
            for scan in range(3):
                for extra in (1, 2, 9, room):
                    if extra <= room:
                        self.assertEqual(self.rate(levels + [0] * extra, lane=lane, scan=scan),
                                         self.rate(levels, lane=lane, scan=scan))

    def test_case_with_trailing_zero(self):
        table_prob = [0x80808080808080808080808080808080] * 256
        pareto = [0x8080808080808080] * 256
        head = (1 << 17) | (0b0001 << 22)
        streams = [[] for _ in range(16)]
        cids = [[] for _ in range(16)]
        # MORE 8 + ONE 16 + sign 8, EOB at c1 8; the zero level and its EOB word cost nothing
        streams[0] = [head | 1, 0, m.EOB_BIT]
        cids[0] = [0, 0, 0]
        self.assertEqual(m.case_rates(streams, cids, 1, table_prob, pareto, 0), [40])


class Saturation(unittest.TestCase):
    def test_block(self):
        self.assertEqual(m.saturate_block(1 << 23), (1 << 23) - 1)
        self.assertEqual(m.saturate_block((1 << 23) - 2), (1 << 23) - 2)

    def test_candidate(self):
        self.assertEqual(m.candidate_rate([1 << 25, (1 << 25) - 1]), (1 << 26) - 1)
        self.assertEqual(m.candidate_rate([1 << 25, 1 << 25]), (1 << 26) - 1)
        self.assertEqual(m.candidate_rate([1 << 25, 1 << 25, 5]), (1 << 26) - 1)
        self.assertEqual(m.candidate_rate([100, 23]), 123)

    def test_words(self):
        self.assertEqual(m.pack_rate_word(3, 15, (1 << 26) - 1), 0xFFFFFFFF)
        self.assertEqual(m.pack_rate_word(1, 5, 0x216), 0x54000216)
        self.assertEqual(m.pack_block_word(9, 0b1010, 1, 300), 0x9A80012C)


class Streams(unittest.TestCase):
    def test_split(self):
        head = (1 << 17) | (3 << 18) | (0b0001 << 22)
        words = [head | 2, 0x7FFE0000 | 1, 0x7FFF0000 | 0x1234, head | m.EOB_BIT]
        blocks = m.split_blocks(words, 0)
        self.assertEqual([(start, levels) for start, _, levels in blocks], [(0, [2, 1]), (3, [])])
        self.assertEqual(blocks[0][1]["tag"], 3)
        self.assertEqual(blocks[0][1]["last"], 1)

    def test_full_block_has_no_eob_word(self):
        words = [5] * 16 + [m.EOB_BIT]
        self.assertEqual([len(levels) for _, _, levels in m.split_blocks(words, 0)], [16, 0])

    def test_case_checks(self):
        table_prob = [0x80808080808080808080808080808080] * 256
        pareto = [0x8080808080808080] * 256
        head = (1 << 17) | (0b0001 << 22)
        streams = [[] for _ in range(16)]
        cids = [[] for _ in range(16)]
        streams[0] = [head | 1, m.EOB_BIT]
        cids[0] = [0, 0]
        # MORE 8 + ONE 16 + sign 8, then EOB 8
        self.assertEqual(m.case_rates(streams, cids, 1, table_prob, pareto, 0), [40])
        cids[0] = [0, 1]
        with self.assertRaises(ValueError):
            m.case_rates(streams, cids, 2, table_prob, pareto, 0)


if __name__ == "__main__":
    unittest.main(verbosity=1)
