import argparse
import hashlib
import re
import sys

import klayout.db as db


def digest_of(items):
    hasher = hashlib.sha256()
    for item in sorted(items):
        hasher.update(item.encode())
        hasher.update(b"\n")
    return hasher.hexdigest()[:32]


def shape_text(shape):
    if shape.is_text():
        return "text " + str(shape.text)
    if shape.is_box():
        return "box " + str(shape.box)
    if shape.is_path():
        return "path " + str(shape.path)
    if shape.is_polygon() or shape.is_simple_polygon():
        return "polygon " + str(shape.polygon)
    if shape.is_edge():
        return "edge " + str(shape.edge)
    return "other " + str(shape)


def gds_lines(path):
    layout = db.Layout()
    layout.read(path)
    lines = [f"gds dbu {layout.dbu:g}"]
    for cell in sorted(layout.each_cell(), key=lambda c: c.name):
        for layer_index in layout.layer_indexes():
            shapes = cell.shapes(layer_index)
            if shapes.is_empty():
                continue
            info = layout.get_info(layer_index)
            texts = [shape_text(shape) for shape in shapes.each()]
            lines.append(f"gds cell {cell.name} layer {info.layer}/{info.datatype} "
                         f"shapes {len(texts)} {digest_of(texts)}")
        instances = [f"{layout.cell(inst.cell_index).name} {inst.cplx_trans} {inst.na}x{inst.nb}"
                     for inst in cell.each_inst()]
        if instances:
            lines.append(f"gds cell {cell.name} instances {len(instances)} {digest_of(instances)}")
    return lines


# DEF statements end with ';', and a section runs from its keyword to END
def def_lines(path):
    with open(path) as handle:
        text = handle.read()
    lines = []
    header = text.split("\nCOMPONENTS", 1)[0]
    header_statements = [s.strip() for s in header.split(";") if s.strip()]
    lines.append(f"def header statements {len(header_statements)} {digest_of(header_statements)}")
    for match in re.finditer(r"^(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS|VIAS|NONDEFAULTRULES|GROUPS|REGIONS)"
                             r" (\d+) ;\n(.*?)^END \1", text, re.M | re.S):
        section, count, body = match.group(1), int(match.group(2)), match.group(3)
        statements = [" ".join(s.split()) for s in body.split(";") if s.strip()]
        if len(statements) != count:
            sys.exit(f"layout_digest: {path} section {section} declares {count} statements, holds {len(statements)}")
        lines.append(f"def section {section} statements {count} {digest_of(statements)}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--against")
    args = parser.parse_args()

    lines = def_lines(args.def_path) + gds_lines(args.gds)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"layout_digest: {len(lines)} lines written to {args.out}")
    if not args.against:
        return

    with open(args.against) as handle:
        reference = [line.rstrip("\n") for line in handle if line.strip()]
    missing = sorted(set(reference) - set(lines))
    added = sorted(set(lines) - set(reference))
    for line in missing:
        print(f"layout_digest: only in {args.against}: {line}")
    for line in added:
        print(f"layout_digest: only in this layout: {line}")
    if missing or added or len(reference) != len(lines):
        sys.exit(f"layout_digest: FAIL, {len(missing) + len(added)} lines differ from {args.against}")
    print(f"layout_digest: PASS, all {len(lines)} lines equal {args.against}")


if __name__ == "__main__":
    main()
