import argparse
import pathlib
import re
import sys


def read_case(path):
    case = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        key, _, value = line.partition(" ")
        if key not in ("mutant", "unit", "file", "line", "from", "to", "note"):
            sys.exit(f"mutate: {path}:{number}: unknown key {key}")
        case[key] = value
    for key in ("unit", "file", "line", "from", "to"):
        if key not in case:
            sys.exit(f"mutate: {path}: no {key}")
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("output")
    parser.add_argument("--root", default=".")
    parser.add_argument("--keep-name", action="store_true")
    args = parser.parse_args()

    case = read_case(args.case)
    source = pathlib.Path(args.root, case["file"]).read_text().splitlines(keepends=True)

    # the change, on its own line only
    index = int(case["line"]) - 1
    if index >= len(source) or source[index].count(case["from"]) != 1:
        sys.exit(f"mutate: {case['file']}:{case['line']} does not hold '{case['from']}' once")
    source[index] = source[index].replace(case["from"], case["to"])

    # the mutated unit gets a name of its own beside the original
    header = re.compile(rf"^module {re.escape(case['unit'])}\b")
    headers = [number for number, line in enumerate(source) if header.match(line)]
    if len(headers) != 1:
        sys.exit(f"mutate: {case['file']} does not declare module {case['unit']} once")
    if not args.keep_name:
        source[headers[0]] = header.sub(f"module {case['unit']}_mutant", source[headers[0]])

    pathlib.Path(args.output).write_text("".join(source))
    name = case["unit"] if args.keep_name else f"{case['unit']}_mutant"
    print(f"mutate: {case['file']}:{case['line']} '{case['from']}' -> '{case['to']}' in {name}")


if __name__ == "__main__":
    main()
