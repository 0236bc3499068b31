import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
sram_master = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
step, def_file, gds_file = sys.argv[1:4]


def die_of(def_file):
    with open(def_file) as channel:
        for line in channel:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("DIEAREA"):
                numbers = [int(word) for word in line.replace("(", " ").replace(")", " ").split()[1:5]]
                return [number / units for number in numbers]
    sys.exit(f"gds: no DIEAREA in {def_file}")


# the seal ring's settings for the kit's script
# The ring stands outside the die, since the bond pads reach its edge, and 62 um
# out keeps the kit's recommended 25 um between the pads and its inner edge.
# The script's PCell takes width along y and height along x.
seal_margin = 62.0
if step == "ring":
    x0, y0, x1, y1 = die_of(def_file)
    margin = seal_margin
    print(f"-rd width={y1 - y0 + 2 * margin} -rd height={x1 - x0 + 2 * margin} "
          f"-rd offset_x={x0 - margin} -rd offset_y={y0 - margin}")
    sys.exit(0)

# the layout with the seal ring and fill holds the merged design as it was, inside the ring
if step == "check":
    layout = db.Layout()
    layout.read(gds_file)
    top = layout.top_cell()
    x0, y0, x1, y1 = die_of(def_file)
    margin = seal_margin
    box = top.dbbox()
    expected = db.DBox(x0 - margin, y0 - margin, x1 + margin, y1 + margin)
    if top.name != os.environ["TOP"] or not box.inside(expected) or box.width() < expected.width() - 1:
        sys.exit(f"gds: top cell {top.name} spans {box}, the seal ring should span {expected}")
    print(f"gds: {top.name} spans {box}")
    sys.exit(0)


# views
lefs = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(platform, "lef", "sg13g2_io.lef"),
    os.path.join(platform, "lef", "bondpad_70x70.lef"),
    os.path.join(sram, "lef", sram_master + ".lef"),
]
layouts = [
    os.path.join(platform, "gds", "sg13g2_stdcell.gds"),
    os.path.join(platform, "gds", "sg13g2_io.gds"),
    os.path.join(platform, "gds", "bondpad_70x70.gds"),
    os.path.join(sram, "gds", sram_master + ".gds"),
]

# the technology's reader settings, with the flow's views in place of its empty lists
# The views are given by absolute path, so the DEF may lie in any folder.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.map_file = os.path.join(platform, "sg13g2.map")
config.macro_layout_files = layouts
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# every placed master has its drawn layout
empty = []
masters = {layout.cell(instance.cell_index).name for instance in top.each_inst()}
for name in sorted(masters):
    cell = layout.cell(name)
    if cell.is_empty() or cell.bbox().empty():
        empty.append(name)
if empty:
    sys.exit(f"gds: masters without layout: {' '.join(empty)}")

layout.write(gds_file)
print(f"gds: {top.name} with {len(masters)} masters, {top.dbbox()}")
