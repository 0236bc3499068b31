import argparse
import csv
import re
import sys
from collections import defaultdict

NETS = ("VDD", "VSS")
BIN_UM = 20.0
TOLERANCE_UM = 0.002


class CheckError(Exception):
    pass


def read_text(path):
    with open(path, encoding="utf-8") as handle:
        return handle.read()


def spec_limits(spec_path):
    text = re.sub(r"\s+", " ", read_text(spec_path))
    match = re.search(
        r"under ([0-9.]+)% of the technology LEF.s DC current density at ([0-9.]+) times", text)
    if not match:
        raise CheckError("the specification states no supply current density limit")
    return float(match.group(1)) / 100.0, float(match.group(2))


def read_tech_lef(path):
    """Routing and cut layers in order, with minimum width and DC current density."""
    layers = []
    current = None
    for line in read_text(path).splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and current is None:
            current = {"name": words[1], "type": None, "width": None, "density": None}
        elif current is not None and words[0] == "END" and len(words) >= 2 and words[1] == current["name"]:
            if current["type"] in ("ROUTING", "CUT"):
                layers.append(current)
            current = None
        elif current is not None and words[0] == "TYPE":
            current["type"] = words[1].rstrip(";")
        elif current is not None and words[0] == "WIDTH" and len(words) >= 2 and current["width"] is None:
            current["width"] = float(words[1].rstrip(";"))
        elif current is not None and words[0] == "DCCURRENTDENSITY":
            if len(words) < 3 or words[1] != "AVERAGE":
                raise CheckError(f"DC current density of {current['name']} not read: {line.strip()}")
            current["density"] = float(words[2].rstrip(";"))
    return layers


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(
                r"^MACRO (\S+)\s.*?^\s*SIZE ([0-9.]+) BY ([0-9.]+)", read_text(path), re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def cut_between(layers):
    """Cut layer for each pair of routing layers it joins."""
    cuts = {}
    for index, layer in enumerate(layers):
        if layer["type"] == "CUT" and 0 < index < len(layers) - 1:
            below, above = layers[index - 1], layers[index + 1]
            if below["type"] == "ROUTING" and above["type"] == "ROUTING":
                cuts[(below["name"], above["name"])] = layer
                cuts[(above["name"], below["name"])] = layer
    return cuts


def def_section(text, name):
    match = re.search(rf"^{name}\b.*?^END {name}\b", text, re.M | re.S)
    if not match:
        raise CheckError(f"the DEF has no {name} section")
    return match.group(0)


def read_def_supply(def_path, nets, sizes):
    """Die box, the rectangles of each supply net's wires, vias and pins by
    layer, and the outlines of all instances, in um."""
    text = read_text(def_path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise CheckError("the DEF states no units or die area")
    dbu = float(units.group(1))
    die_box = tuple(int(value) / dbu for value in die.groups())

    vias = {}
    for name, body in re.findall(r"^\s*- (\S+)(.*?);\s*$", def_section(text, "VIAS"), re.M | re.S):
        numbers = {key: [int(value) for value in values.split()] for key, values in re.findall(
            r"\+ (CUTSIZE|CUTSPACING|ENCLOSURE|ROWCOL) ([-\d ]+)", body)}
        layer_names = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", body)
        if not layer_names or not all(key in numbers for key in ("CUTSIZE", "CUTSPACING", "ENCLOSURE")):
            raise CheckError(f"via {name} of the DEF not read")
        rows, columns = numbers.get("ROWCOL", [1, 1])
        half_x = (columns * numbers["CUTSIZE"][0] + (columns - 1) * numbers["CUTSPACING"][0]) / 2.0
        half_y = (rows * numbers["CUTSIZE"][1] + (rows - 1) * numbers["CUTSPACING"][1]) / 2.0
        bottom_x, bottom_y, top_x, top_y = numbers["ENCLOSURE"]
        vias[name] = ((layer_names.group(1), half_x + bottom_x, half_y + bottom_y),
                      (layer_names.group(2), half_x + top_x, half_y + top_y))

    shapes = {net: defaultdict(list) for net in nets}
    special = def_section(text, "SPECIALNETS")
    for block in re.split(r"^\s*- ", special, flags=re.M)[1:]:
        net = block.split()[0]
        if net not in nets:
            continue
        for statement in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            words = statement.split()
            layer, width = words[0], int(words[1]) / dbu
            path = []
            for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", statement):
                last = path[-1] if path else (None, None)
                path.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            if not path:
                raise CheckError(f"unread wire of {net}: {' '.join(words[:12])}")
            via = re.search(r"\)\s+(\S+)\s*;?\s*$", statement)
            if via and via.group(1) != ")":
                if via.group(1) not in vias or len(path) != 1:
                    raise CheckError(f"unknown via {via.group(1)} of {net}")
                x, y = path[0]
                for via_layer, half_x, half_y in vias[via.group(1)]:
                    shapes[net][via_layer].append(((x - half_x) / dbu, (y - half_y) / dbu,
                                                   (x + half_x) / dbu, (y + half_y) / dbu))
                continue
            half = width / 2.0
            for (x0, y0), (x1, y1) in zip(path, path[1:]):
                box = (min(x0, x1) / dbu - half, min(y0, y1) / dbu - half,
                       max(x0, x1) / dbu + half, max(y0, y1) / dbu + half)
                shapes[net][layer].append(box)

    outlines = []
    components = def_section(text, "COMPONENTS")
    declared = int(re.match(r"COMPONENTS (\d+)", components).group(1))
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)[^\n]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
            components, re.M):
        if master not in sizes:
            raise CheckError(f"no LEF size for {master} of {name}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        outlines.append((int(x) / dbu, int(y) / dbu, int(x) / dbu + width, int(y) / dbu + height))
    if len(outlines) != declared:
        raise CheckError(f"{len(outlines)} of {declared} instances placed in the DEF")

    pins = def_section(text, "PINS")
    for block in re.split(r"^\s*- ", pins, flags=re.M)[1:]:
        net = re.search(r"\+ NET (\S+)", block)
        if not net or net.group(1) not in nets:
            continue
        for port in re.split(r"\+ PORT", block)[1:]:
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N\b", port)
            if not layer or not place:
                raise CheckError(f"unread pin of {net.group(1)}: {port.split(chr(10))[0:3]}")
            x, y = int(place.group(1)), int(place.group(2))
            box = [int(value) for value in layer.groups()[1:]]
            shapes[net.group(1)][layer.group(1)].append(
                ((x + box[0]) / dbu, (y + box[1]) / dbu, (x + box[2]) / dbu, (y + box[3]) / dbu))
    return die_box, shapes, ShapeIndex(outlines)


class ShapeIndex:
    def __init__(self, boxes):
        self.bins = defaultdict(list)
        for box in boxes:
            for bx in range(int(box[0] // BIN_UM), int(box[2] // BIN_UM) + 1):
                for by in range(int(box[1] // BIN_UM), int(box[3] // BIN_UM) + 1):
                    self.bins[(bx, by)].append(box)

    def containing(self, x, y):
        return [box for box in self.bins.get((int(x // BIN_UM), int(y // BIN_UM)), ())
                if box[0] - TOLERANCE_UM <= x <= box[2] + TOLERANCE_UM
                and box[1] - TOLERANCE_UM <= y <= box[3] + TOLERANCE_UM]


def across(box, horizontal):
    return box[3] - box[1] if horizontal else box[2] - box[0]


def segment_width(index, x0, y0, x1, y1):
    """Narrowest width across the segment of the wires that hold it, or None."""
    horizontal = abs(x1 - x0) >= abs(y1 - y0)
    start = index.containing(x0, y0)
    both = [box for box in start if box in index.containing(x1, y1)]
    holders = both or start + index.containing(x1, y1)
    if not holders:
        return None
    return min(across(box, horizontal) for box in holders)


def read_segments(path):
    """Rows of the solver's current file: layers, end points in um, current in A."""
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [name.strip() for name in header] != [
                "Node0 Layer", "Node0 X location", "Node0 Y location",
                "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]:
            raise CheckError(f"{path} has no current header")
        for number, row in enumerate(reader, start=2):
            try:
                rows.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]),
                             abs(float(row[6]))))
            except (IndexError, ValueError):
                raise CheckError(f"{path} line {number} unread: {','.join(row)}")
    if not rows:
        raise CheckError(f"{path} holds no segment")
    return rows


def analyze(net, rows, shapes, outlines, layers, share, scale):
    """Use of the limit for each wire and via segment at the scaled load.

    Returns the worst entry per layer and the list of (x, y, use) for the map.
    A via connection of the solver stands for one or more cuts, and its whole
    current is taken as one cut's, which can only overstate the use. A segment
    on no wire or via of the net but inside an instance runs on the pin metal
    of a cell, macro or pad, which is counted and not judged.
    """
    by_name = {layer["name"]: layer for layer in layers}
    cuts = cut_between(layers)
    indexes = {layer: ShapeIndex(boxes) for layer, boxes in shapes.items()}
    worst = {}
    points = []
    unmatched = defaultdict(lambda: [0, 0.0])
    for layer0, x0, y0, layer1, x1, y1, amperes in rows:
        milliamperes = amperes * 1000.0 * scale
        if layer0 == layer1:
            layer = by_name.get(layer0)
            if layer is None or layer["density"] is None:
                raise CheckError(f"{net}: no DC current density for {layer0}")
            if x0 == x1 and y0 == y1:
                continue
            width = segment_width(indexes.get(layer0, ShapeIndex(())), x0, y0, x1, y1)
            if width is None:
                inside = outlines.containing(x0, y0) and outlines.containing(x1, y1)
                entry = unmatched[("cell" if inside else "none", layer0)]
                entry[0] += 1
                entry[1] = max(entry[1], milliamperes)
                continue
            limit = share * layer["density"] * width
            kind = "wire"
            detail = f"{width:.2f} um wide"
        else:
            layer = cuts.get((layer0, layer1))
            if layer is None or layer["density"] is None:
                raise CheckError(f"{net}: no cut layer with a DC current density between {layer0} and {layer1}")
            limit = share * layer["density"]
            kind = "via"
            detail = "per cut at most"
        use = milliamperes / limit
        points.append(((x0 + x1) / 2.0, (y0 + y1) / 2.0, use))
        key = (kind, layer["name"])
        if key not in worst or use > worst[key][0]:
            worst[key] = (use, milliamperes, limit, detail, x0, y0, layer0, x1, y1, layer1)
    return worst, points, unmatched


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="the sign-off run's ir folder")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout's DEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True)
    parser.add_argument("--spec", required=True)
    arguments = parser.parse_args()

    failures = 0
    try:
        share, scale = spec_limits(arguments.spec)
        layers = read_tech_lef(arguments.tech_lef)
        _, shapes, outlines = read_def_supply(arguments.def_path, NETS, read_macro_sizes(arguments.cell_lef))
        print(f"limit {share * 100:.0f}% of the DC current density at {scale} times the workload's currents")
        print(f"{'net':<4} {'kind':<5} {'layer':<10} {'use':>7} {'mA':>9} {'limit mA':>9}  where")
        for net in NETS:
            rows = read_segments(f"{arguments.ir}/{net}.current.csv")
            worst, _, unmatched = analyze(net, rows, shapes[net], outlines, layers, share, scale)
            for place in ("cell", "none"):
                counts = {layer: entry for (where, layer), entry in unmatched.items() if where == place}
                if not counts:
                    continue
                total = sum(entry[0] for entry in counts.values())
                where = ", ".join(f"{entry[0]} on {layer} (up to {entry[1]:.3f} mA)"
                                  for layer, entry in sorted(counts.items()))
                if place == "cell":
                    print(f"{net}: {total} segments on the pin metal of cells, macros and pads, not judged: {where}")
                else:
                    failures += 1
                    print(f"FAIL {net}_unmatched  {total} segments on no wire and in no instance, "
                          f"so their width is unknown: {where}")
            for (kind, layer), entry in sorted(worst.items(), key=lambda item: (item[0][0], item[0][1])):
                use, milliamperes, limit, detail, x0, y0, layer0, x1, y1, layer1 = entry
                print(f"{net:<4} {kind:<5} {layer:<10} {use * 100:6.1f}% {milliamperes:9.4f} {limit:9.4f}  "
                      f"{detail}, ({x0:.2f} {y0:.2f} {layer0}) to ({x1:.2f} {y1:.2f} {layer1})")
            for kind in ("wire", "via"):
                entries = {layer: entry for (entry_kind, layer), entry in worst.items() if entry_kind == kind}
                if not entries:
                    failures += 1
                    print(f"FAIL {net}_{kind}  no {kind} segment found")
                    continue
                layer, entry = max(entries.items(), key=lambda item: item[1][0])
                ok = entry[0] < 1.0
                failures += 0 if ok else 1
                print(f"{'PASS' if ok else 'FAIL'} {net}_{kind:<11} worst {entry[0] * 100:.1f}% of the limit on {layer}, "
                      f"{entry[1]:.3f} mA against {entry[2]:.3f} mA ({entry[3]}), {len(rows)} segments")
    except (CheckError, OSError) as error:
        print(f"FAIL supply_em     cannot run: {error}")
        return 1
    print(f"check_supply_em: {'failed' if failures else 'passed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
