import sys

import klayout.db as db

def_file, gds_in, gds_out = sys.argv[1:4]

layout = db.Layout()
layout.read(gds_in)
top = layout.top_cell()


def um(value):
    return int(round(value / layout.dbu))


def shapes(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


def tile(name, boxes, width, height):
    cell = layout.create_cell(name)
    for layer, datatype, x0, y0, x1, y1 in boxes:
        cell.shapes(layout.layer(layer, datatype)).insert(db.Box(um(x0), um(y0), um(x1), um(y1)))
    return cell, db.Box(0, 0, um(width), um(height))


# the area inside the pad ring, the rows and a channel around them short of the pads
rows = db.Region()
with open(def_file) as channel:
    units = 1000
    for line in channel:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        if words and words[0] == "ROW":
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            rows.insert(db.Box(x, y, x + count * step, y + 1))
channel_width = 50.0
inside = db.Region(rows.bbox()).sized(um(channel_width))

# outlines of the placed cells, memories and pads
# Nothing of a device layer may lie over a cell, so Activ and GatPoly fill stay
# outside every outline, and metal fill stays off the memories and pads.
cells = db.Region()
blocks = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_") or name.endswith("_FILL_CELL") or name.startswith("sealring"):
        continue
    cells.insert(instance.bbox())
    if not name.startswith("sg13g2_") or name.startswith("sg13g2_IOPad") or name.startswith("sg13g2_Filler") \
            or name == "sg13g2_Corner":
        blocks.insert(instance.bbox())
cells.merge()
blocks.merge()
# Activ and GatPoly
# All device shapes of a cell lie inside its outline, so 1.5 um from the
# outlines covers every keep-out of the kit's fill rules. A tile holds one
# Activ and one GatPoly square, 1.1 um apart, with the filler spacings to the
# next tile inside it.
device_area = inside - cells.sized(um(1.5))
device_tile, device_box = tile("ActGatP_TILE", [(1, 22, 0.25, 0.25, 4.85, 4.85), (5, 22, 5.95, 0.45, 7.95, 4.65)], 9.0, 5.1)
top.fill_region(device_area, device_tile.cell_index(), device_box, None)

# metals
# Squares of 1 um at a pitch of 2 um go into the gaps that the kit's fill left,
# 0.42 um from all other metal of their layer. The gaps are found tile by tile.
allowed = inside - blocks
for layer in (8, 10, 30, 50, 67):
    gaps = db.Region()
    processor = db.TilingProcessor()
    processor.tile_size(200.0, 200.0)
    processor.tile_border(1.0, 1.0)
    processor.threads = 8
    for datatype in (0, 2, 22, 23):
        index = layout.find_layer(layer, datatype)
        if index is not None:
            processor.input(f"metal{datatype}", layout, top.cell_index(), index)
        else:
            processor.input(f"metal{datatype}", db.Region())
    processor.var("allowed", allowed)
    processor.output("gaps", gaps)
    processor.queue("var keep = (metal0 + metal2 + metal22 + metal23).sized(420); "
                    "_output(gaps, (allowed & _tile) - keep)")
    processor.execute(f"Metal{layer} gaps")
    metal_tile, metal_box = tile(f"Metal{layer}_TILE", [(layer, 22, 0.5, 0.5, 1.5, 1.5)], 2.0, 2.0)
    top.fill_region(gaps, metal_tile.cell_index(), metal_box, None)

# a tile that found no room is no second top cell
for cell in [layout.cell(index) for index in top.each_child_cell()] + list(layout.top_cells()):
    if cell.name.endswith("_TILE") and cell.parent_cells() == 0:
        layout.delete_cell(cell.cell_index())

# coverage inside the pad ring, for the log
area = inside.area()
for name, layer in (("Activ", 1), ("GatPoly", 5)):
    covered = (shapes(layer, 0) + shapes(layer, 22)) & inside
    covered.merge()
    print(f"fill: {name} covers {100.0 * covered.area() / area:.1f}% inside the pad ring")

layout.write(gds_out)
