import multiprocessing
import sys

import klayout.db as db

def_file, gds_in, gds_out = sys.argv[1:4]
workers = int(sys.argv[4]) if len(sys.argv) > 4 else 4

layout = db.Layout()
layout.read(gds_in)
top = layout.top_cell()


def um(value):
    return int(round(value / layout.dbu))


# the rows and the channel around them up to the pads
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
inside = rows.enlarged(60.0, 60.0)

# metal layers, with the direction of their wires
# The kit's fill leaves gaps under 4.4 um empty, and a logic area routed at a
# moderate density has few wider ones, so its 800 um windows stay under 25%.
# This fill goes after the kit's, into the gaps that remain, with bars along
# the layer's wires first and squares after, 0.42 um from everything. Each
# pass fills what the passes before left of a gap, not only the gaps they
# could not use at all.
metals = [(8, "horizontal"), (10, "vertical"), (30, "horizontal"), (50, "vertical"), (67, "horizontal")]
space = 0.42
half = space / 2
short, long = 1.0, 3.0
tile_size = 100.0
trans = layout.find_layer(26, 0)
no_fill = layout.find_layer(160, 0)


def region(layer, datatype, box):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec_touching(index, box))


def pattern(width, height):
    # each box carries half the fill-to-fill space around its shape
    box = db.Box(-um(half), -um(half), um(width + half), um(height + half))
    return box, db.Vector(um(width + space), 0), db.Vector(0, um(height + space))


def fill_tile(corner):
    x, y = corner
    box = db.Box(um(x), um(y), um(x + tile_size), um(y + tile_size)) & inside.to_itype(layout.dbu)
    grown = box.enlarged(um(2.0), um(2.0))
    placed = []
    for layer, direction in metals:
        blocked = db.Region()
        for datatype in (0, 2, 22, 23, 24):
            blocked += region(layer, datatype, grown)
        blocked = blocked.sized(um(half))
        if trans is not None:
            blocked += db.Region(top.begin_shapes_rec_touching(trans, grown)).sized(um(1.0 - half))
        if no_fill is not None:
            blocked += db.Region(top.begin_shapes_rec_touching(no_fill, grown))
        free = db.Region(box) - blocked
        shapes = [(long, short), (short, short)] if direction == "horizontal" else [(short, long), (short, short)]
        for width, height in shapes:
            fill_box, row_step, column_step = pattern(width, height)
            for shift in ((0, 0), (0.71, 0.71), (0.71, 0), (0, 0.71)):
                if free.is_empty():
                    break
                cell = layout.create_cell("metal_fill_probe")
                cell.shapes(layout.layer(1000, 0)).insert(db.Box(0, 0, um(width), um(height)))
                left = db.Region()
                top_probe = layout.create_cell("metal_fill_holder")
                top_probe.fill_region(free, cell.cell_index(), fill_box, row_step, column_step,
                                      db.Point(um(shift[0]), um(shift[1])), left, db.Vector(0, 0), None)
                taken = db.Region()
                for instance in top_probe.each_inst():
                    for item in instance.cell_inst.each_trans():
                        point = item.disp
                        placed.append((layer, point.x, point.y, point.x + um(width), point.y + um(height)))
                        taken.insert(db.Box(point.x, point.y, point.x + um(width), point.y + um(height)))
                layout.delete_cell(top_probe.cell_index())
                layout.delete_cell(cell.cell_index())
                free = free - taken.sized(um(half))
    return placed


# tiles over the rows, in parallel
corners = []
y = inside.bottom
while y < inside.top:
    x = inside.left
    while x < inside.right:
        corners.append((x, y))
        x += tile_size
    y += tile_size

count = {layer: 0 for layer, _ in metals}
with multiprocessing.get_context("fork").Pool(workers) as pool:
    for placed in pool.imap(fill_tile, corners, chunksize=4):
        for layer, x0, y0, x1, y1 in placed:
            top.shapes(layout.layer(layer, 22)).insert(db.Box(x0, y0, x1, y1))
            count[layer] += 1

for layer, _ in metals:
    print(f"fill: {count[layer]} own fill shapes on layer {layer}")
layout.write(gds_out)
