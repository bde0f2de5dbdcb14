"""Self-test of the reference model and the vector generator."""

import filecmp
import random
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

MODEL = Path(__file__).resolve().parent
sys.path.insert(0, str(MODEL))

import pfc_model as model
from pfc_model import Config, Picture, Record

CODE_A_POSITIONS = list(range(0, 8)) + list(range(16, 80)) + list(range(144, 154))
CODE_B_POSITIONS = list(range(8, 16)) + list(range(80, 144))


def random_beat(rng):
    return model.encode_beat(rng.randrange(64), rng.randrange(4), rng.getrandbits(128), epoch=rng.randrange(2))


def small_config():
    pictures = [Picture(0x1000 * (p + 1), 0x1000 * (p + 1) + 0x800, 64) for p in range(8)]
    return Config(256, 128, pictures)


class SecDedTest(unittest.TestCase):
    def test_columns(self):
        self.assertEqual(model.H_COLUMNS[:12], (7, 11, 13, 14, 19, 21, 22, 25, 26, 28, 31, 35))
        self.assertEqual(len(set(model.H_COLUMNS)), 74)

    def test_idle_lane_is_codeword(self):
        self.assertEqual(model.decode_beat(0), (model.CLEAN, model.CLEAN, 0))
        self.assertEqual(model.encode_beat(0, 0, 0, valid=0), 0)

    def test_single_errors_corrected(self):
        rng = random.Random(1)
        for _ in range(20):
            lane = random_beat(rng)
            self.assertEqual(model.decode_beat(lane), (model.CLEAN, model.CLEAN, lane))
            for position in range(154):
                status_a, status_b, corrected = model.decode_beat(lane ^ (1 << position))
                self.assertEqual(corrected, lane, position)
                if position in CODE_A_POSITIONS:
                    self.assertEqual((status_a, status_b), (model.CORRECTED, model.CLEAN))
                else:
                    self.assertEqual((status_a, status_b), (model.CLEAN, model.CORRECTED))

    def test_double_errors_detected(self):
        rng = random.Random(2)
        lane = random_beat(rng)
        for positions, code in ((CODE_A_POSITIONS, 0), (CODE_B_POSITIONS, 1)):
            for i, first in enumerate(positions):
                for second in positions[i + 1:]:
                    status = model.decode_beat(lane ^ (1 << first) ^ (1 << second))
                    self.assertEqual(status[code], model.UNCORRECTABLE, (first, second))
                    self.assertEqual(status[1 - code], model.CLEAN)

    def test_memory_mark(self):
        lane = model.memory_mark_uncorrectable(random_beat(random.Random(3)))
        self.assertEqual(model.decode_beat(lane)[:2], (model.CLEAN, model.UNCORRECTABLE))

    def test_injections(self):
        rng = random.Random(6)
        for position in range(16, 79):
            lane = random_beat(rng)
            status = model.decode_beat(model.inject_beat(lane, model.INJECT_DOUBLE_A, position))
            self.assertEqual(status[:2], (model.UNCORRECTABLE, model.CLEAN))
        lane = model.inject_beat(random_beat(rng), model.INJECT_POISON_B, 0)
        self.assertEqual(model.decode_beat(lane)[1], model.UNCORRECTABLE)

    def test_tile_over_the_link(self):
        address = 0x1_2345_6788
        bits = model.tile_bits(address)
        received = 0
        for beat in (2, 0, 3, 1):
            lane = model.encode_beat(9, beat, model.tile_beat_data(bits, beat))
            _, _, lane = model.decode_beat(model.inject_beat(lane, model.INJECT_FLIP, 17 * beat + 5))
            self.assertEqual((lane >> 144) & 3, beat)
            received |= ((lane >> 16) & ((1 << 128) - 1)) << (128 * beat)
        self.assertEqual(received, bits)


class RequestTest(unittest.TestCase):
    def test_parity(self):
        lane = model.encode_request(0x89ABCDEF, 17, 42, pair=1, epoch=1)
        self.assertTrue(model.request_parity_ok(lane))
        self.assertTrue(model.request_parity_ok(0))
        for position in range(49):
            self.assertFalse(model.request_parity_ok(lane ^ (1 << position)), position)


class QueueTest(unittest.TestCase):
    def test_pairs_in_both_directions(self):
        self.assertEqual(model.coalesce([10, 11]), [(10, 0, 1)])
        self.assertEqual(model.coalesce([11, 10]), [(10, 1, 0)])
        self.assertEqual(model.coalesce([10, 12, 20]), [(10, 0, None), (12, 1, None), (20, 2, None)])

    def test_oldest_entry_wins(self):
        self.assertEqual(model.coalesce([9, 11, 10]), [(9, 0, 2), (11, 1, None)])
        self.assertEqual(model.coalesce([11, 9, 10]), [(10, 2, 0), (9, 1, None)])

    def test_paired_entry_is_closed(self):
        self.assertEqual(model.coalesce([10, 11, 12]), [(10, 0, 1), (12, 2, None)])
        self.assertEqual(model.coalesce([10, 11, 9]), [(10, 0, 1), (9, 2, None)])

    def test_no_pair_across_the_wrap(self):
        top = 0xFFFF_FFFF
        self.assertEqual(model.coalesce([0, top]), [(0, 0, None), (top, 1, None)])
        self.assertEqual(model.coalesce([top, 0]), [(top, 0, None), (0, 1, None)])
        self.assertEqual(model.coalesce([top - 1, top]), [(top - 1, 0, 1)])


class TileTest(unittest.TestCase):
    def test_splitmix_reference_value(self):
        self.assertEqual(model.SplitMix(0).next(), 0xE220A8397B1DCDAF)

    def test_decoder_inverts_encoder(self):
        rng = random.Random(4)
        for _ in range(500):
            widths = [rng.randrange(11) for _ in range(4)]
            while sum(widths) > 28:
                widths[rng.randrange(4)] //= 2
            groups = []
            for width in widths:
                base = rng.randrange(1024)
                groups.append([(base + rng.getrandbits(width)) % 1024 for _ in range(16)])
            wrapped = any(max(group) - min(group) >= 1 << width for group, width in zip(groups, widths))
            if wrapped:
                continue
            self.assertEqual(model.decode_tile(model.encode_tile(groups)), (False, groups))

    def test_generated_tiles_fit(self):
        for address in range(0x1000, 0x1400):
            bits = model.tile_bits(address)
            widths = [(bits >> (16 * g + 10)) & 0xF for g in range(4)]
            self.assertLess(bits, 1 << (64 + 16 * sum(widths)))
            self.assertFalse(model.decode_tile(bits)[0])

    def test_overrun(self):
        address = 0x3_C000_1234
        error, groups = model.decode_tile(model.tile_bits(address))
        self.assertTrue(error)
        self.assertEqual(groups, [[0] * 16] * 4)
        self.assertFalse(model.decode_tile(model.tile_bits(address - 0x4000_0000))[0])

        too_long = model.encode_tile([[0] * 16] * 4) | (8 << 10) | (8 << 26) | (8 << 42) | (5 << 58)
        self.assertTrue(model.decode_tile(too_long)[0])
        just_fits = model.encode_tile([[0] * 16] * 4) | (8 << 10) | (8 << 26) | (8 << 42) | (4 << 58)
        self.assertFalse(model.decode_tile(just_fits)[0])

    def test_group_layout(self):
        groups = [[16 * g + i for i in range(16)] for g in range(4)]
        bits = model.encode_tile(groups)
        self.assertEqual(bits & 0x3FF, 0)
        self.assertEqual((bits >> 10) & 0xF, 4)
        self.assertEqual((bits >> 16) & 0x3FF, 16)
        self.assertEqual((bits >> 64) & 0xF, 0)
        self.assertEqual((bits >> 68) & 0xF, 1)


class RecordTest(unittest.TestCase):
    def test_pack_roundtrip(self):
        record = Record(4088, 2040, 3, 5, 1, 1, 6, 2, (-131072, 131071), (-1, 5))
        value = record.pack()
        self.assertEqual(Record.unpack(value), record)
        self.assertEqual(value & 0x1FFF, 4088)
        self.assertEqual((value >> 40) & 0x3FFFF, 0x20000)
        self.assertEqual((value >> 76) & 0x3FFFF, 0x3FFFF)

    def test_errors(self):
        config = small_config()
        self.assertEqual(model.map_record(Record(0, 0, 1, 3, use_l0=1), config), [])
        self.assertEqual(model.map_record(Record(0, 0, 3, 3, use_l0=1, reserved=1), config), [])
        self.assertEqual(model.map_record(Record(0, 0, 3, 3), config), [])
        self.assertFalse(Record(0, 0, 3, 3).error)


class MapperTest(unittest.TestCase):
    def test_top_left_clamp(self):
        config = small_config()
        luma, chroma = model.map_record(Record(0, 0, 2, 2, use_l0=1, ref_l0=3, mv_l0=(-1600, -40)), config)
        self.assertEqual(luma.tile_rows(config), [[config.pictures[3].luma_base]])
        self.assertEqual(chroma.tile_rows(config), [[config.pictures[3].chroma_base]])

    def test_luma_block(self):
        # x0 = 16 - 3 = 13 and x1 = 16 + 16 + 3 = 35, the same for y
        config = small_config()
        luma = model.map_record(Record(16, 16, 4, 4, use_l0=1), config)[0]
        self.assertEqual((list(luma.columns), list(luma.rows)), ([1, 2, 3, 4], [1, 2, 3, 4]))
        self.assertEqual(luma.lane_tiles(config, 0), [0x1000 + 64 * row + 4 for row in range(1, 5)])
        self.assertEqual(luma.lane_tiles(config, 1), [0x1000 + 64 * row + 1 for row in range(1, 5)])

    def test_luma_margin_boundary(self):
        # A 4x4 unit at the origin reaches x = 7, and one sample of motion reaches x = 8
        config = small_config()
        still = model.map_record(Record(0, 0, 2, 2, use_l0=1), config)[0]
        moved = model.map_record(Record(0, 0, 2, 2, use_l0=1, mv_l0=(16, 16)), config)[0]
        self.assertEqual((list(still.columns), list(still.rows)), ([0], [0]))
        self.assertEqual((list(moved.columns), list(moved.rows)), ([0, 1], [0, 1]))

    def test_chroma_block(self):
        # Pairs 16 + 1 - 1 = 16 to 16 + 1 + 4 + 1 = 22 give samples 32 to 45
        # Pair rows 8 - 1 - 1 = 6 to 8 - 1 + 4 + 1 = 12
        config = small_config()
        chroma = model.map_record(Record(32, 16, 3, 3, use_l0=1, ref_l0=1, mv_l0=(40, -24)), config)[1]
        self.assertEqual(chroma.plane, "chroma")
        self.assertEqual((list(chroma.columns), list(chroma.rows)), ([4, 5], [0, 1]))
        self.assertEqual(chroma.tile_rows(config), [[0x2804, 0x2805], [0x2844, 0x2845]])
        self.assertIsNone(chroma.lane_column(2))

        # Pairs 0 + 2 - 1 = 1 to 0 + 2 + 4 + 1 = 7 give samples 2 to 15
        # Pair rows 16 + 2 - 1 = 17 to 16 + 2 + 4 + 1 = 23
        chroma = model.map_record(Record(0, 32, 3, 3, use_l0=1, mv_l0=(64, 64)), config)[1]
        self.assertEqual((list(chroma.columns), list(chroma.rows)), ([0, 1], [2]))

    def test_right_edge_and_fraction(self):
        config = small_config()
        luma, chroma = model.map_record(Record(240, 0, 4, 3, use_l0=1, mv_l0=(131071, -17)), config)
        self.assertEqual((list(luma.columns), list(luma.rows)), ([31], [0, 1]))
        self.assertEqual((list(chroma.columns), list(chroma.rows)), ([31], [0]))

    def test_block_order(self):
        config = small_config()
        record = Record(32, 0, 5, 4, 1, 1, 2, 5, (0, 0), (16, 0))
        blocks = model.map_record(record, config)
        order = [(b.plane, b.list_index, b.picture) for b in blocks]
        one_sub_block = [("luma", 0, 2), ("chroma", 0, 2), ("luma", 1, 5), ("chroma", 1, 5)]
        self.assertEqual(order, one_sub_block * 2)
        self.assertLess(blocks[0].first_column, blocks[4].first_column)

    def test_region_limits(self):
        rng = random.Random(5)
        config = model.Config(7680, 4320, [Picture(0, 1 << 24, 960)] * 8)
        for _ in range(2000):
            log2_width = rng.randrange(2, 8)
            log2_height = rng.randrange(2, 8)
            x = rng.randrange(7680 >> log2_width) << log2_width
            y = rng.randrange(4320 >> log2_height) << log2_height
            mv = (rng.randint(-131072, 131071), rng.randint(-131072, 131071))
            for block in model.map_record(Record(x, y, log2_width, log2_height, 1, 0, 0, 0, mv), config):
                self.assertLessEqual(len(block.columns), 4)
                self.assertLessEqual(len(block.rows), 4 if block.plane == "luma" else 3)


class StreamTest(unittest.TestCase):
    def test_lane_order_and_last(self):
        config = small_config()
        blocks = model.map_records([Record(16, 16, 4, 4, use_l0=1), Record(0, 0, 2, 2, use_l0=1)], config)
        streams = model.lane_streams(blocks, config)
        lane1 = [group for group in streams[1] if group[0] == 0]
        self.assertEqual(len(lane1), 16)
        self.assertEqual([group[1] for group in lane1], [0] * 15 + [1])
        _, first_tile = model.tile_groups(0x1000 + 64 + 1)
        self.assertEqual([group[2] for group in lane1[:4]], [model.group_word(g) for g in first_tile])
        self.assertFalse(any(group[0] == 2 for group in streams[3]))

    def test_error_use(self):
        config = small_config()
        blocks = model.map_records([Record(16, 16, 4, 4, use_l0=1)], config)
        poisoned = blocks[0].lane_tiles(config, 2)[1]
        streams = model.lane_streams(blocks, config, {(0, poisoned)})
        errors = [group[3] for group in streams[2] if group[0] == 0]
        self.assertEqual(errors, [False] * 4 + [True] * 4 + [False] * 8)
        self.assertTrue(all(group[2] == 0 for group in streams[2][4:8]))

    def test_expect_word(self):
        self.assertEqual(model.expect_word(0x1A5, 1, 3), (0xA5 << 161) | (1 << 160) | 3)


class GeneratorTest(unittest.TestCase):
    def generate(self, folder):
        command = [sys.executable, str(MODEL / "gen_cases.py"), "--quiet", "--out", folder]
        subprocess.run(command, check=True, timeout=300)

    def test_deterministic_and_current(self):
        with tempfile.TemporaryDirectory() as first, tempfile.TemporaryDirectory() as second:
            self.generate(first)
            self.generate(second)
            names = sorted(path.relative_to(first) for path in Path(first).rglob("*.hex"))
            self.assertEqual(len(names), 14 * 10)
            for name in names:
                self.assertTrue(filecmp.cmp(Path(first) / name, Path(second) / name, shallow=False), name)
                with open(Path(first) / name) as handle:
                    self.assertEqual(handle.readline().strip(), "// Generated by model/gen_cases.py, do not edit")

            committed = MODEL.parent / "tests" / "cases"
            for name in names:
                self.assertTrue(filecmp.cmp(Path(first) / name, committed / name, shallow=False), name)


if __name__ == "__main__":
    unittest.main()
