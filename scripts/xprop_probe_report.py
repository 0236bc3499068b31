import collections
import os
import re
import sys

folder = sys.argv[1]

# one row per tie: index, register, stage, reset net
ties = []
for line in open(os.path.join(folder, "ties.txt")):
    index, register, stage, _ = line.split(None, 3)
    ties.append((int(index), register, int(stage)))
if not ties:
    sys.exit("xprop_probe: no ties in " + folder)

# phase of the first failure
# A failing line names its phase where the bench samples pins. Otherwise the
# bench's progress lines before it tell how far the run had come.
def phase(first, log):
    match = re.search(r" in (idle|configuration|training|traffic)$", first)
    if match:
        return match.group(1)
    if "with rst_n low" in first:
        return "reset"
    if first.startswith("out_d unknown with out_valid high"):
        return "traffic"
    before = log[:log.find("xprop_sim: " + first)]
    if "xprop_sim: LANE_TAP 15 reads" in before:
        return "traffic"
    if re.search(r"^xprop_sim: STATUS \w+ at", before, re.M):
        return "after training"
    if "clk cycles after release" in before:
        return "configuration or training"
    return "idle"

# each run passes with the bench's PASS line and status 0, or fails with a
# failing line of the bench and another status; anything else is undecided
caught = []
passed = []
undecided = []
for index, register, stage in ties:
    base = os.path.join(folder, "tie_%d" % index)
    try:
        status = int(open(base + ".status").read().strip())
        log = open(base + ".log", errors="replace").read()
        first = open(base + ".first").read().strip()
    except (OSError, ValueError) as error:
        undecided.append((index, register, stage, "no result: %s" % error))
        continue
    passes = re.search(r"^xprop_sim: PASS,", log, re.M) is not None
    if status == 0 and passes and not first:
        passed.append((index, register, stage))
    elif status != 0 and not passes and first:
        caught.append((index, register, stage, first, phase(first, log)))
    else:
        undecided.append((index, register, stage, "status %d, %s, first failing line '%s'"
                          % (status, "PASS" if passes else "no PASS", first)))

def unit(register):
    return register.split(".")[0]

for index, register, stage, first, when in caught:
    print("xprop_probe: caught %d %s stage %d in %s: %s" % (index, register, stage, when, first))
for index, register, stage in passed:
    print("xprop_probe: pass %d %s stage %d" % (index, register, stage))
for index, register, stage, reason in undecided:
    print("xprop_probe: undecided %d %s stage %d: %s" % (index, register, stage, reason))

# counts by unit and by the phase of the first failure
units = sorted({unit(register) for _, register, _ in ties})
print("xprop_probe: unit ties caught pass")
for name in units:
    print("xprop_probe: %s %d %d %d" % (name, sum(unit(tie[1]) == name for tie in ties),
                                        sum(unit(tie[1]) == name for tie in caught),
                                        sum(unit(tie[1]) == name for tie in passed)))
phases = collections.Counter(tie[4] for tie in caught)
print("xprop_probe: caught by phase: %s" % ", ".join("%s %d" % item for item in sorted(phases.items())))
print("xprop_probe: %d ties, %d caught, %d pass, %d undecided" % (len(ties), len(caught), len(passed),
                                                                 len(undecided)))
sys.exit(1 if undecided else 0)
