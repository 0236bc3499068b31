import argparse
import re
import sys

parser = argparse.ArgumentParser(description="reset ties of the four-state probe")
parser.add_argument("netlist")
parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files that give the cells' pin directions")
parser.add_argument("--outputs", required=True, help="control outputs, comma separated")
parser.add_argument("--units", required=True, help="instance prefixes whose registers may be tied, comma separated")
parser.add_argument("--depth", type=int, required=True, help="register stages from a control output")
parser.add_argument("--always", default="", help="instance prefixes whose registers are always tied")
parser.add_argument("--only", default="", help="registers to tie in place of the list, comma separated")
parser.add_argument("--ties", required=True, help="list of the ties: index, register, stages, reset net")
parser.add_argument("--out", required=True, help="netlist with the ties")
args = parser.parse_args()

# output pins of the cells
outputs_of = {}
for path in args.liberty:
    cell = pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell, pin = match.group(1), None
            outputs_of.setdefault(cell, set())
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
        if match and cell and pin and match.group(1) in ("output", "inout"):
            outputs_of[cell].add(pin)

# instances
# An instance is written as MASTER NAME (.PIN(NET), ...); and its register
# name is the instance name up to the '$' that synthesis appends.
text = open(args.netlist).read()
instance = re.compile(r"^ (\w+) (\\\S+ |\S+)\s*\((.*?)\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\(([^()]*)\)")
instances = {}
driver = {}
for match in instance.finditer(text):
    master, name, body = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
    if master in ("module", "input", "output", "wire"):
        continue
    pins = {}
    for pin in connection.finditer(body):
        pins[pin.group(1)] = (pin.group(2).strip(), match.start(3) + pin.start(2), match.start(3) + pin.end(2))
    if master not in outputs_of:
        outputs_of[master] = {pin for pin in pins if pin.startswith("A_DOUT")}
    instances[name] = (master, pins)
    for pin, (net, _, _) in pins.items():
        if pin in outputs_of[master]:
            driver[net] = (name, pin)

def sequential(master):
    return master.startswith("sg13g2_df") or master.startswith("sg13g2_sdf") or master.startswith("sg13g2_dll") \
        or master.startswith("RM_")

# register stages from the control outputs
# Stage 1 drives a control output through logic alone, stage n + 1 drives the
# data input of stage n. Clock, reset and scan pins start no new stage.
stage_of = {}
frontier = [port for port in args.outputs.split(",") if port]
seen = set()
for stage in range(1, args.depth + 1):
    nets = list(frontier)
    reached = []
    while nets:
        net = nets.pop()
        if net in seen or net not in driver:
            continue
        seen.add(net)
        name, _ = driver[net]
        master, pins = instances[name]
        if sequential(master):
            if name not in stage_of:
                stage_of[name] = stage
                reached.append(name)
            continue
        nets.extend(net for pin, (net, _, _) in pins.items() if pin not in outputs_of[master])
    frontier = []
    for name in reached:
        master, pins = instances[name]
        frontier.extend(net for pin, (net, _, _) in pins.items()
                        if pin not in outputs_of[master] and pin not in ("CLK", "GATE", "RESET_B", "SCD", "SCE", "A_CLK"))

# ties
units = [unit for unit in args.units.split(",") if unit]
always = [unit for unit in args.always.split(",") if unit]
def within(name, prefixes):
    return any(name.startswith(prefix + ".") for prefix in prefixes)

ties = []
for name, (master, pins) in instances.items():
    if "RESET_B" not in pins:
        continue
    if within(name, always) or (within(name, units) and name in stage_of):
        ties.append((name.split("$")[0], stage_of.get(name, 0), pins["RESET_B"]))
ties.sort(key=lambda tie: (tie[1] == 0, tie[1], tie[0]))
if args.only:
    wanted = [name for name in args.only.split(",") if name]
    known = {register for register, _, _ in ties}
    missing = [name for name in wanted if name not in known]
    if missing:
        sys.exit("xprop_probe: no register of the list for " + ", ".join(missing))
    ties = [tie for tie in ties if tie[0] in wanted]
if not ties:
    sys.exit("xprop_probe: no register to tie")
names = [register for register, _, _ in ties]
if len(set(names)) != len(names):
    sys.exit("xprop_probe: two instances of one register")

# tie k holds its register's RESET_B high while +probe_tie=k is given
# The net keeps its text, as an escaped name ends only at its blank.
pieces = []
last = 0
for index, (_, _, (net, start, end)) in sorted(enumerate(ties), key=lambda item: item[1][2][1]):
    pieces.append(text[last:start])
    pieces.append("probe_tie[%d] | %s" % (index, text[start:end]))
    last = end
pieces.append(text[last:])
probe = "".join(pieces)

declarations = re.search(r"^ (input|output) ", probe, re.M)
if not re.match(r"module lemgo_daq \(", probe) or probe.count("\nmodule ") != 0 or not declarations:
    sys.exit("xprop_probe: the netlist is not one flat module lemgo_daq")
probe = (probe[:declarations.start()]
         + " reg [%d:0] probe_tie = '0;\n integer probe_index;\n" % (len(ties) - 1)
         + " initial if ($value$plusargs(\"probe_tie=%d\", probe_index)) probe_tie[probe_index] = 1'b1;\n"
         + probe[declarations.start():])

with open(args.out, "w") as out:
    out.write(probe)
with open(args.ties, "w") as out:
    for index, (register, stage, (net, _, _)) in enumerate(ties):
        out.write("%d %s %d %s\n" % (index, register, stage, net))
counts = {}
for register, stage, _ in ties:
    counts[stage] = counts.get(stage, 0) + 1
print("xprop_probe: %d reset ties, %s" % (len(ties), ", ".join(
    "%d at stage %d" % (counts[stage], stage) if stage else "%d always" % counts[stage] for stage in sorted(counts))))
