import argparse
import csv
import fnmatch
import re
import sys


def scale_spef(source, target, pattern, factor):
    """Every capacitance of the nets with a pin that matches pattern, times factor."""
    with open(source) as handle:
        lines = handle.readlines()
    name_map = {}
    for line in lines:
        if line.startswith("*D_NET"):
            break
        if line.startswith("*") and line[1:2].isdigit():
            key, value = line.split(None, 1)
            name_map[key] = value.strip().replace("\\", "")

    def pin_name(token):
        instance, _, pin = token.rpartition(":")
        return f"{name_map.get(instance, instance)}/{pin}"

    scaled = 0
    start = None
    for index, line in enumerate(lines + ["*D_NET end"]):
        if not line.startswith("*D_NET") and not line.startswith("*END"):
            continue
        if start is not None and line.startswith("*END"):
            block = lines[start:index]
            pins = [pin_name(words[1]) for words in (entry.split() for entry in block) if words[:1] == ["*I"]]
            if any(fnmatch.fnmatchcase(pin, pattern) for pin in pins):
                scaled += 1
                in_caps = False
                for offset, entry in enumerate(block):
                    words = entry.split()
                    if words[:1] == ["*D_NET"]:
                        words[2] = f"{float(words[2]) * factor:g}"
                    elif words[:1] == ["*CAP"]:
                        in_caps = True
                    elif words[:1] in (["*RES"], ["*END"]):
                        in_caps = False
                    elif in_caps and len(words) >= 3:
                        words[-1] = f"{float(words[-1]) * factor:g}"
                    else:
                        continue
                    lines[start + offset] = " ".join(words) + "\n"
            start = None
        if line.startswith("*D_NET"):
            start = index
    if scaled == 0:
        sys.exit(f"no net with a pin like {pattern}")
    with open(target, "w") as handle:
        handle.writelines(lines)
    print(f"{scaled} nets scaled by {factor}")


def scale_current(source, target, factor):
    """Every segment current of the solver's file times factor."""
    with open(source, newline="") as reader_handle, open(target, "w", newline="") as writer_handle:
        reader = csv.reader(reader_handle)
        writer = csv.writer(writer_handle)
        writer.writerow(next(reader))
        for row in reader:
            writer.writerow(row[:6] + [f"{float(row[6]) * factor:.6g}"])


def hold_sdf(source, target, instance, pin, limit):
    """The hold limits of one register's pin in an SDF set to limit; the synthesis suffix may be left out."""
    escaped = re.sub(r"([^A-Za-z0-9_])", r"\\\1", instance)
    check = re.compile(rf"^(\s*\(HOLD \((?:posedge|negedge) {re.escape(pin)}\) .*\()[-0-9.:]+(\)\)\s*)$")
    changed = 0
    inside = False
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.lstrip().startswith("(INSTANCE"):
                name = line.strip()[len("(INSTANCE"):-1].strip()
                inside = name == escaped or name.startswith(escaped + "\\$")
            elif inside:
                match = check.match(line)
                if match:
                    line = f"{match.group(1)}{limit:g}::{limit:g}{match.group(2)}"
                    changed += 1
            writer.write(line)
    if changed == 0:
        sys.exit(f"no hold check of {instance} {pin} in {source}")
    print(f"{changed} hold limits of {instance} {pin} set to {limit:g} ns")


def narrow_gds(target, layer, datatype):
    """Two 10 um wide lines, 100 um long, 4 um apart."""
    import klayout.db as db

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("narrowed")
    index = layout.layer(layer, datatype)
    for bottom in (0.0, 14.0):
        top.shapes(index).insert(db.DBox(0.0, bottom, 100.0, bottom + 10.0))
    layout.write(target)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    spef = commands.add_parser("spef")
    spef.add_argument("source")
    spef.add_argument("target")
    spef.add_argument("--pin", required=True, help="pattern of a pin, instance/pin")
    spef.add_argument("--factor", type=float, required=True)
    current = commands.add_parser("current")
    current.add_argument("source")
    current.add_argument("target")
    current.add_argument("--factor", type=float, required=True)
    sdf = commands.add_parser("sdf")
    sdf.add_argument("source")
    sdf.add_argument("target")
    sdf.add_argument("--instance", required=True)
    sdf.add_argument("--pin", required=True)
    sdf.add_argument("--hold", type=float, required=True, help="limit in ns")
    gds = commands.add_parser("gds")
    gds.add_argument("target")
    gds.add_argument("--layer", type=int, required=True)
    gds.add_argument("--datatype", type=int, required=True)
    arguments = parser.parse_args()
    if arguments.command == "spef":
        scale_spef(arguments.source, arguments.target, arguments.pin, arguments.factor)
    elif arguments.command == "sdf":
        hold_sdf(arguments.source, arguments.target, arguments.instance, arguments.pin, arguments.hold)
    elif arguments.command == "current":
        scale_current(arguments.source, arguments.target, arguments.factor)
    else:
        narrow_gds(arguments.target, arguments.layer, arguments.datatype)


if __name__ == "__main__":
    main()
