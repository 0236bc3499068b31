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


# the area inside the pad ring, the rows and the channel around them up to the pads
rows = db.DBox()
with open(def_file) as channel:
    units = 1000
    for line in channel:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        if words and words[0] == "ROW":
            x, y, step = int(words[3]) / units, int(words[4]) / units, int(words[11]) / units
            rows += db.DBox(x, y, x + int(words[7]) * step, y)
channel_width = 60.0
inside = db.Region(db.Box(um(rows.left), um(rows.bottom), um(rows.right), um(rows.top))).sized(um(channel_width))

# outlines of the placed cells, memories and pads
# Nothing of a device layer may lie over a cell, so the fill stays outside
# every outline. Vias, the kit's fill and the seal ring are no cells.
cells = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if not (name.startswith("VIA_") or name.endswith("_FILL_CELL") or name.startswith("sealring")):
        cells.insert(instance.bbox())
cells.merge()

# Activ and GatPoly
# All device shapes of a cell lie inside its outline, so 1.5 um from the
# outlines covers every keep-out of the kit's fill rules. A tile holds two
# Activ squares and one GatPoly square, 1.1 um apart, with the filler spacings
# to the next tile inside it, for 56% Activ and 16% GatPoly where it fits.
device_area = inside - cells.sized(um(1.5))
device_tile, device_box = tile("ActGatP_TILE", [(1, 22, 0.25, 0.25, 4.95, 4.95), (1, 22, 5.45, 0.25, 10.15, 4.95),
                                                 (5, 22, 11.25, 0.45, 14.25, 4.75)], 15.1, 5.2)
top.fill_region(device_area, device_tile.cell_index(), device_box, None)

# a tile that found no room is no second top cell
for cell in [layout.cell(index) for index in top.each_child_cell()] + list(layout.top_cells()):
    if cell.name.endswith("_TILE") and cell.parent_cells() == 0:
        layout.delete_cell(cell.cell_index())

# coverage, for the log
for name, layer in (("Activ", 1), ("GatPoly", 5)):
    covered = shapes(layer, 0) + shapes(layer, 22)
    covered.merge()
    print(f"fill: {name} covers {100.0 * covered.area() / top.bbox().area():.1f}% of the chip")

layout.write(gds_out)
