import argparse
import bisect
import collections
import math
import random
import sys

T0 = 0x22ED
T1 = 0xD3A9
T2 = 0x6473
TRAINING_WORDS = (T0, T1, T2)
FRAME_WORDS = 3
WORD_BITS = 16

LANE_COUNT = 16
LANE_TAPS = 56
LEAD_CELLS = 11
BIT_PS = 12500
WORD_NS = 200
CELL_PS = {"fast": 256, "slow": 620}
MINIMUM_EYE_TAPS = 4
CUT_TAPS = 8
SETTLE_CYCLES = 32
COMPARE_CYCLES = 96
PATTERN_BITS = FRAME_WORDS * WORD_BITS
SLIP_STEPS = 16
EDGES_PER_STROBE = 16

SYNC_CODE = 0xA5
HEADER_WORDS = 8
PAYLOAD_WORDS = 512
BLOCK_WORDS = 522
PAYLOAD_BYTES = 2 * PAYLOAD_WORDS
RING_BLOCK_WORDS = 129
TOTAL_RING_WORDS = 8192
COUNTER_MASK = 0xFFFF


# modes and byte map

def mode_fields(mode):
    lanes = {0: 1, 1: 2, 2: 4, 3: 4}[mode & 3]
    wide = (mode >> 2) & 1
    return lanes, wide


def lanes_code(lanes):
    return {1: 0, 2: 1, 4: 2}[lanes]


def channel_count(lanes):
    return LANE_COUNT // lanes


def ring_words(lanes):
    return TOTAL_RING_WORDS // channel_count(lanes)


def block_stream_bytes(wide):
    return PAYLOAD_BYTES - 1 if wide else PAYLOAD_BYTES


def block_delivery_ns(lanes, stream_bytes=PAYLOAD_BYTES):
    # two stream bytes per lane word
    return stream_bytes * WORD_NS // (2 * lanes)


def strobe_bytes(lane_words, channel, lanes):
    result = []
    for position in range(2 * lanes):
        word = lane_words[channel * lanes + position % lanes]
        byte_index = position // lanes
        result.append((word >> (8 * (1 - byte_index))) & 0xFF)
    return result


def channel_stream(strobes, channel, lanes):
    stream = bytearray()
    for lane_words in strobes:
        stream.extend(strobe_bytes(lane_words, channel, lanes))
    return bytes(stream)


def block_bytes(stream, block, wide):
    size = block_stream_bytes(wide)
    start = block * size
    if start + size > len(stream):
        raise ValueError(f"stream holds {len(stream)} bytes, block {block} needs {start + size}")
    return stream[start:start + size]


def straddling_lane_words(strobe_count, lanes, wide):
    size = block_stream_bytes(wide)
    found = []
    for strobe in range(strobe_count):
        for lane in range(lanes):
            high = strobe * 2 * lanes + lane
            low = high + lanes
            if high // size != low // size:
                found.append((strobe, lane, high // size))
    return found


# block format

def crc32_bzip2(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte << 24
        for _ in range(8):
            if crc & 0x80000000:
                crc = ((crc << 1) ^ 0x04C11DB7) & 0xFFFFFFFF
            else:
                crc = (crc << 1) & 0xFFFFFFFF
    return crc ^ 0xFFFFFFFF


def words_to_bytes(words):
    data = bytearray()
    for word in words:
        data.append(word >> 8)
        data.append(word & 0xFF)
    return bytes(data)


def header_words(channel, lanes, wide, sequence, timestamp, lost, stream_length):
    return [
        SYNC_CODE << 8 | channel << 4 | lanes_code(lanes) << 2 | wide << 1,
        sequence & COUNTER_MASK,
        (timestamp >> 32) & 0xFFFF,
        (timestamp >> 16) & 0xFFFF,
        timestamp & 0xFFFF,
        lost & COUNTER_MASK,
        stream_length,
        0,
    ]


def payload_words(stream_bytes):
    padded = bytes(stream_bytes) + bytes(PAYLOAD_BYTES - len(stream_bytes))
    return [padded[index] << 8 | padded[index + 1] for index in range(0, PAYLOAD_BYTES, 2)]


def block_words(channel, lanes, wide, sequence, stream_bytes, timestamp=0, lost=0):
    words = header_words(channel, lanes, wide, sequence, timestamp, lost, len(stream_bytes))
    words += payload_words(stream_bytes)
    crc = crc32_bzip2(words_to_bytes(words))
    return words + [crc >> 16, crc & 0xFFFF]


def ring_block(stream_bytes, timestamp=0, lost=0):
    padded = bytes(stream_bytes) + bytes(PAYLOAD_BYTES - len(stream_bytes))
    tag = (lost & COUNTER_MASK) << 48 | (timestamp & ((1 << 48) - 1))
    payload = [int.from_bytes(padded[index:index + 8], "big") for index in range(0, PAYLOAD_BYTES, 8)]
    return [tag] + payload


def channel_blocks(mode, strobes, channel, block_count, timestamps=None, lost_counts=None):
    lanes, wide = mode_fields(mode)
    stream = channel_stream(strobes, channel, lanes)
    blocks = []
    for block in range(block_count):
        timestamp = timestamps[block] if timestamps else 0
        lost = lost_counts[block] if lost_counts else 0
        blocks.append(block_words(channel, lanes, wide, block, block_bytes(stream, block, wide), timestamp, lost))
    return blocks


def expected_blocks(mode, strobes, block_count):
    lanes, _ = mode_fields(mode)
    return [channel_blocks(mode, strobes, channel, block_count) for channel in range(channel_count(lanes))]


# capture start

def first_captured_strobe(strobes, channel, lanes, frame_residue, start=0):
    for strobe in range(start, len(strobes)):
        if strobe % FRAME_WORDS != frame_residue:
            continue
        lane_words = strobes[strobe][channel * lanes:(channel + 1) * lanes]
        if any(word != T0 for word in lane_words):
            return strobe
    return None


# delay line and eye scan

def tap_delay_ps(tap, cell_ps, scale=1.0, extra_ps=0):
    return round((LEAD_CELLS + tap + 1) * cell_ps * scale) + extra_ps


def transition_distance_ps(delay_ps, offset_ps):
    phase = (-delay_ps - offset_ps) % BIT_PS
    return min(phase, BIT_PS - phase)


def tap_margin_ps(delay_ps, offset_ps, jitter_ps):
    return transition_distance_ps(delay_ps, offset_ps) - jitter_ps


def passing_taps(offset_ps, jitter_ps, cell_ps, scale=1.0, extra_ps=0):
    return [tap_margin_ps(tap_delay_ps(tap, cell_ps, scale, extra_ps), offset_ps, jitter_ps) > 0
            for tap in range(LANE_TAPS)]


def sampled_bits(offset_ps, cell_ps, scale=1.0, extra_ps=0):
    # the sampled bit stands for the snapshot
    return [latency_bits(tap_delay_ps(tap, cell_ps, scale, extra_ps), offset_ps) for tap in range(LANE_TAPS)]


def passing_runs(passing, snapshots=None):
    runs = []
    start = None
    previous = None
    for tap, passes in enumerate(list(passing) + [False]):
        snapshot = snapshots[tap] if passes and snapshots is not None else None
        if start is not None and (not passes or snapshot != previous):
            runs.append((start, tap - start))
            start = None
        if passes:
            if start is None:
                start = tap
            previous = snapshot
    return runs


def earlier_middle(first, length):
    return first + (length - 1) // 2


def later_middle(first, length):
    return first + length // 2


def choose_tap(passing, snapshots=None, centre=earlier_middle):
    last = len(passing) - 1
    runs = passing_runs(passing, snapshots)
    if not runs:
        return 0, True

    # first usable run, a complete eye or an eye cut by tap 0
    for first, length in runs:
        if first + length - 1 == last:
            continue
        if length >= (CUT_TAPS if first == 0 else MINIMUM_EYE_TAPS):
            return centre(first, length), False

    first, length = max(runs, key=lambda run: (run[1], -run[0]))
    return centre(first, length), False


def eye_scan(offset_ps, jitter_ps, cell_ps, scale=1.0, extra_ps=0):
    passing = passing_taps(offset_ps, jitter_ps, cell_ps, scale, extra_ps)
    snapshots = sampled_bits(offset_ps, cell_ps, scale, extra_ps)
    tap, error = choose_tap(passing, snapshots)
    delay = tap_delay_ps(tap, cell_ps, scale, extra_ps)
    return {
        "passing": passing,
        "snapshots": snapshots,
        "tap": tap,
        "error": error,
        "delay_ps": delay,
        "margin_ps": tap_margin_ps(delay, offset_ps, jitter_ps),
    }


def hidden_bands(offset_ps, jitter_ps, cell_ps, scale=1.0, extra_ps=0):
    delays = [tap_delay_ps(tap, cell_ps, scale, extra_ps) for tap in range(LANE_TAPS)]
    hidden = []
    centre = -offset_ps % BIT_PS
    while centre - jitter_ps <= delays[-1]:
        low, high = centre - jitter_ps, centre + jitter_ps
        if delays[0] < low and high < delays[-1] and not any(low <= delay <= high for delay in delays):
            hidden.append((low, high))
        centre += BIT_PS
    return hidden


# eye scan with two edges on the tick grid of the testbench's delay cells
# The cells delay a rising and a falling input by their own Liberty figures
# and move on a common tick of the faster edge's delay. The pads delay each
# data edge and each lane clock edge by their own figures too, so a band of
# transitions reaches the capture registers in four kinds: data rising or
# falling (bit 0 of the kind) against the rising or the falling lane clock
# edge (bit 1).

LIBERTY_CELL_PS = {"fast": (265, 272), "typ": (390, 404), "slow": (618, 646)}
CORNER_C = {"fast": -40, "typ": 25, "slow": 125}
WINDOW_PS = (-2000, 5000)
SURE_PS = 100
EDGE_KINDS = 4


def sv_divide(value, divisor):
    # integer division as SystemVerilog does it, toward zero
    quotient = abs(value) // abs(divisor)
    return quotient if (value >= 0) == (divisor > 0) else -quotient


def temperature_scale_ppm(celsius, corner_c, per_k_pct=0.12, scale_pct=100):
    scale = 10_000.0 * scale_pct * (1.0 + per_k_pct / 100.0 * (celsius - corner_c))
    return int(math.floor(scale + 0.5))


class LineDelays:

    def __init__(self, rise_ps, fall_ps, scale_ppm=1_000_000, grid=True):
        self.rise_ps = rise_ps
        self.fall_ps = fall_ps
        self.scale_ppm = scale_ppm
        self.grid = grid

    def cell_ps(self, falling):
        delay = self.fall_ps if falling else self.rise_ps
        return (delay * self.scale_ppm + 500_000) // 1_000_000

    def edge_is_slow(self, falling):
        return self.fall_ps > self.rise_ps if falling else self.rise_ps > self.fall_ps

    def tick_ps(self):
        return self.cell_ps(self.fall_ps < self.rise_ps)

    def slow_ticks(self, cells, round_up):
        fast = min(self.rise_ps, self.fall_ps)
        slow = max(self.rise_ps, self.fall_ps)
        return (cells * slow + fast - 1) // fast if round_up else cells * slow // fast

    def sampling(self, tap, falling):
        # earliest and latest sampling instant of one edge at a tap, in ps from the capture edge
        cells = LEAD_CELLS + 1 + tap
        tick = self.tick_ps()
        if not self.edge_is_slow(falling):
            early = -cells * tick
            return early, early if self.grid else early + tick
        early = -self.slow_ticks(cells, True) * tick
        return early, -self.slow_ticks(cells if self.grid else cells - 1, False) * tick


def lane_band(offset_ps, jitter_ps):
    return max(offset_ps - jitter_ps, WINDOW_PS[0]), min(offset_ps + jitter_ps, WINDOW_PS[1])


def edge_bands(band, pads):
    # pads: data rising, data falling, clock rising, clock falling, in ps
    return [(band[0] + pads[kind % 2] - pads[2 + kind // 2], band[1] + pads[kind % 2] - pads[2 + kind // 2])
            for kind in range(EDGE_KINDS)]


def band_distance(band, early, late):
    shift = (early // BIT_PS) * BIT_PS
    low, high = early - shift, late - shift
    gap_before = gap_after = 1_000_000
    meets = False
    for repeat in range(-1, 3):
        band_low, band_high = band[0] + BIT_PS * repeat, band[1] + BIT_PS * repeat
        if low <= band_high and high >= band_low:
            meets = True
        if band_high < low:
            gap_before = min(gap_before, low - band_high)
        if band_low > high:
            gap_after = min(gap_after, band_low - high)
    if meets:
        return True, 0, 0
    return False, gap_before, gap_after


def band_class(band, early, late):
    # 1 inside the band, 0 outside it, each by SURE_PS or more, and 2 unsure
    meets, gap_before, gap_after = band_distance(band, early, late)
    if not meets:
        return 0 if gap_before >= SURE_PS and gap_after >= SURE_PS else 2
    for repeat in range(-2, 3):
        period = early // BIT_PS + repeat
        if early - (band[0] + BIT_PS * period) >= SURE_PS and band[1] + BIT_PS * period - late >= SURE_PS:
            return 1
    return 2


def edge_taps(bands, delays):
    # per tap: sure pass, sure fail, and the sampled bit if all kinds agree on it
    taps = []
    for tap in range(LANE_TAPS):
        classes = []
        bits = []
        for kind, band in enumerate(bands):
            early, late = delays.sampling(tap, kind % 2)
            classes.append(band_class(band, early, late))
            bits.append((sv_divide(early + late, 2) - band[0]) // BIT_PS)
        same_bit = all(bit == bits[0] for bit in bits)
        taps.append((all(found == 0 for found in classes), any(found == 1 for found in classes), same_bit, bits[0]))
    return taps


def edge_choice(bands, delays, optimistic=False, centre=earlier_middle):
    taps = edge_taps(bands, delays)
    passing = [(not sure_fail if optimistic else sure_pass) and same_bit for sure_pass, sure_fail, same_bit, _ in taps]
    return choose_tap(passing, [bit for _, _, _, bit in taps], centre)[0]


def edge_margin_ps(bands, delays, tap):
    worst = 1_000_000
    for kind, band in enumerate(bands):
        _, gap_before, gap_after = band_distance(band, *delays.sampling(tap, kind % 2))
        worst = min(worst, gap_before, gap_after)
    return worst


def edge_scan(band, pads, delays, centre=earlier_middle):
    bands = edge_bands(band, pads)
    tap = edge_choice(bands, delays, False, centre)
    return {
        "tap": tap,
        "optimistic_tap": edge_choice(bands, delays, True, centre),
        "margin_ps": edge_margin_ps(bands, delays, tap),
    }


# bit-level lane

def word_bits(words):
    return [(word >> (WORD_BITS - 1 - position)) & 1 for word in words for position in range(WORD_BITS)]


def serialize(words, offset_ps, jitter_ps, rng, first_edge=0):
    times = []
    levels = []
    for index, bit in enumerate(word_bits(words)):
        if levels and levels[-1] == bit:
            continue
        jitter = rng.randint(-jitter_ps, jitter_ps) if jitter_ps else 0
        times.append((first_edge + index) * BIT_PS + offset_ps + jitter)
        levels.append(bit)
    return times, levels


def pin_level(waveform, time_ps):
    times, levels = waveform
    index = bisect.bisect_right(times, time_ps) - 1
    if index < 0:
        raise ValueError(f"no data on the pin before {time_ps} ps")
    return levels[index]


def captured_bit(waveform, edge, delay_ps):
    return pin_level(waveform, edge * BIT_PS - delay_ps)


def captured_bits(waveform, newest, count, delay_ps):
    value = 0
    for edge in range(newest - count + 1, newest + 1):
        value = value << 1 | captured_bit(waveform, edge, delay_ps)
    return value


def captured_word(waveform, strobe, slip, delay_ps):
    return captured_bits(waveform, strobe * EDGES_PER_STROBE - slip, WORD_BITS, delay_ps)


def training_waveform(frame_phase, offset_ps, jitter_ps, rng, bit_count):
    frames = bit_count // PATTERN_BITS + 2
    return serialize(list(TRAINING_WORDS) * frames, offset_ps, jitter_ps, rng, frame_phase)


def snapshot_edge(compare_end):
    # the last strobe of the check whose count is zero modulo 3
    period = FRAME_WORDS * EDGES_PER_STROBE
    return (compare_end - 1) // period * period


def scan_lane(waveform, cell_ps, start_edge, scale=1.0, extra_ps=0):
    edges_per_tap = 2 * (SETTLE_CYCLES + COMPARE_CYCLES)
    passing = []
    snapshots = []
    for tap in range(LANE_TAPS):
        delay = tap_delay_ps(tap, cell_ps, scale, extra_ps)
        compare_start = start_edge + tap * edges_per_tap + 2 * SETTLE_CYCLES
        compare_end = compare_start + 2 * COMPARE_CYCLES
        passes = all(captured_bit(waveform, edge, delay) == captured_bit(waveform, edge - PATTERN_BITS, delay)
                     for edge in range(compare_start, compare_end))
        passing.append(passes)
        snapshots.append(captured_bits(waveform, snapshot_edge(compare_end), PATTERN_BITS, delay))
    return passing, snapshots


def scan_waveform(waveform, cell_ps, start_edge, scale=1.0, extra_ps=0):
    return scan_lane(waveform, cell_ps, start_edge, scale, extra_ps)[0]


def search_slip_waveform(waveform, delay_ps, start_strobe):
    for slip in range(SLIP_STEPS):
        word = captured_word(waveform, start_strobe + slip, slip, delay_ps)
        if word in TRAINING_WORDS:
            return slip
    return None


def word_index_waveform(waveform, delay_ps, slip, reference_strobe):
    word = captured_word(waveform, reference_strobe, slip, delay_ps)
    return TRAINING_WORDS.index(word) if word in TRAINING_WORDS else None


def scan_trials(offset_ps, jitter_ps, cell_ps, trials, seed, scale=1.0, extra_ps=0):
    rng = random.Random(seed)
    start_edge = 2 * PATTERN_BITS
    bit_count = start_edge + LANE_TAPS * 2 * (SETTLE_CYCLES + COMPARE_CYCLES) + PATTERN_BITS
    taps = collections.Counter()
    for _ in range(trials):
        frame_phase = rng.randrange(PATTERN_BITS)
        waveform = training_waveform(frame_phase, offset_ps, jitter_ps, rng, bit_count)
        passing, snapshots = scan_lane(waveform, cell_ps, start_edge, scale, extra_ps)
        taps[choose_tap(passing, snapshots)[0]] += 1
    return taps


# slip search and alignment

def latency_bits(delay_ps, offset_ps):
    return -((-(delay_ps + offset_ps)) // BIT_PS)


def delivered_word(latency, slip, frame_phase, strobe):
    newest_bit = strobe * EDGES_PER_STROBE - slip - latency
    return (newest_bit - (WORD_BITS - 1) - frame_phase) // WORD_BITS


def search_slip(latency, frame_phase):
    slip = (-latency - (WORD_BITS - 1) - frame_phase) % SLIP_STEPS
    index = delivered_word(latency, slip, frame_phase, 0) % FRAME_WORDS
    return slip, index


def align_channel(indices, slips):
    found = sorted(set(indices))
    if len(found) == 3:
        return None, list(slips), True
    if len(found) == 1:
        reference = found[0]
    elif (found[1] - found[0]) % FRAME_WORDS == 1:
        reference = found[0]
    else:
        reference = found[1]
    following = (reference + 1) % FRAME_WORDS
    adjusted = [slip + SLIP_STEPS if index == following else slip for index, slip in zip(indices, slips)]
    return reference, adjusted, False


def train_lanes(offsets_ps, jitter_ps, cell_ps, lanes, frame_phase, scale=1.0, extra_ps=0):
    results = []
    for offset in offsets_ps:
        scan = eye_scan(offset, jitter_ps, cell_ps, scale, extra_ps)
        latency = latency_bits(scan["delay_ps"], offset)
        slip, index = search_slip(latency, frame_phase)
        results.append(dict(scan, latency=latency, slip=slip, index=index))

    channels = []
    for channel in range(len(offsets_ps) // lanes):
        members = results[channel * lanes:(channel + 1) * lanes]
        reference, slips, error = align_channel([lane["index"] for lane in members],
                                                [lane["slip"] for lane in members])
        words = [delivered_word(lane["latency"], slip, frame_phase, 0) for lane, slip in zip(members, slips)]
        residue = None if error else (-words[0]) % FRAME_WORDS
        channels.append({
            "reference": reference,
            "slips": slips,
            "error": error,
            "words": words,
            "frame_residue": residue,
        })
    return results, channels


# overflow at word level

def ring_overflow(ring_size, block_count, take_requests):
    takes = sorted(take_requests)
    next_take = 0
    write = read = tag_position = 0
    dropping = False
    lost = 0
    tag_lost = 0
    complete = []
    sent = []
    lost_blocks = []

    def take_due(request):
        nonlocal next_take, read
        while next_take < len(takes) and takes[next_take] <= request:
            if complete:
                block, header_lost = complete.pop(0)
                sent.append((block, len(sent) & COUNTER_MASK, header_lost))
                read += RING_BLOCK_WORDS
            next_take += 1

    for request in range(block_count * RING_BLOCK_WORDS):
        take_due(request)
        block, word = divmod(request, RING_BLOCK_WORDS)
        full = write - read == ring_size

        if word == 0:
            dropping = full
            if full:
                lost = (lost + 1) & COUNTER_MASK
                lost_blocks.append(block)
            else:
                tag_position = write
                tag_lost = lost
                write += 1
        elif not dropping:
            if full:
                write = tag_position
                dropping = True
                lost = (lost + 1) & COUNTER_MASK
                lost_blocks.append(block)
            else:
                write += 1
                if word == RING_BLOCK_WORDS - 1:
                    complete.append((block, tag_lost))

    take_due(float("inf"))
    return {"sent": sent, "lost_blocks": lost_blocks, "lost_count": lost, "waiting": complete}


def stall_takes(block_count, stall_start, stall_end, spacing=1):
    last = block_count * RING_BLOCK_WORDS
    return [request for request in range(0, last + 1, spacing) if not stall_start < request < stall_end]


# files

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split()]


def read_lanes(path):
    return [[(value >> (16 * lane)) & 0xFFFF for lane in range(LANE_COUNT)] for value in read_hex(path)]


def lanes_line(lane_words):
    return "".join(f"{word:04x}" for word in reversed(lane_words))


# command line

def parse_offsets(text):
    return [int(value) for value in text.split(",")]


def command_blocks(arguments):
    strobes = read_lanes(arguments.lanes)
    lanes, _ = mode_fields(arguments.mode)
    channels = [arguments.channel] if arguments.channel is not None else range(channel_count(lanes))
    for channel in channels:
        for words in channel_blocks(arguments.mode, strobes, channel, arguments.blocks):
            shown = words if arguments.crc else words[:HEADER_WORDS + PAYLOAD_WORDS]
            print("\n".join(f"{word:04x}" for word in shown))


def run_pattern(passing, snapshots):
    marks = []
    for tap, passes in enumerate(passing):
        if not passes:
            marks.append(".")
        elif tap > 0 and passing[tap - 1] and snapshots[tap] != snapshots[tap - 1]:
            marks.append("|")
        else:
            marks.append("+")
    return "".join(marks)


def command_eye(arguments):
    cell = CELL_PS[arguments.corner]
    print("lane  offset_ps  tap  delay_ps  margin_ps  error  passing")
    for lane, offset in enumerate(parse_offsets(arguments.offsets)):
        scan = eye_scan(offset, arguments.jitter, cell, arguments.scale, arguments.extra)
        pattern = run_pattern(scan["passing"], scan["snapshots"])
        print(f"{lane:4d}  {offset:9d}  {scan['tap']:3d}  {scan['delay_ps']:8d}  {scan['margin_ps']:9d}  "
              f"{int(scan['error']):5d}  {pattern}")


def command_trials(arguments):
    cell = CELL_PS[arguments.corner]
    print("lane  offset_ps  model_tap  scanned taps (tap: trials)")
    for lane, offset in enumerate(parse_offsets(arguments.offsets)):
        predicted = eye_scan(offset, arguments.jitter, cell, arguments.scale, arguments.extra)["tap"]
        taps = scan_trials(offset, arguments.jitter, cell, arguments.trials, arguments.seed + lane,
                           arguments.scale, arguments.extra)
        spread = "  ".join(f"{tap}: {count}" for tap, count in sorted(taps.items()))
        print(f"{lane:4d}  {offset:9d}  {predicted:9d}  {spread}")


def command_window(arguments):
    cell = CELL_PS[arguments.corner]
    offsets = range(-2000, 5001, arguments.step)
    hidden = [offset for offset in offsets if hidden_bands(offset, arguments.jitter, cell, arguments.scale, arguments.extra)]
    margins = {offset: eye_scan(offset, arguments.jitter, cell, arguments.scale, arguments.extra)["margin_ps"]
               for offset in offsets}
    narrow = [offset for offset, margin in margins.items() if margin < arguments.limit]
    worst = min(margins, key=margins.get)
    print(f"offsets {len(margins)} from -2000 to 5000 ps in steps of {arguments.step} ps")
    print(f"band between two taps {len(hidden)}")
    print(f"margin under {arguments.limit} ps {len(narrow)}")
    print(f"smallest margin {margins[worst]} ps at {worst} ps")


def command_align(arguments):
    cell = CELL_PS[arguments.corner]
    offsets = parse_offsets(arguments.offsets)
    results, channels = train_lanes(offsets, arguments.jitter, cell, arguments.lanes, arguments.frame_phase,
                                    arguments.scale, arguments.extra)
    for channel, summary in enumerate(channels):
        members = results[channel * arguments.lanes:(channel + 1) * arguments.lanes]
        for position, lane in enumerate(members):
            print(f"channel {channel} lane {channel * arguments.lanes + position}: tap {lane['tap']} "
                  f"latency {lane['latency']} slip {lane['slip']} index {lane['index']} "
                  f"aligned slip {summary['slips'][position]}")
        print(f"channel {channel}: reference {summary['reference']} error {int(summary['error'])} "
              f"frame residue {summary['frame_residue']}")


def command_overflow(arguments):
    if arguments.stall:
        takes = stall_takes(arguments.blocks, arguments.stall[0], arguments.stall[1], arguments.spacing)
    else:
        takes = parse_offsets(arguments.takes) if arguments.takes else []
    result = ring_overflow(arguments.ring, arguments.blocks, takes)
    for block, sequence, lost in result["sent"]:
        print(f"block {block} sent as sequence {sequence} lost {lost}")
    print(f"lost blocks {result['lost_blocks']}")
    print(f"lost count {result['lost_count']}")
    print(f"waiting {result['waiting']}")


def command_crc(arguments):
    value = crc32_bzip2(arguments.text.encode())
    print(f"{value:08x}")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="lemgo_model")
    commands = parser.add_subparsers(dest="command", required=True)

    blocks = commands.add_parser("blocks", help="expected blocks from a lanes file")
    blocks.add_argument("--mode", type=lambda text: int(text, 0), required=True)
    blocks.add_argument("--lanes", required=True)
    blocks.add_argument("--blocks", type=int, default=1)
    blocks.add_argument("--channel", type=int)
    blocks.add_argument("--crc", action="store_true")
    blocks.set_defaults(handler=command_blocks)

    for name, handler in (("eye", command_eye), ("align", command_align), ("trials", command_trials),
                          ("window", command_window)):
        scan = commands.add_parser(name, help=f"{name} prediction for lane offsets")
        scan.add_argument("--corner", choices=sorted(CELL_PS), default="fast")
        if name != "window":
            scan.add_argument("--offsets", required=True, help="comma-separated offsets in ps, lane 0 first")
        scan.add_argument("--jitter", type=int, default=300, help="half width of the band in ps")
        scan.add_argument("--scale", type=float, default=1.0)
        scan.add_argument("--extra", type=int, default=0, help="delay in ps common to all taps")
        scan.set_defaults(handler=handler)
        if name == "align":
            scan.add_argument("--lanes", type=int, choices=(1, 2, 4), default=4)
            scan.add_argument("--frame-phase", type=int, default=0)
        if name == "window":
            scan.add_argument("--step", type=int, default=10)
            scan.add_argument("--limit", type=int, default=500)
        if name == "trials":
            scan.add_argument("--trials", type=int, default=20)
            scan.add_argument("--seed", type=int, default=1)

    overflow = commands.add_parser("overflow", help="lost blocks of one ring")
    overflow.add_argument("--ring", type=int, default=512)
    overflow.add_argument("--blocks", type=int, required=True)
    overflow.add_argument("--takes", help="comma-separated request indices")
    overflow.add_argument("--stall", type=int, nargs=2, metavar=("START", "END"))
    overflow.add_argument("--spacing", type=int, default=1)
    overflow.set_defaults(handler=command_overflow)

    crc = commands.add_parser("crc", help="CRC-32/BZIP2 of a text")
    crc.add_argument("text", nargs="?", default="123456789")
    crc.set_defaults(handler=command_crc)

    arguments = parser.parse_args(argv)
    arguments.handler(arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
