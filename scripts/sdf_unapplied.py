import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
NOT_INSTANCES = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
ESCAPE = re.compile(r"\\(.)")
PIN = re.compile(r"^(.*[^\\])\.([^.]+)$")


def unescape(name):
    return ESCAPE.sub(r"\1", name)


def instance_of(pin):
    # the last unescaped divider parts the instance from its pin; a port has none
    match = PIN.match(pin)
    return unescape(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser(description="SDF entries that the simulation netlist cannot take, by class.")
    parser.add_argument("sdf")
    parser.add_argument("netlist")
    parser.add_argument("cells", help="file with an instance and its master a line, of cells without function")
    parser.add_argument("--unapplied", type=int, required=True, help="entries that the simulator left unapplied")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        instances = {unescape(match.group(2)) for match in INSTANCE.finditer(handle.read())
                     if match.group(1) not in NOT_INSTANCES}
    if not instances:
        sys.exit(f"sdf_unapplied: no instance in {arguments.netlist}")
    masters = {}
    with open(arguments.cells) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 2:
                sys.exit(f"sdf_unapplied: unread line in {arguments.cells}: {line.strip()}")
            masters[words[0]] = words[1]

    # entries that reach an instance the netlist leaves out
    explained = collections.Counter()
    unexplained = []
    cells = wires = 0
    with open(arguments.sdf) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if words[:1] == ["(INSTANCE"]:
                cells += 1
                name = unescape(line.strip()[len("(INSTANCE"):-1].strip())
                if name and name not in instances:
                    unexplained.append(f"line {number}: cell {name}")
            elif words[:1] == ["(INTERCONNECT"]:
                if len(words) < 4:
                    sys.exit(f"sdf_unapplied: unread wire at line {number} of {arguments.sdf}")
                wires += 1
                for pin in words[1:3]:
                    name = instance_of(pin)
                    if name is None or name in instances:
                        continue
                    if name in masters:
                        explained[masters[name]] += 1
                    else:
                        unexplained.append(f"line {number}: wire to {name}")
                    break
    if not cells or not wires:
        sys.exit(f"sdf_unapplied: {arguments.sdf} has {cells} cells and {wires} wires")

    total = sum(explained.values())
    classes = ", ".join(f"{count} wires to {master}" for master, count in sorted(explained.items())) or "none"
    print(f"sdf_unapplied: {cells} cells and {wires} wires, {total} entries reach cells the netlist leaves out: {classes}")
    if unexplained:
        sys.exit(f"sdf_unapplied: {len(unexplained)} entries reach instances neither in the netlist nor listed, "
                 f"such as {unexplained[:3]}")
    if arguments.unapplied != total:
        sys.exit(f"sdf_unapplied: the simulator left {arguments.unapplied} entries unapplied, "
                 f"{total} of them reach cells the netlist leaves out")
    if total:
        print(f"sdf_unapplied: the simulator left {total} entries unapplied, all of them to cells the netlist leaves out")
    else:
        print("sdf_unapplied: the simulator applied every entry")


if __name__ == "__main__":
    main()
