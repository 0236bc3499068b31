import argparse
import re
import sys

import klayout.db as db

from check_supply_em import CheckError, read_text


def spec_rule(spec_path):
    text = re.sub(r"\s+", " ", read_text(spec_path))
    match = re.search(r"TopMetal2 lines wider than ([0-9.]+) µm keep ([0-9.]+) µm from parallel "
                      r"neighbours over ([0-9.]+) µm", text)
    if not match:
        raise CheckError("the specification states no spacing of wide TopMetal2 lines")
    return tuple(float(value) for value in match.groups())


def drawing_layer(map_path, name):
    for line in read_text(map_path).splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == name and "NET" in words[1].split(","):
            return int(words[2]), int(words[3])
    raise CheckError(f"the layer map names no drawing layer for {name}")


def side_probes(edge):
    """Small boxes just to both sides of an edge's middle, one of which lies in its polygon."""
    dx, dy = edge.p2.x - edge.p1.x, edge.p2.y - edge.p1.y
    length = max(abs(dx), abs(dy))
    middle = db.Point((edge.p1.x + edge.p2.x) // 2, (edge.p1.y + edge.p2.y) // 2)
    probes = []
    for side in (1, -1):
        center = middle + db.Vector(side * round(2 * dy / length), -side * round(2 * dx / length))
        probes.append(db.Region(db.Box(center.x - 1, center.y - 1, center.x + 1, center.y + 1)))
    return probes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--spec", required=True)
    parser.add_argument("--layer-map", required=True)
    arguments = parser.parse_args()

    try:
        wide_um, space_um, run_um = spec_rule(arguments.spec)
        layer, datatype = drawing_layer(arguments.layer_map, "TopMetal2")
        layout = db.Layout()
        layout.read(arguments.gds)
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CheckError(f"{len(tops)} top cells in {arguments.gds}")
        index = layout.find_layer(layer, datatype)
        if index is None:
            raise CheckError(f"no TopMetal2 ({layer}/{datatype}) in {arguments.gds}")
        dbu = layout.dbu
        metal = db.Region(tops[0].begin_shapes_rec(index))
        metal.merge()
        if metal.is_empty():
            raise CheckError("TopMetal2 holds no shape")

        # wide parts and close parallel runs
        # An opening by just over half the width keeps the parts wider than it.
        # Projection metrics measure only where two edges face each other, so
        # the projected length is the parallel run.
        half = int(round(wide_um / 2 / dbu)) + 1
        wide = metal.sized(-half).sized(half) & metal
        pairs = metal.space_check(int(round(space_um / dbu)), False, db.Metrics.Projection,
                                  None, int(round(run_um / dbu)) + 1, None)
        violations = []
        for pair in pairs.each():
            beside_wide = any(not (probe & wide).is_empty()
                              for edge in (pair.first, pair.second) for probe in side_probes(edge))
            if beside_wide:
                violations.append(pair)
    except (CheckError, RuntimeError, OSError) as error:
        print(f"FAIL tm2_bR           cannot run: {error}")
        return 1

    print(f"TopMetal2 {layer}/{datatype} of {tops[0].name}: {metal.count()} polygons, "
          f"{wide.count()} parts wider than {wide_um} um, {pairs.count()} runs over {run_um} um closer than {space_um} um")
    for pair in violations[:20]:
        box = pair.bbox()
        print(f"  space {pair.distance() * dbu:.3f} um over {max(pair.first.length(), pair.second.length()) * dbu:.1f} um"
              f" at ({box.left * dbu:.2f} {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f} {box.top * dbu:.2f})")
    if violations:
        closest = min(pair.distance() for pair in violations) * dbu
        print(f"FAIL tm2_bR           {len(violations)} runs beside lines wider than {wide_um} um closer than "
              f"{space_um} um over more than {run_um} um, closest {closest:.3f} um")
        print("check_tm2_spacing: failed")
        return 1
    print(f"PASS tm2_bR           no run beside a line wider than {wide_um} um closer than {space_um} um "
          f"over more than {run_um} um")
    print("check_tm2_spacing: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
