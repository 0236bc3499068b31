import contextlib
import filecmp
import io
import pathlib
import random
import tempfile
import unittest
import zlib

import gen_cases
import lemgo_model as model

CASES_DIRECTORY = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


def reflect(value, width):
    return int(format(value, f"0{width}b")[::-1], 2)


def pattern(text):
    return [mark == "P" for mark in text]


def sample_strobes(count=520):
    strobes = [[0] * model.LANE_COUNT for _ in range(count)]
    for lane in range(model.LANE_COUNT):
        strobes[0][lane] = (0x10 + lane) << 8 | (0x80 + lane)
        strobes[1][lane] = (0x30 + lane) << 8 | (0xA0 + lane)
    return strobes


class CrcTest(unittest.TestCase):

    def test_check_value(self):
        self.assertEqual(model.crc32_bzip2(b"123456789"), 0xFC891918)

    def test_matches_reflected_crc32(self):
        rng = random.Random(7)
        for length in (0, 1, 5, 1040):
            data = bytes(rng.getrandbits(8) for _ in range(length))
            mirrored = bytes(reflect(byte, 8) for byte in data)
            self.assertEqual(model.crc32_bzip2(data), reflect(zlib.crc32(mirrored), 32))

    def test_block_crc_words(self):
        words = model.block_words(0, 1, 0, 0, bytes(range(256)) * 4)
        crc = model.crc32_bzip2(model.words_to_bytes(words[:520]))
        self.assertEqual(words[520:], [crc >> 16, crc & 0xFFFF])
        self.assertEqual(model.words_to_bytes([0x1234]), b"\x12\x34")


class ByteMapTest(unittest.TestCase):

    # channel 1 of each mode, lane words of strobe 0 are 0x1X8X and of strobe 1 0x3XAX
    EXAMPLES = {
        0b000: (0xA510, [0x1181, 0x31A1]),
        0b100: (0xA512, [0x1181, 0x31A1]),
        0b001: (0xA514, [0x1213, 0x8283, 0x3233, 0xA2A3]),
        0b101: (0xA516, [0x1213, 0x8283, 0x3233, 0xA2A3]),
        0b010: (0xA518, [0x1415, 0x1617, 0x8485, 0x8687, 0x3435, 0x3637, 0xA4A5, 0xA6A7]),
        0b110: (0xA51A, [0x1415, 0x1617, 0x8485, 0x8687, 0x3435, 0x3637, 0xA4A5, 0xA6A7]),
    }

    SAMPLES_24 = {
        0b100: [0x118131, 0xA10000],
        0b101: [0x121382, 0x833233, 0xA2A300],
        0b110: [0x141516, 0x178485, 0x868734, 0x353637, 0xA4A5A6],
    }

    def test_six_modes(self):
        strobes = sample_strobes()
        for mode, (sync_word, payload) in self.EXAMPLES.items():
            with self.subTest(mode=mode):
                block = model.channel_blocks(mode, strobes, 1, 1)[0]
                wide = mode >> 2
                self.assertEqual(len(block), model.BLOCK_WORDS)
                self.assertEqual(block[0], sync_word)
                self.assertEqual(block[1], 0)
                self.assertEqual(block[5:8], [0, 1023 if wide else 1024, 0])
                self.assertEqual(block[8:8 + len(payload)], payload)

    def test_24_bit_samples(self):
        strobes = sample_strobes()
        lanes_of = {0b100: 1, 0b101: 2, 0b110: 4}
        for mode, samples in self.SAMPLES_24.items():
            with self.subTest(mode=mode):
                stream = model.channel_stream(strobes, 1, lanes_of[mode])
                found = [int.from_bytes(stream[index:index + 3], "big") for index in range(0, 3 * len(samples), 3)]
                self.assertEqual(found, samples)

    def test_strobe_table(self):
        words = [(0x10 + lane) << 8 | (0x80 + lane) for lane in range(model.LANE_COUNT)]
        self.assertEqual(model.strobe_bytes(words, 3, 4), [0x1C, 0x1D, 0x1E, 0x1F, 0x8C, 0x8D, 0x8E, 0x8F])
        self.assertEqual(model.strobe_bytes(words, 7, 2), [0x1E, 0x1F, 0x8E, 0x8F])
        self.assertEqual(model.strobe_bytes(words, 15, 1), [0x1F, 0x8F])

    def test_header_fields(self):
        words = model.header_words(15, 4, 1, 0x12345, 0x0123456789AB, 0x10002, 1023)
        self.assertEqual(words, [0xA5FA, 0x2345, 0x0123, 0x4567, 0x89AB, 0x0002, 0x03FF, 0])
        self.assertEqual(model.mode_fields(3), (4, 0))


class BlockBoundaryTest(unittest.TestCase):

    def test_lane_word_in_two_blocks(self):
        strobes = [[0] * model.LANE_COUNT for _ in range(1026)]
        strobes[511][0] = 0xBEEF
        strobes[512][0] = 0x1234
        first, second = model.channel_blocks(0b100, strobes, 0, 2)
        self.assertEqual(first[519], 0xBE00)
        self.assertEqual(first[6], 0x03FF)
        self.assertEqual(second[8:10], [0xEF12, 0x3400])
        self.assertEqual(second[1], 1)

    def test_straddling_words(self):
        self.assertEqual(model.straddling_lane_words(512, 1, 1), [(511, 0, 0)])
        self.assertEqual(model.straddling_lane_words(256, 2, 1), [(255, 1, 0)])
        self.assertEqual(model.straddling_lane_words(128, 4, 1), [(127, 3, 0)])
        self.assertEqual(model.straddling_lane_words(1024, 2, 0), [])

    def test_short_stream_refused(self):
        with self.assertRaises(ValueError):
            model.channel_blocks(0, [[0] * model.LANE_COUNT] * 511, 0, 1)


class EyeRuleTest(unittest.TestCase):

    # bits of a whole scan over every tap, with a pattern's length to spare
    SCAN_BITS = model.LANE_TAPS * 2 * (model.SETTLE_CYCLES + model.COMPARE_CYCLES) + 8 * model.PATTERN_BITS

    def test_first_complete_eye(self):
        passing = pattern("PPPFPPPPPF" + "P" * 44)
        self.assertEqual(model.choose_tap(passing), (6, False))

    def test_short_eye_is_not_complete(self):
        passing = pattern("FPPPF" + "PPPPPF" + "P" * 43)
        self.assertEqual(model.choose_tap(passing), (7, False))

    def test_widest_run_at_last_tap(self):
        passing = pattern("P" * 10 + "FFF" + "P" * 41)
        self.assertEqual(model.choose_tap(passing), (4, False))
        passing = pattern("P" * 7 + "FFF" + "P" * 44)
        self.assertEqual(model.choose_tap(passing), (31, False))

    def test_widest_run_at_tap_zero(self):
        passing = pattern("P" * 30 + "FF" + "P" * 22)
        self.assertEqual(model.choose_tap(passing), (14, False))
        passing = pattern("P" * 7 + "F" + "PPP" + "F" * 45)
        self.assertEqual(model.choose_tap(passing), (3, False))

    def test_equal_runs_take_the_earlier(self):
        passing = pattern("P" * 20 + "F" * 14 + "P" * 20)
        self.assertEqual(model.choose_tap(passing), (9, False))

    def test_eye_cut_by_tap_zero_of_eight_taps(self):
        passing = pattern("P" * 8 + "F" + "PPPPP" + "F" * 42)
        self.assertEqual(model.choose_tap(passing), (3, False))

    def test_eye_cut_by_tap_zero_of_seven_taps(self):
        passing = pattern("P" * 7 + "F" + "PPPPPP" + "F" * 42)
        self.assertEqual(model.choose_tap(passing), (10, False))

    def test_even_run_takes_earlier_middle(self):
        passing = pattern("FF" + "PPPPPP" + "F" * 48)
        self.assertEqual(model.choose_tap(passing), (4, False))

    def test_equal_widest_runs(self):
        passing = pattern("P" * 6 + "F" * 20 + "PPP" + "F" * 21 + "P" * 6)
        self.assertEqual(model.passing_runs(passing), [(0, 6), (26, 3), (50, 6)])
        self.assertEqual(model.choose_tap(passing), (2, False))

    def test_only_short_runs(self):
        passing = pattern("F" + "PPP" + "F" * 50)
        self.assertEqual(model.choose_tap(passing), (2, False))

    def test_no_passing_tap(self):
        self.assertEqual(model.choose_tap([False] * model.LANE_TAPS), (0, True))

    def test_no_passing_tap_in_scan(self):
        scan = model.eye_scan(0, model.BIT_PS // 2, model.CELL_PS["slow"])
        self.assertFalse(any(scan["passing"]))
        self.assertEqual((scan["tap"], scan["error"], scan["delay_ps"]), (0, True, model.tap_delay_ps(0, 620)))

    def test_band_rule_fast_corner(self):
        scan = model.eye_scan(0, 300, model.CELL_PS["fast"])
        failing = [tap for tap, passes in enumerate(scan["passing"]) if not passes]
        self.assertEqual(failing, [36, 37, 38])
        self.assertEqual((scan["tap"], scan["delay_ps"], scan["margin_ps"]), (17, 7424, 4776))

    def test_band_rule_slow_corner(self):
        scan = model.eye_scan(-2000, 300, model.CELL_PS["slow"])
        failing = [tap for tap, passes in enumerate(scan["passing"]) if not passes]
        self.assertEqual(failing, [11, 32, 52])
        self.assertEqual(scan["tap"], 5)

    def test_tap_delay(self):
        self.assertEqual(model.tap_delay_ps(0, 256), 3072)
        self.assertEqual(model.tap_delay_ps(55, 620), 41540)
        self.assertEqual(model.tap_delay_ps(0, 620, 1.2), 8928)

    def test_bit_level_scan_agrees(self):
        rng = random.Random(3)
        for corner, offset in (("fast", -2000), ("fast", 5000), ("slow", 2200)):
            with self.subTest(corner=corner, offset=offset):
                cell = model.CELL_PS[corner]
                waveform = model.training_waveform(5, offset, 300, rng, self.SCAN_BITS)
                scanned = model.scan_waveform(waveform, cell, 96)
                rule = model.passing_taps(offset, 300, cell)
                self.assertFalse(any(expected and not seen for expected, seen in zip(rule, scanned)))
                self.assertLessEqual(abs(model.choose_tap(scanned)[0] - model.choose_tap(rule)[0]), 2)

    def test_hidden_band(self):
        self.assertEqual(model.hidden_bands(-1970, 300, model.CELL_PS["slow"]), [(26670, 27270)])

    def test_snapshot_change_bounds_a_run(self):
        passing = pattern("P" * 54)
        snapshots = [0] * 10 + [1] * 20 + [2] * 24
        self.assertEqual(model.passing_runs(passing, snapshots), [(0, 10), (10, 20), (30, 24)])
        self.assertEqual(model.choose_tap(passing, snapshots), (4, False))
        self.assertEqual(model.choose_tap(passing), (26, False))

    def test_short_run_between_snapshot_changes(self):
        passing = pattern("P" * 54)
        snapshots = [0] * 5 + [1] * 3 + [2] * 46
        self.assertEqual(model.passing_runs(passing, snapshots), [(0, 5), (5, 3), (8, 46)])
        self.assertEqual(model.choose_tap(passing, snapshots), (30, False))

    def test_zero_width_band_splits_eyes(self):
        cell = model.CELL_PS["slow"]
        self.assertTrue(model.hidden_bands(0, 0, cell))
        scan = model.eye_scan(0, 0, cell)
        self.assertTrue(all(scan["passing"]))
        self.assertEqual(model.passing_runs(scan["passing"], scan["snapshots"]), [(0, 9), (9, 20), (29, 20), (49, 7)])
        self.assertEqual((scan["tap"], scan["margin_ps"]), (4, 2580))

    def test_hidden_band_bounds_the_eye(self):
        scan = model.eye_scan(-1970, 300, model.CELL_PS["slow"])
        self.assertEqual(model.passing_runs(scan["passing"], scan["snapshots"]), [(0, 11), (12, 20), (32, 20), (53, 3)])
        self.assertEqual(scan["tap"], 5)
        self.assertGreaterEqual(scan["margin_ps"], 500)
        self.assertNotEqual(scan["snapshots"][31], scan["snapshots"][32])

    def test_bit_level_snapshot(self):
        cell = model.CELL_PS["slow"]
        waveform = model.training_waveform(17, -1970, 300, random.Random(5), self.SCAN_BITS)
        passing, snapshots = model.scan_lane(waveform, cell, 96)
        self.assertTrue(passing[30] and passing[31] and passing[32])
        self.assertEqual(snapshots[30], snapshots[31])
        rotated = snapshots[31] >> 1 | (snapshots[31] & 1) << (model.PATTERN_BITS - 1)
        self.assertEqual(snapshots[32], rotated)
        tap = model.choose_tap(passing, snapshots)[0]
        self.assertLessEqual(abs(tap - model.eye_scan(-1970, 300, cell)["tap"]), 2)
        self.assertGreaterEqual(model.tap_margin_ps(model.tap_delay_ps(tap, cell), -1970, 300), 500)

    def test_bit_level_scan_with_snapshots_agrees(self):
        rng = random.Random(9)
        for corner, offset in (("slow", -1970), ("slow", 3600), ("slow", 1733), ("fast", 2200)):
            with self.subTest(corner=corner, offset=offset):
                cell = model.CELL_PS[corner]
                waveform = model.training_waveform(rng.randrange(model.PATTERN_BITS), offset, 300, rng, self.SCAN_BITS)
                tap = model.choose_tap(*model.scan_lane(waveform, cell, 96))[0]
                self.assertLessEqual(abs(tap - model.eye_scan(offset, 300, cell)["tap"]), 2)


class EdgeModelTest(unittest.TestCase):

    PADS = (100, 700, 150, 750)

    def test_grid_sampling(self):
        delays = model.LineDelays(618, 646)
        self.assertEqual(delays.tick_ps(), 618)
        self.assertEqual(delays.sampling(0, False), (-12 * 618, -12 * 618))
        # the slower edge needs 12 x 646 / 618 ticks, 12.54, rounded each way
        self.assertEqual(delays.sampling(0, True), (-13 * 618, -12 * 618))
        self.assertEqual(model.LineDelays(618, 646, grid=False).sampling(0, False), (-12 * 618, -11 * 618))

    def test_scale_and_rounding(self):
        self.assertEqual(model.temperature_scale_ppm(125, 125), 1_000_000)
        self.assertEqual(model.temperature_scale_ppm(-40, 125), 802_000)
        self.assertEqual(model.LineDelays(618, 646, 802_000).cell_ps(False), 496)
        self.assertEqual((model.sv_divide(-7, 2), model.sv_divide(7, 2)), (-3, 3))

    def test_pads_move_the_bands(self):
        bands = model.edge_bands((0, 600), self.PADS)
        self.assertEqual(bands, [(-50, 550), (550, 1150), (-650, -50), (-50, 550)])

    def test_band_classes(self):
        self.assertEqual(model.band_class((0, 600), -12_200, -12_200), 1)
        self.assertEqual(model.band_class((0, 600), -12_450, -12_450), 2)
        self.assertEqual(model.band_class((0, 600), -6_000, -6_000), 0)

    def test_clock_pad_splits_a_clean_band(self):
        # sampling between the two clock edges' copies of a clean band reads two bits
        taps = model.edge_taps(model.edge_bands((1000, 1000), (0, 0, 0, 600)), model.LineDelays(625, 625))
        mixed = [tap for tap, (_, _, same_bit, _) in enumerate(taps) if not same_bit]
        self.assertEqual(mixed, [7, 27, 47])

    def test_pads_narrow_the_margin(self):
        delays = model.LineDelays(618, 646)
        without = model.edge_scan((-300, 300), (0, 0, 0, 0), delays)
        with_pads = model.edge_scan((-300, 300), self.PADS, delays)
        self.assertLess(with_pads["margin_ps"], without["margin_ps"])
        self.assertLessEqual(without["tap"] - with_pads["tap"], 1)

    def test_later_middle_of_an_even_run(self):
        self.assertEqual(model.choose_tap(pattern("..PPPP..."))[0], 3)
        self.assertEqual(model.choose_tap(pattern("..PPPP..."), centre=model.later_middle)[0], 4)


class TrainingTest(unittest.TestCase):

    def test_pattern_windows(self):
        bits = model.word_bits(model.TRAINING_WORDS * 2)
        for start in range(model.PATTERN_BITS):
            window = int("".join(map(str, bits[start:start + 16])), 2)
            distance = min(bin(window ^ word).count("1") for word in model.TRAINING_WORDS)
            if start % 16:
                self.assertGreaterEqual(distance, 4, start)
            else:
                self.assertEqual(distance, 0)

    def test_alignment_with_a_late_lane(self):
        found = [model.search_slip(latency, 0) for latency in (1, 1, 1, 2)]
        self.assertEqual(found, [(0, 2), (0, 2), (0, 2), (15, 1)])
        reference, slips, error = model.align_channel([index for _, index in found], [slip for slip, _ in found])
        self.assertEqual((reference, slips, error), (1, [16, 16, 16, 15], False))
        words = {model.delivered_word(latency, slip, 0, 4) for latency, slip in zip((1, 1, 1, 2), slips)}
        self.assertEqual(len(words), 1)

    def test_alignment_wraps_modulo_three(self):
        self.assertEqual(model.align_channel([2, 0], [15, 1]), (2, [15, 17], False))
        self.assertEqual(model.align_channel([0, 1, 2, 0], [1, 2, 3, 4])[2], True)

    def test_reference_precedes_the_other(self):
        for index in range(model.FRAME_WORDS):
            following = (index + 1) % model.FRAME_WORDS
            with self.subTest(index=index):
                self.assertEqual(model.align_channel([following, index], [1, 15]), (index, [17, 15], False))

    def test_bit_level_alignment(self):
        rng = random.Random(11)
        offsets = (-2000, -1067, 800, 5000)
        cell = model.CELL_PS["slow"]
        results, channels = model.train_lanes(offsets, 300, cell, 4, 0)
        self.assertEqual([lane["slip"] for lane in results], [0, 0, 15, 15])
        self.assertEqual(channels[0]["slips"], [16, 16, 15, 15])

        waveforms = [model.training_waveform(0, offset, 300, rng, 2000) for offset in offsets]
        for waveform, lane, slip in zip(waveforms, results, channels[0]["slips"]):
            self.assertEqual(model.search_slip_waveform(waveform, lane["delay_ps"], 10), lane["slip"])
            self.assertEqual(model.word_index_waveform(waveform, lane["delay_ps"], lane["slip"], 30), lane["index"])
            word = model.captured_word(waveform, 33, slip, lane["delay_ps"])
            frame_word = (33 + channels[0]["words"][0]) % model.FRAME_WORDS
            self.assertEqual(word, model.TRAINING_WORDS[frame_word])

    def test_capture_start(self):
        training = [[model.TRAINING_WORDS[strobe % 3]] * model.LANE_COUNT for strobe in range(9)]
        skipped = [[model.T0] * model.LANE_COUNT, [1] * model.LANE_COUNT, [2] * model.LANE_COUNT]
        data = [[0x1111] * model.LANE_COUNT for _ in range(3)]
        strobes = training + skipped + data
        self.assertEqual(model.first_captured_strobe(strobes, 0, 2, 0), 12)
        strobes[9][1] = 0x0001
        self.assertEqual(model.first_captured_strobe(strobes, 0, 2, 0), 9)
        self.assertEqual(model.first_captured_strobe(strobes, 1, 2, 0), 12)


class OverflowTest(unittest.TestCase):

    def test_rewind_without_takes(self):
        result = model.ring_overflow(512, 6, [])
        self.assertEqual(result["lost_blocks"], [3, 4, 5])
        self.assertEqual(result["lost_count"], 3)
        self.assertEqual(result["waiting"], [(0, 0), (1, 0), (2, 0)])

    def test_rewind_then_take(self):
        result = model.ring_overflow(512, 6, [700])
        self.assertEqual(result["lost_blocks"], [3, 4])
        self.assertEqual(result["sent"], [(0, 0, 0)])
        self.assertEqual(result["waiting"], [(1, 0), (2, 0), (5, 2)])

    def test_tag_finds_ring_full(self):
        result = model.ring_overflow(4 * 129, 6, [600])
        self.assertEqual(result["lost_blocks"], [4])
        self.assertEqual(result["waiting"], [(1, 0), (2, 0), (3, 0), (5, 1)])

    def test_lossless_stall(self):
        for lanes in (1, 2, 4):
            with self.subTest(lanes=lanes):
                ring = model.ring_words(lanes)
                start = 2 * model.RING_BLOCK_WORDS
                blocks = 2 + ring // model.RING_BLOCK_WORDS + 3
                kept = model.ring_overflow(ring, blocks, model.stall_takes(blocks, start, start + ring))
                lost = model.ring_overflow(ring, blocks, model.stall_takes(blocks, start, start + ring + 1))
                self.assertEqual(kept["lost_blocks"], [])
                self.assertEqual(len(lost["lost_blocks"]), 1)
                tags = -(-ring // model.RING_BLOCK_WORDS)
                payload_bytes = (ring - tags) * 8 * model.channel_count(lanes)
                self.assertEqual(payload_bytes, 65024)

    def test_time_per_waiting_block(self):
        times = [round(model.block_delivery_ns(lanes) / 1000) for lanes in (1, 2, 4)]
        self.assertEqual(times, [102, 51, 26])
        self.assertEqual(model.block_delivery_ns(1), 102400)

    def test_sequence_counts_sent_blocks(self):
        takes = model.stall_takes(12, 300, 1200)
        result = model.ring_overflow(512, 12, takes)
        self.assertTrue(result["lost_blocks"])
        self.assertEqual([sequence for _, sequence, _ in result["sent"]], list(range(len(result["sent"]))))
        counts = [lost for _, _, lost in result["sent"]]
        self.assertEqual(counts, sorted(counts))


class CaseFilesTest(unittest.TestCase):

    def test_cases_match_generator(self):
        with tempfile.TemporaryDirectory() as scratch:
            with contextlib.redirect_stdout(io.StringIO()):
                gen_cases.main(["--output", scratch])
            names = [name for name, _, _ in gen_cases.CASES]
            for name in names:
                for file in ("params.hex", "lanes.hex", "expected.hex"):
                    with self.subTest(case=name, file=file):
                        committed = CASES_DIRECTORY / name / file
                        self.assertTrue(committed.exists(), committed)
                        self.assertTrue(filecmp.cmp(committed, pathlib.Path(scratch) / name / file, shallow=False))
            for file in gen_cases.EYE_FILES + (gen_cases.PADS_FILE,):
                with self.subTest(file=file):
                    self.assertTrue(filecmp.cmp(CASES_DIRECTORY / file, pathlib.Path(scratch) / file, shallow=False))

    def test_case_shape(self):
        for name, lanes, wide in gen_cases.CASES:
            with self.subTest(case=name):
                mode, strobe_count, channels, blocks = model.read_hex(CASES_DIRECTORY / name / "params.hex")
                strobes = model.read_lanes(CASES_DIRECTORY / name / "lanes.hex")
                expected = model.read_hex(CASES_DIRECTORY / name / "expected.hex")
                self.assertEqual(mode, wide << 2 | model.lanes_code(lanes))
                self.assertEqual(len(strobes), strobe_count)
                self.assertEqual(len(expected), channels * blocks * 520)
                self.assertNotIn(model.T0, strobes[0])
                self.assertGreaterEqual(strobe_count * 2 * lanes, blocks * model.block_stream_bytes(wide) + 6 * lanes)

    def test_eye_offsets(self):
        offsets = [value - 0x10000 if value & 0x8000 else value
                   for value in model.read_hex(CASES_DIRECTORY / "eye_offsets.hex")]
        self.assertEqual((offsets[0], offsets[3], min(offsets), max(offsets)), (-2000, 5000, -2000, 5000))
        for corner in gen_cases.EYE_CORNERS:
            self.assertEqual(len(model.read_hex(CASES_DIRECTORY / f"eye_taps_{corner}.hex")), 32)
        self.assertEqual(len(model.read_hex(CASES_DIRECTORY / "late_taps.hex")), 32)
        self.assertEqual(len(model.read_hex(CASES_DIRECTORY / "drift_taps.hex")), 2 * len(gen_cases.DRIFT_TEMPERATURES))

    def test_pad_edges(self):
        values = model.read_hex(CASES_DIRECTORY / gen_cases.PADS_FILE)
        self.assertEqual(len(values), 12)
        for corner in gen_cases.PAD_CORNERS:
            data_rise, data_fall, clock_rise, clock_fall = gen_cases.read_pads(CASES_DIRECTORY / gen_cases.PADS_FILE, corner)
            with self.subTest(corner=corner):
                self.assertLess(data_rise, data_fall)
                self.assertLess(clock_rise, clock_fall)

    def test_wrong_rule_moves_a_tap(self):
        with tempfile.TemporaryDirectory() as scratch:
            with contextlib.redirect_stdout(io.StringIO()):
                gen_cases.main(["--output", scratch, "--later-middle"])
            self.assertFalse(filecmp.cmp(CASES_DIRECTORY / "eye_taps_fast.hex", pathlib.Path(scratch) / "eye_taps_fast.hex",
                                         shallow=False))


if __name__ == "__main__":
    unittest.main()
