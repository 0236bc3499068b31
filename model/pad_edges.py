import argparse
import os
import pathlib
import re
import sys

CORNERS = (
    ("fast", "sg13g2_stdcell_fast_1p32V_m40C.lib", "sg13g2_io_fast_1p32V_3p6V_m40C.lib", 0.88),
    ("typ", "sg13g2_stdcell_typ_1p20V_25C.lib", "sg13g2_io_typ_1p2V_3p3V_25C.lib", 1.00),
    ("slow", "sg13g2_stdcell_slow_1p08V_125C.lib", "sg13g2_io_slow_1p08V_3p0V_125C.lib", 1.12),
)
PAD_CELL = "sg13g2_IOPadIn"
BOARD_DRIVER = "sg13g2_buf_4"

# Wire capacitance of the pad output nets in release 1.2's extraction at the
# typical corner, in pF, scaled by each corner's capacitance factor. The data
# figure is the largest of the sixteen lanes (lane 0), which gives the most
# narrowing. Each net ends on one input pin.
DATA_WIRE_PF = 0.009605
DATA_RECEIVER = "sg13g2_dlygate4sd3_1"
CLOCK_WIRE_PF = 0.011969
CLOCK_RECEIVER = "sg13g2_inv_8"

DEFAULT_OUTPUT = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / "pad_edges.hex"


# liberty groups

def group(text, kind, name=None):
    pattern = rf"\b{kind}\s*\(\s*\"?{re.escape(name)}\"?\s*\)\s*\{{" if name else rf"\b{kind}\s*\([^)]*\)\s*\{{"
    found = re.search(pattern, text)
    if not found:
        raise SystemExit(f"no {kind} {name or ''} group")
    depth = 1
    position = found.end()
    while depth:
        brace = re.compile(r"[{}]").search(text, position)
        if not brace:
            raise SystemExit(f"{kind} {name or ''} group is not closed")
        depth += 1 if brace.group() == "{" else -1
        position = brace.end()
    return text[found.end():position - 1]


def attribute(text, name):
    found = re.search(rf"\b{name}\s*:\s*([-0-9.eE+]+)\s*;", text)
    if not found:
        raise SystemExit(f"no attribute {name}")
    return float(found.group(1))


def numbers(text):
    return [float(value) for value in re.findall(r"[-0-9.eE+]+", text)]


def table(text, kind):
    body = group(text, kind)
    first = numbers(re.search(r"index_1\s*\(([^)]*)\)", body).group(1))
    second = numbers(re.search(r"index_2\s*\(([^)]*)\)", body).group(1))
    values = numbers(re.search(r"values\s*\(([^;]*)\)\s*;", body).group(1))
    if len(values) != len(first) * len(second):
        raise SystemExit(f"{kind} holds {len(values)} values for {len(first)} by {len(second)} points")
    return first, second, [values[row * len(second):(row + 1) * len(second)] for row in range(len(first))]


# the timer's bilinear look-up, extrapolated linearly outside the table

def bracket(points, value):
    index = 0
    while index < len(points) - 2 and value > points[index + 1]:
        index += 1
    return index, (value - points[index]) / (points[index + 1] - points[index])


def look_up(lookup, first_value, second_value):
    first, second, values = lookup
    row, across = bracket(first, first_value)
    column, down = bracket(second, second_value)
    low = values[row][column] + (values[row][column + 1] - values[row][column]) * down
    high = values[row + 1][column] + (values[row + 1][column + 1] - values[row + 1][column]) * down
    return low + (high - low) * across


def pin_capacitance(library, cell, pin):
    return attribute(group(group(library, "cell", cell), "pin", pin), "capacitance")


def corner_edges(libraries, stdcell_name, io_name, wire_scale):
    stdcell = (libraries / "sg13g2_stdcell" / "lib" / stdcell_name).read_text()
    io = (libraries / "sg13g2_io" / "lib" / io_name).read_text()
    pad = group(io, "cell", PAD_CELL)
    pad_arc = group(group(pad, "pin", "p2c"), "timing")

    # board driver into the pad pin, from a step at its input
    driver_arc = group(group(group(stdcell, "cell", BOARD_DRIVER), "pin", "X"), "timing")
    pad_pin_pf = attribute(group(pad, "pin", "pad"), "capacitance")
    slew = {edge: look_up(table(driver_arc, f"{edge}_transition"), 0.0, pad_pin_pf) for edge in ("rise", "fall")}

    loads = {
        "data": DATA_WIRE_PF * wire_scale + pin_capacitance(stdcell, DATA_RECEIVER, "A"),
        "clock": CLOCK_WIRE_PF * wire_scale + pin_capacitance(stdcell, CLOCK_RECEIVER, "A"),
    }
    delays = {}
    for net, load in loads.items():
        for edge in ("rise", "fall"):
            delays[net, edge] = look_up(table(pad_arc, f"cell_{edge}"), slew[edge], load)
    return slew, loads, delays


def main(argv=None):
    parser = argparse.ArgumentParser(prog="pad_edges")
    parser.add_argument("--output", type=pathlib.Path, default=DEFAULT_OUTPUT)
    arguments = parser.parse_args(argv)
    if "PDK_ROOT" not in os.environ:
        raise SystemExit("PDK_ROOT is not set")
    libraries = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"

    lines = []
    print("corner  slew_rise_ns  slew_fall_ns  data_load_pf  clock_load_pf  data_rise_ps  data_fall_ps  clock_rise_ps  clock_fall_ps")
    for corner, stdcell_name, io_name, wire_scale in CORNERS:
        slew, loads, delays = corner_edges(libraries, stdcell_name, io_name, wire_scale)
        picoseconds = [round(1000 * delays[net, edge]) for net in ("data", "clock") for edge in ("rise", "fall")]
        lines += [f"{value:04x}" for value in picoseconds]
        print(f"{corner:6}  {slew['rise']:12.3f}  {slew['fall']:12.3f}  {loads['data']:12.4f}  {loads['clock']:13.4f}  "
              + "  ".join(f"{value:12d}" for value in picoseconds))
    arguments.output.write_text("".join(line + "\n" for line in lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
