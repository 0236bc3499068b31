import argparse
import re
import sys
from collections import defaultdict, deque

from check_supply_em import CheckError, def_section, read_tech_lef, read_text

# the typical corner's supply, at which the workload runs
SUPPLY_V = 1.2
TOP_LAYERS = ("TopMetal1", "TopMetal2")
# stubs that climb from a cell pin to the trunk are exempt from the trunk rule
STUB_UM = 10.0


def spec_share(spec_path):
    text = re.sub(r"\s+", " ", read_text(spec_path))
    match = re.search(r"under ([0-9.]+)% of the technology LEF.s DC current density", text)
    if not match or "clock trunk segment" not in text:
        raise CheckError("the specification states no clock trunk current limit")
    return float(match.group(1)) / 100.0


def clock_frequencies(sdc_path):
    """Frequency in Hz of each clock source port."""
    variables = {}
    frequencies = {}
    for line in read_text(sdc_path).splitlines():
        line = line.split("#")[0]
        assignment = re.match(r"\s*set (\w+) ([0-9.]+)\s*$", line)
        if assignment:
            variables[assignment.group(1)] = float(assignment.group(2))
        clock = re.match(r"\s*create_clock .*-period (\$?[\w.]+) .*\[get_ports \{?(\w+)\}?\]", line)
        if clock:
            period = clock.group(1)
            period = variables[period[1:]] if period.startswith("$") else float(period)
            frequencies[clock.group(2)] = 1e9 / period
    if not frequencies:
        raise CheckError(f"{sdc_path} creates no clock on a port")
    return frequencies


def read_cell_lefs(paths):
    """Pin directions of each master, and the cut layer of each via."""
    directions = defaultdict(dict)
    for path in paths:
        for macro, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", read_text(path), re.M | re.S):
            for pin, direction in re.findall(r"^\s*PIN (\S+)\s.*?DIRECTION (\w+)", body, re.M | re.S):
                directions[macro][pin] = direction
    return directions


def read_via_cuts(tech_lef, layers):
    cut_names = {layer["name"] for layer in layers if layer["type"] == "CUT"}
    cuts = {}
    for name, body in re.findall(r"^VIA\s+(\S+)(.*?)^\s*END \1", read_text(tech_lef), re.M | re.S | re.I):
        for layer in re.findall(r"LAYER (\S+) ;", body):
            if layer in cut_names:
                cuts[name] = layer
    return cuts


def read_pin_caps(paths):
    """Input capacitance in pF of each cell pin."""
    caps = {}
    for path in paths:
        scale = None
        cell = pin = None
        for line in read_text(path).splitlines():
            unit = re.match(r"\s*capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)", line)
            if unit:
                scale = float(unit.group(1)) * {"pf": 1.0, "ff": 1e-3}[unit.group(2).lower()]
            found = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", line)
            if found:
                cell, pin = found.group(1), None
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?([^\")\s]+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r"\s*capacitance\s*:\s*\"?([0-9.eE+-]+)", line)
            if found and cell and pin and (cell, pin) not in caps:
                if scale is None:
                    raise CheckError(f"{path} states no capacitance unit")
                caps[(cell, pin)] = float(found.group(1)) * scale
    return caps


def read_spef_caps(path, names):
    """Total capacitance in pF of each named net."""
    name_map = {}
    caps = {}
    unit = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1.0, "FF": 1e-3}[scale.upper()]
            elif line.startswith("*D_NET"):
                _, name, total = line.split()[:3]
                name = name_map.get(name, name).replace("\\", "")
                if name in names:
                    caps[name] = float(total)
            elif line.startswith("*") and line[1:2].isdigit():
                key, value = line.split(None, 1)
                name_map[key] = value.strip()
    if unit is None:
        raise CheckError(f"{path} states no capacitance unit")
    return {name: total * unit for name, total in caps.items()}


def read_clock_nets(def_path):
    """Instances' masters, and each net's pins, clock use, rule and routing statements."""
    text = read_text(def_path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    dbu = float(units.group(1))
    masters = dict(re.findall(r"^\s*- (\S+) (\S+)", def_section(text, "COMPONENTS"), re.M))
    nets = {}
    # the nets from the ports to their pads are special nets
    special = [(block, False) for block in re.split(r"^\s*- ", def_section(text, "SPECIALNETS"), flags=re.M)[1:]]
    regular = [(block, True) for block in re.split(r"^\s*- ", def_section(text, "NETS"), flags=re.M)[1:]]
    for block, routed in special + regular:
        header, _, routing = block.partition("+ ROUTED")
        if not routed:
            header, routing = header.split(" + ")[0] + (" + USE CLOCK" if "+ USE CLOCK" in header else ""), ""
        name = header.split()[0].replace("\\", "")
        pins = [(instance.replace("\\", ""), pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", header)]
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", header)
        nets[name] = {
            "pins": pins,
            "clock": "+ USE CLOCK" in header,
            "rule": rule.group(1) if rule else None,
            "routing": re.split(r"\bNEW\b", routing) if routing else [],
            "special": not routed,
        }
    rules = {}
    for rule, body in re.findall(r"^\s*- (\S+)(.*?);", def_section(text, "NONDEFAULTRULES"), re.M | re.S):
        rules[rule] = {layer: int(width) / dbu for layer, width in re.findall(r"LAYER (\S+) WIDTH (\d+)", body)}
    return dbu, {name.replace("\\", ""): master for name, master in masters.items()}, nets, rules


def wires_of(net, dbu, widths, rule_widths, via_cuts):
    """Wire segments (layer, length, width) and via cut layers of a net's routing."""
    wires = []
    vias = []
    for statement in net["routing"]:
        words = statement.split()
        if not words:
            continue
        layer = words[0]
        points = []
        for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", statement.split("RECT")[0]):
            last = points[-1] if points else (None, None)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        via = re.search(r"\)\s+(\w+)\s*;?\s*$", statement)
        if via and "RECT" not in statement:
            if via.group(1) not in via_cuts:
                raise CheckError(f"unknown via {via.group(1)}")
            vias.append(via_cuts[via.group(1)])
        width = widths[layer]
        if rule_widths and "TAPER" not in words:
            width = rule_widths.get(layer, width)
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            wires.append((layer, (abs(x1 - x0) + abs(y1 - y0)) / dbu, width))
    return wires, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spec", required=True)
    arguments = parser.parse_args()

    failures = 0
    try:
        share = spec_share(arguments.spec)
        frequencies = clock_frequencies(arguments.sdc)
        layers = read_tech_lef(arguments.tech_lef)
        by_name = {layer["name"]: layer for layer in layers}
        widths = {layer["name"]: layer["width"] for layer in layers if layer["type"] == "ROUTING"}
        if not all(name in by_name for name in TOP_LAYERS):
            raise CheckError("the technology LEF has no TopMetal1 and TopMetal2")
        via_cuts = read_via_cuts(arguments.tech_lef, layers)
        directions = read_cell_lefs(arguments.cell_lef)
        dbu, masters, nets, rules = read_clock_nets(arguments.def_path)
        pin_caps = read_pin_caps(arguments.liberty)

        # clocks along the tree
        # Each clock is carried from its port through every cell whose output
        # drives a clock net. Behind a multiplexer a net takes the fastest clock
        # of its inputs, which can only overstate its current.
        by_pin = defaultdict(list)
        for name, net in nets.items():
            for instance, pin in net["pins"]:
                by_pin[instance].append((pin, name))
        frequency = {}
        queue = deque()
        for port, hertz in frequencies.items():
            if port not in nets:
                raise CheckError(f"clock port {port} has no net")
            frequency[port] = hertz
            queue.append(port)
        while queue:
            name = queue.popleft()
            for instance, pin in nets[name]["pins"]:
                if instance == "PIN":
                    continue
                master = masters[instance]
                if directions[master].get(pin) == "OUTPUT":
                    continue
                for other_pin, other in by_pin[instance]:
                    if directions[master].get(other_pin) == "OUTPUT" and nets[other]["clock"]:
                        if frequency.get(other, 0.0) < frequency[name]:
                            frequency[other] = frequency[name]
                            queue.append(other)
        clock_nets = [name for name, net in nets.items() if net["clock"] and not net["special"]]
        unreached = [name for name in clock_nets if name not in frequency]
        if unreached:
            raise CheckError(f"{len(unreached)} clock nets reached by no clock, such as {unreached[:3]}")
        caps = read_spef_caps(arguments.spef, set(clock_nets))

        # trunk width
        trunk_length = 0.0
        top_length = 0.0
        trunks = 0
        short_trunks = []
        worst = None
        for name in sorted(clock_nets):
            net = nets[name]
            loads = [(instance, pin) for instance, pin in net["pins"]
                     if instance != "PIN" and directions[masters[instance]].get(pin) != "OUTPUT"]
            wires, vias = wires_of(net, dbu, widths, rules.get(net["rule"]), via_cuts)

            # a trunk drives only cells that drive clock nets themselves
            # An antenna diode has no output and is neither sink nor tree cell, so
            # it does not take a net out of the trunks.
            cells = [(instance, pin) for instance, pin in loads if "OUTPUT" in directions[masters[instance]].values()]
            trunk = cells and all(any(directions[masters[instance]].get(other) == "OUTPUT" and nets[net_name]["clock"]
                                      for other, net_name in by_pin[instance]) for instance, _ in cells)
            if trunk:
                trunks += 1
                long_wires = [wire for wire in wires if wire[1] > STUB_UM]
                good = sum(length for layer, length, width in long_wires
                           if layer in TOP_LAYERS and width >= 2 * widths[layer] - 1e-6)
                total = sum(length for _, length, _ in long_wires)
                trunk_length += total
                top_length += good
                if good < total - 1e-6:
                    short_trunks.append(name)

            # load current against the narrowest wire or cut of the net
            if name not in caps:
                raise CheckError(f"clock net {name} has no parasitics")
            missing = [f"{masters[i]}/{p}" for i, p in loads if (masters[i], p) not in pin_caps]
            if missing:
                raise CheckError(f"no Liberty capacitance for {missing[:3]}")
            load = caps[name] + sum(pin_caps[(masters[instance], pin)] for instance, pin in loads)
            milliamperes = load * 1e-12 * SUPPLY_V * frequency[name] * 1000.0
            limits = [(share * by_name[layer]["density"] * width, f"{layer} {width:.2f} um")
                      for layer, _, width in wires]
            limits += [(share * by_name[cut]["density"], f"one {cut} cut") for cut in vias]
            if not limits:
                continue
            limit, narrowest = min(limits)
            use = milliamperes / limit
            if worst is None or use > worst[0]:
                worst = (use, name, milliamperes, limit, narrowest, load, frequency[name])
    except (CheckError, OSError, KeyError) as error:
        print(f"FAIL clock_trunks     cannot run: {error}")
        return 1

    print(f"{len(clock_nets)} clock nets, {trunks} trunk nets with {trunk_length:.0f} um of wire over {STUB_UM:.0f} um segments")
    ok = trunks > 0 and not short_trunks
    failures += 0 if ok else 1
    print(f"{'PASS' if ok else 'FAIL'} trunk_width      {top_length:.0f} of {trunk_length:.0f} um of trunk wire on "
          f"TopMetal1 or TopMetal2 at twice the minimum width, {len(short_trunks)} of {trunks} trunk nets short of it"
          + (f", such as {', '.join(short_trunks[:3])}" if short_trunks else ""))
    use, name, milliamperes, limit, narrowest, load, hertz = worst
    ok = use < 1.0
    failures += 0 if ok else 1
    print(f"{'PASS' if ok else 'FAIL'} clock_current    worst {use * 100:.1f}% of the limit on {name}, "
          f"{load * 1000:.1f} fF at {SUPPLY_V} V and {hertz / 1e6:.0f} MHz, {milliamperes:.4f} mA through "
          f"{narrowest} against {limit:.3f} mA")
    print(f"check_clock_trunks: {'failed' if failures else 'passed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
