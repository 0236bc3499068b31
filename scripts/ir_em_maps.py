import argparse
import csv
import re
import sys

import klayout.db as db
import klayout.lay as lay

from check_supply_em import (NETS, CheckError, analyze, read_def_supply, read_macro_sizes, read_segments,
                             read_tech_lef, read_text, spec_limits)

CELL_UM = 10.0
COLOURS = [(0.0, 0x1a2a80), (0.25, 0x1f8fd0), (0.5, 0x3fbf5f), (0.75, 0xf0d020), (1.0, 0xd02020)]
WIDTH_PX, HEIGHT_PX = 1800, 1150


def read_voltages(ir_dir, net):
    """Supply voltage of the solver's run and the voltage of each node."""
    log = read_text(f"{ir_dir}/{net}.log")
    supply = re.search(r"Supply voltage\s*:\s*([0-9.eE+-]+) V", log)
    if not supply:
        raise CheckError(f"{ir_dir}/{net}.log states no supply voltage")
    nodes = []
    with open(f"{ir_dir}/{net}.voltage.csv", newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [name.strip() for name in header[3:6]] != ["X location", "Y location", "Voltage"]:
            raise CheckError(f"{ir_dir}/{net}.voltage.csv has no voltage header")
        for number, row in enumerate(reader, start=2):
            try:
                nodes.append((float(row[3]), float(row[4]), float(row[5])))
            except (IndexError, ValueError):
                raise CheckError(f"{ir_dir}/{net}.voltage.csv line {number} unread")
    if not nodes:
        raise CheckError(f"{ir_dir}/{net}.voltage.csv holds no node")
    return float(supply.group(1)), nodes


def grid_of(die, points):
    """Largest value in each cell of a grid over the die, None where no point falls."""
    columns = int((die[2] - die[0]) // CELL_UM) + 1
    rows = int((die[3] - die[1]) // CELL_UM) + 1
    grid = [None] * (columns * rows)
    for x, y, value in points:
        column = min(max(int((x - die[0]) // CELL_UM), 0), columns - 1)
        row = min(max(int((y - die[1]) // CELL_UM), 0), rows - 1)
        index = row * columns + column
        if grid[index] is None or value > grid[index]:
            grid[index] = value
    return columns, rows, grid


def colour_image(columns, rows, values, low, high, left, bottom, pixel_width, pixel_height):
    image = lay.Image(columns, rows, [low if value is None else value for value in values])
    image.pixel_width = pixel_width
    image.pixel_height = pixel_height
    image.trans = db.DCplxTrans(1.0, 0.0, False, db.DVector(left, bottom))
    mapping = lay.ImageDataMapping()
    mapping.clear_colormap()
    for position, colour in COLOURS:
        mapping.add_colormap_entry(position, colour)
    image.data_mapping = mapping
    image.min_value = low
    image.max_value = high
    for index, value in enumerate(values):
        if value is None:
            image.set_mask(index % columns, index // columns, False)
    return image


def draw_map(path, die, points, high, unit, title, subtitle):
    """Values drawn over the die outline with a colour scale from 0 to high."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("map")
    outline = layout.layer(1, 0)
    labels = layout.layer(2, 0)
    width, height = die[2] - die[0], die[3] - die[1]
    text_size = height / 28
    top.shapes(outline).insert(db.DBox(*die))

    # title and colour scale
    top.shapes(labels).insert(db.DText(title, db.DTrans(db.DVector(die[0], die[3] + 3.2 * text_size))))
    top.shapes(labels).insert(db.DText(subtitle, db.DTrans(db.DVector(die[0], die[3] + 1.2 * text_size))))
    bar_left = die[2] + width * 0.03
    bar_width = width * 0.03
    steps = 100
    bar = colour_image(1, steps, [high * (index + 0.5) / steps for index in range(steps)], 0.0, high,
                       bar_left, die[1], bar_width, height / steps)
    top.shapes(outline).insert(db.DBox(bar_left, die[1], bar_left + bar_width, die[3]))
    for fraction in (0.0, 0.25, 0.5, 0.75, 1.0):
        y = die[1] + fraction * height
        top.shapes(outline).insert(db.DBox(bar_left + bar_width, y - 1, bar_left + bar_width * 1.3, y + 1))
        top.shapes(labels).insert(db.DText(f"{fraction * high:.3g} {unit}",
                                           db.DTrans(db.DVector(bar_left + bar_width * 1.45, y - text_size / 2))))

    columns, rows, grid = grid_of(die, points)
    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-font", "0"),
                       ("default-text-size", f"{text_size}"), ("apply-text-trans", "true"),
                       ("text-color", "#000000"), ("bitmap-oversampling", "1")):
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for source in ("1/0@1", "2/0@1"):
        node = lay.LayerPropertiesNode()
        node.source = source
        node.frame_color = 0x000000
        node.fill_color = 0x000000
        node.dither_pattern = 1
        node.width = 2
        view.insert_layer(view.end_layers(), node)
    view.insert_image(colour_image(columns, rows, grid, 0.0, high, die[0], die[1], CELL_UM, CELL_UM))
    view.insert_image(bar)
    frame = db.DBox(die[0] - width * 0.02, die[1] - height * 0.04, die[2] + width * 0.17, die[3] + height * 0.2)
    view.save_image_with_options(path, WIDTH_PX, HEIGHT_PX, 0, 1, 0, frame, False)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="the sign-off run's ir folder")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True)
    parser.add_argument("--spec", required=True)
    parser.add_argument("--run", required=True, help="name of the sign-off run for the titles")
    parser.add_argument("--out", required=True, help="folder of the pictures")
    arguments = parser.parse_args()

    try:
        share, scale = spec_limits(arguments.spec)
        layers = read_tech_lef(arguments.tech_lef)
        die, shapes, outlines = read_def_supply(arguments.def_path, NETS, read_macro_sizes(arguments.cell_lef))
        supply = read_voltages(arguments.ir, "VDD")[0]
        for net in NETS:
            nodes = read_voltages(arguments.ir, net)[1]
            ground = net == "VSS"
            drops = [(x, y, 1000.0 * (volts if ground else supply - volts)) for x, y, volts in nodes]
            worst = max(drops, key=lambda node: node[2])
            path = f"{arguments.out}/ir_{net.lower()}.png"
            draw_map(path, die, drops, worst[2], "mV",
                     f"Static IR drop on {net} at the workload, run {arguments.run}",
                     f"largest {worst[2]:.2f} mV ({worst[2] / supply / 10:.2f}% of {supply:g} V) at "
                     f"({worst[0]:.0f}, {worst[1]:.0f}) um, largest drop per {CELL_UM:.0f} um square")
            print(f"map {path}: worst drop {worst[2]:.2f} mV")

            rows = read_segments(f"{arguments.ir}/{net}.current.csv")
            _, points, _ = analyze(net, rows, shapes[net], outlines, layers, share, scale)
            uses = [(x, y, 100.0 * use) for x, y, use in points]
            worst = max(uses, key=lambda point: point[2])
            path = f"{arguments.out}/em_{net.lower()}.png"
            draw_map(path, die, uses, 100.0, "%",
                     f"Current density on {net} at {scale:g} times the workload, run {arguments.run}",
                     f"use of {100 * share:.0f}% of the LEF limit per wire and via cut, largest {worst[2]:.1f}% at "
                     f"({worst[0]:.0f}, {worst[1]:.0f}) um, largest per {CELL_UM:.0f} um square")
            print(f"map {path}: worst use {worst[2]:.1f}%")
    except (CheckError, OSError) as error:
        print(f"maps: cannot draw: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
