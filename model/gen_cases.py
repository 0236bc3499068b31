import argparse
import pathlib
import random
import sys

import lemgo_model as model

CASES = (
    ("l1_w16", 1, 0),
    ("l1_w24", 1, 1),
    ("l2_w16", 2, 0),
    ("l2_w24", 2, 1),
    ("l4_w16", 4, 0),
    ("l4_w24", 4, 1),
)
BLOCKS_PER_CHANNEL = 2
SEED = 0x4C44
EYE_JITTER_PS = 300
EYE_CORNERS = ("fast", "typ", "slow")
PAD_CORNERS = ("fast", "typ", "slow")
PADS_FILE = "pad_edges.hex"
LATE_CELL_PS = 625
LATE_CLEAN_LANES = 0xAAAA
DRIFT_TEMPERATURES = range(-40, 126)
DRIFT_PER_K_PCT = 0.12
EYE_FILES = ("eye_offsets.hex", "eye_taps_fast.hex", "eye_taps_typ.hex", "eye_taps_slow.hex", "late_taps.hex",
             "drift_taps.hex")
MARGIN_LIMIT_PS = 500
SIZE_LIMIT_BYTES = 3 * 1024 * 1024
DEFAULT_OUTPUT = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


def case_strobes(lanes, wide, rng):
    stream_bytes = BLOCKS_PER_CHANNEL * model.block_stream_bytes(wide)
    strobes = -(-stream_bytes // (2 * lanes))
    strobes = -(-strobes // model.FRAME_WORDS) * model.FRAME_WORDS + model.FRAME_WORDS

    rows = [[rng.getrandbits(16) for _ in range(model.LANE_COUNT)] for _ in range(strobes)]

    # no lane may open with T0, or the chip would skip the first frame
    for lane in range(model.LANE_COUNT):
        while rows[0][lane] == model.T0:
            rows[0][lane] = rng.getrandbits(16)
    return rows


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def write_case(directory, name, lanes, wide, seed):
    rng = random.Random(seed)
    strobes = case_strobes(lanes, wide, rng)
    mode = wide << 2 | model.lanes_code(lanes)
    channels = model.channel_count(lanes)

    if wide:
        straddling = [found for found in model.straddling_lane_words(len(strobes), lanes, wide)
                  if found[2] + 1 < BLOCKS_PER_CHANNEL]
        if not straddling:
            raise SystemExit(f"{name}: no lane word holds bytes of two blocks")

    case_directory = directory / name
    case_directory.mkdir(parents=True, exist_ok=True)
    write_lines(case_directory / "params.hex",
                [f"{value:04x}" for value in (mode, len(strobes), channels, BLOCKS_PER_CHANNEL)])
    write_lines(case_directory / "lanes.hex", [model.lanes_line(row) for row in strobes])

    expected = []
    for blocks in model.expected_blocks(mode, strobes, BLOCKS_PER_CHANNEL):
        for words in blocks:
            expected.extend(words[:model.HEADER_WORDS + model.PAYLOAD_WORDS])
    write_lines(case_directory / "expected.hex", [f"{word:04x}" for word in expected])
    return len(strobes)


def eye_offsets():
    spread = [-2000 + round(7000 * step / 15) for step in range(16)]

    # lanes 0 and 3 share a four-lane channel and hold the two ends of the window
    order = [0, 1, 2, 15] + list(range(3, 15))
    return [spread[step] for step in order]


def read_pads(path, corner):
    values = model.read_hex(path)
    if len(values) != 4 * len(PAD_CORNERS):
        raise SystemExit(f"{path} holds {len(values)} values, not {4 * len(PAD_CORNERS)}")
    row = 4 * PAD_CORNERS.index(corner)
    return values[row:row + 4]


def write_taps(path, scans):
    write_lines(path, [f"{scan['tap']:04x}" for scan in scans] + [f"{scan['optimistic_tap']:04x}" for scan in scans])


def write_eye(directory, pads_path, centre):
    offsets = eye_offsets()
    write_lines(directory / "eye_offsets.hex", [f"{offset & 0xFFFF:04x}" for offset in offsets])
    if (directory / PADS_FILE).resolve() != pads_path.resolve():
        (directory / PADS_FILE).write_text(pads_path.read_text())
    summary = []

    # the eye runs, each corner's cells and pads
    for corner in EYE_CORNERS:
        pads = read_pads(pads_path, corner)
        delays = model.LineDelays(*model.LIBERTY_CELL_PS[corner])
        scans = [model.edge_scan(model.lane_band(offset, EYE_JITTER_PS), pads, delays, centre) for offset in offsets]
        write_taps(directory / f"eye_taps_{corner}.hex", scans)
        summary += [(f"eye_{corner}", lane, offset, scan) for lane, (offset, scan) in enumerate(zip(offsets, scans))]

    # the late run, one cell delay of a twentieth of a bit and lanes without jitter
    pads = read_pads(pads_path, "slow")
    delays = model.LineDelays(LATE_CELL_PS, LATE_CELL_PS)
    scans = []
    for lane, offset in enumerate(offsets):
        jitter = 0 if LATE_CLEAN_LANES >> lane & 1 else EYE_JITTER_PS
        scans.append(model.edge_scan(model.lane_band(offset, jitter), pads, delays, centre))
    write_taps(directory / "late_taps.hex", scans)
    summary += [("late", lane, offset, scan) for lane, (offset, scan) in enumerate(zip(offsets, scans))]

    # the drift run, the whole window at each training temperature, off the tick grid
    scans = []
    for celsius in DRIFT_TEMPERATURES:
        scale = model.temperature_scale_ppm(celsius, model.CORNER_C["slow"], DRIFT_PER_K_PCT)
        delays = model.LineDelays(*model.LIBERTY_CELL_PS["slow"], scale, grid=False)
        scans.append(model.edge_scan(model.WINDOW_PS, pads, delays, centre))
    write_taps(directory / "drift_taps.hex", scans)
    summary += [("drift", celsius, None, scan) for celsius, scan in zip(DRIFT_TEMPERATURES, scans)]
    return summary


def tree_size(directory):
    names = [name for name, _, _ in CASES]
    files = [path for name in names for path in (directory / name).glob("*.hex")]
    files += [directory / name for name in EYE_FILES + (PADS_FILE,)]
    return sum(path.stat().st_size for path in files)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="gen_cases")
    parser.add_argument("--output", type=pathlib.Path, default=DEFAULT_OUTPUT)
    parser.add_argument("--pads", type=pathlib.Path, default=DEFAULT_OUTPUT / PADS_FILE)
    parser.add_argument("--later-middle", action="store_true",
                        help="a deliberately wrong rule that takes the later middle tap of an even run")
    arguments = parser.parse_args(argv)
    arguments.output.mkdir(parents=True, exist_ok=True)

    for index, (name, lanes, wide) in enumerate(CASES):
        strobes = write_case(arguments.output, name, lanes, wide, SEED + index)
        print(f"{name}: {strobes} strobes, {model.channel_count(lanes) * BLOCKS_PER_CHANNEL} blocks")

    centre = model.later_middle if arguments.later_middle else model.earlier_middle
    print("case lane_or_celsius offset_ps tap optimistic_tap margin_ps")
    for case, lane, offset, scan in write_eye(arguments.output, arguments.pads, centre):
        flag = " margin under 0.5 ns" if scan["margin_ps"] < MARGIN_LIMIT_PS else ""
        print(f"{case} {lane} {'-' if offset is None else offset} {scan['tap']} {scan['optimistic_tap']} {scan['margin_ps']}{flag}")

    size = tree_size(arguments.output)
    print(f"total {size} bytes")
    if size > SIZE_LIMIT_BYTES:
        raise SystemExit(f"cases take {size} bytes, more than {SIZE_LIMIT_BYTES}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
