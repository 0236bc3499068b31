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
EYE_CORNERS = ("fast", "slow")
CLEAN_CELL_PS = 625
CLEAN_LANES = 0xAAAA
LATE_SCALE_PCT = 120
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


def write_eye(directory):
    offsets = eye_offsets()
    write_lines(directory / "eye_offsets.hex", [f"{offset & 0xFFFF:04x}" for offset in offsets])

    taps = []
    summary = []
    for corner in EYE_CORNERS:
        for lane, offset in enumerate(offsets):
            scan = model.eye_scan(offset, EYE_JITTER_PS, model.CELL_PS[corner])
            taps.append(f"{scan['tap']:04x}")
            hidden = model.hidden_bands(offset, EYE_JITTER_PS, model.CELL_PS[corner])
            summary.append((corner, lane, offset, scan["tap"], scan["margin_ps"], scan["error"], hidden))
    write_lines(directory / "eye_expected.hex", taps)

    # a cell delay of one twentieth of a bit, and lanes without jitter
    clean_taps = []
    for lane, offset in enumerate(offsets):
        jitter = 0 if CLEAN_LANES >> lane & 1 else EYE_JITTER_PS
        scan = model.eye_scan(offset, jitter, CLEAN_CELL_PS)
        clean_taps.append(f"{scan['tap']:04x}")
        hidden = model.hidden_bands(offset, jitter, CLEAN_CELL_PS)
        summary.append(("clean", lane, offset, scan["tap"], scan["margin_ps"], scan["error"], hidden))
    write_lines(directory / "eye_clean_expected.hex", clean_taps)

    # slow cells at the hot end
    late_taps = []
    for lane, offset in enumerate(offsets):
        scan = model.eye_scan(offset, EYE_JITTER_PS, model.CELL_PS["slow"], LATE_SCALE_PCT / 100)
        late_taps.append(f"{scan['tap']:04x}")
        hidden = model.hidden_bands(offset, EYE_JITTER_PS, model.CELL_PS["slow"], LATE_SCALE_PCT / 100)
        summary.append((f"slow{LATE_SCALE_PCT}", lane, offset, scan["tap"], scan["margin_ps"], scan["error"], hidden))
    write_lines(directory / "late_expected.hex", late_taps)
    return summary


def tree_size(directory):
    names = [name for name, _, _ in CASES]
    files = [path for name in names for path in (directory / name).glob("*.hex")]
    files += [directory / name for name in ("eye_offsets.hex", "eye_expected.hex", "eye_clean_expected.hex",
                                            "late_expected.hex")]
    return sum(path.stat().st_size for path in files)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="gen_cases")
    parser.add_argument("--output", type=pathlib.Path, default=DEFAULT_OUTPUT)
    arguments = parser.parse_args(argv)
    arguments.output.mkdir(parents=True, exist_ok=True)

    for index, (name, lanes, wide) in enumerate(CASES):
        strobes = write_case(arguments.output, name, lanes, wide, SEED + index)
        print(f"{name}: {strobes} strobes, {model.channel_count(lanes) * BLOCKS_PER_CHANNEL} blocks")

    print("corner lane offset_ps tap margin_ps")
    for corner, lane, offset, tap, margin, error, hidden in write_eye(arguments.output):
        flags = []
        if error:
            flags.append("no passing tap")
        if margin < MARGIN_LIMIT_PS:
            flags.append("margin under 0.5 ns")
        if hidden:
            flags.append(f"band between taps at {hidden}")
        print(f"{corner} {lane} {offset} {tap} {margin} {' '.join(flags)}".rstrip())

    size = tree_size(arguments.output)
    print(f"total {size} bytes")
    if size > SIZE_LIMIT_BYTES:
        raise SystemExit(f"cases take {size} bytes, more than {SIZE_LIMIT_BYTES}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
