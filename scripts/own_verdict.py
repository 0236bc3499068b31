import argparse
import re
import sys

ITEM = re.compile(r"^(PASS|FAIL|SKIP)\s+(\S+)\s*(.*)$")
CLOSING = re.compile(r"^check_\w+: (passed|failed)\b")


def listed_items(path):
    items = {}
    with open(path) as pending:
        for line in pending:
            fields = line.split(maxsplit=1)
            if len(fields) == 2 and fields[0].startswith("own:"):
                items[fields[0][len("own:"):]] = fields[1].strip()
    return items


def verdict(lines, runs, listed):
    failures = []
    closings = 0
    faults = []
    for line in lines:
        line = line.rstrip("\n")
        match = ITEM.match(line)
        if match and match.group(1) == "FAIL":
            failures.append((match.group(2), line))
            if "cannot run" in match.group(3):
                faults.append(f"{match.group(2)} cannot run")
        elif CLOSING.match(line):
            closings += 1
        elif line.startswith("Error"):
            faults.append(line)
    if closings != runs:
        faults.append(f"{closings} of {runs} runs of the check ended with their verdict")
    if not failures:
        faults.append("the check failed with no FAIL line")
    unlisted = [name for name, _ in failures if name not in listed]
    if unlisted:
        faults.append("not listed as a miss: " + ", ".join(unlisted))
    return failures, faults


def main():
    parser = argparse.ArgumentParser(
        description="Tell whether a failed own check failed on listed misses only.")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--runs", type=int, required=True)
    parser.add_argument("--check", required=True)
    parser.add_argument("--misses", help="file to which the listed misses are appended")
    arguments = parser.parse_args()

    listed = listed_items(arguments.pending)
    failures, faults = verdict(sys.stdin.readlines(), arguments.runs, listed)

    # any fault leaves the check failed as it is
    if faults:
        for fault in faults:
            print(f"own check {arguments.check}: {fault}")
        return 1

    # listed misses with their figures
    lines = [f"listed miss {name} (own:{name}): {line}" for name, line in failures]
    for line in lines:
        print(line)
    if arguments.misses:
        with open(arguments.misses, "a") as misses:
            misses.write("".join(line + "\n" for line in lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
