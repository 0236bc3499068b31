import argparse
import re
import sys

ESCAPE = re.compile(r"\\.")


def depth_change(line):
    bare = ESCAPE.sub("", line)
    return bare.count("(") - bare.count(")")


def main():
    parser = argparse.ArgumentParser(description="An SDF without the timing checks of the listed instances.")
    parser.add_argument("source")
    parser.add_argument("instances", help="file with one instance name a line")
    parser.add_argument("target")
    arguments = parser.parse_args()
    with open(arguments.instances) as handle:
        wanted = {line.strip() for line in handle if line.strip()}
    if not wanted:
        sys.exit(f"sdf_untimed: {arguments.instances} lists no instance")

    # copy cell by cell
    # A cell of a listed instance loses its TIMINGCHECK block and keeps its delays.
    untimed = set()
    checks = 0
    depth = 0
    instance = None
    skipping = 0
    with open(arguments.source) as source, open(arguments.target, "w") as target:
        for line in source:
            words = line.split()
            if depth == 1 and words[:1] == ["(CELL"]:
                instance = None
            elif depth == 2 and words[:1] == ["(INSTANCE"]:
                instance = ESCAPE.sub(lambda match: match.group(0)[1], line.strip()[len("(INSTANCE"):-1].strip())
            elif depth == 2 and words[:1] == ["(TIMINGCHECK"] and instance in wanted:
                untimed.add(instance)
                skipping = depth
            if skipping and depth == skipping + 1 and line.lstrip().startswith("("):
                checks += 1
            depth += depth_change(line)
            if skipping:
                if depth <= skipping:
                    skipping = 0
                continue
            target.write(line)
    if depth != 0:
        sys.exit(f"sdf_untimed: {arguments.source} ends inside a block")

    missing = sorted(wanted - untimed)
    if missing:
        sys.exit(f"sdf_untimed: {len(missing)} instances have no timing checks in {arguments.source}, such as {missing[:3]}")
    print(f"sdf_untimed: {checks} timing checks of {len(untimed)} instances left out")


if __name__ == "__main__":
    main()
