# =============================================================================
# gds.py : final DEF with cells, SRAMs and partitions, filled
# =============================================================================

import os
import re
import sys
import time

import klayout.db as db

platform_dir = os.environ["PLATFORM_DIR"]
sram_dir = os.environ["SRAM_DIR"]
build_dir = os.environ.get("TOP_BUILD_DIR", "build/solano_iqc")
channel_gds = os.path.abspath(os.environ.get("CHANNEL_GDS", "build/iqc_channel/final.gds"))
abstract_dir = os.path.abspath(os.environ.get("ABSTRACT_DIR", "build/iqc_channel/abstract"))
design = "solano_iqc"
partition = "iqc_channel"
srams = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]
started = time.time()

# -----------------------------------------------------------------------------
# DEF with the LEFs named
# -----------------------------------------------------------------------------

# The technology file finds its LEFs beside the DEF unless they are named,
# and a DEF read without them loses its vias with only a warning.
technology = db.Technology()
technology.load(f"{platform_dir}/sg13g2.lyt")
options = technology.load_layout_options
options.lefdef_config.map_file = f"{platform_dir}/sg13g2.map"
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [
    f"{platform_dir}/lef/sg13g2_tech.lef",
    f"{platform_dir}/lef/sg13g2_stdcell.lef",
    *[f"{sram_dir}/lef/{sram}.lef" for sram in srams],
    f"{abstract_dir}/{partition}.lef",
]

layout = db.Layout()
layout.read(f"{build_dir}/final.def", options)
top_index = layout.cell(design).cell_index()

# -----------------------------------------------------------------------------
# Cell, SRAM and partition layouts
# -----------------------------------------------------------------------------

# Cells from the LEFs are emptied and take their drawn layout from the GDS.
# Vias that the DEF defines stay. The partition's GDS brings its own copies
# of the cells, which merge by name with the kit's.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

for gds in (f"{platform_dir}/gds/sg13g2_stdcell.gds",
            *[f"{sram_dir}/gds/{sram}.gds" for sram in srams],
            channel_gds):
    layout.read(gds)

final = db.Layout()
final.dbu = layout.dbu
top = final.create_cell(design)
top.copy_tree(layout.cell(design))
print(f"gds: merged in {time.time() - started:.0f} s")

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# The SRAMs' bit-cell kit holds a few cells that are empty by design
empty_allowed = re.compile(
    r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")

errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not empty_allowed.fullmatch(cell.name):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not placed")
        errors += 1

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

# Fill shapes go on datatype 22 of each layer, in the top cell, in tiles
# kept clear of the top's own shapes of the layer. The partitions and SRAMs
# are left out whole: flattened, their shapes took minutes a layer. Activ
# and GatPoly fill, a device layer, also stays off every cell's outline.
# Sizes and spacings are the kit's filler rules.
def um(value):
    return int(round(value / final.dbu))


die = top.bbox()
die_region = db.Region(die)
cell_outlines = db.Region()
macro_outlines = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        continue
    cell_outlines.insert(instance.bbox())
    if name == partition or name in srams:
        macro_outlines.insert(instance.bbox())
cell_outlines.merge()
macro_outlines = macro_outlines.merged().sized(um(2.0))


def drawn(layer, datatype=0):
    index = final.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_cells(partition)
    for sram in srams:
        shapes.unselect_cells(sram)
    region = db.Region(shapes)
    region.merge()
    return region


def fill(name, layer, width, height, space, keep_clear, also_clear):
    tick = time.time()
    free = die_region - drawn(layer).sized(um(keep_clear)) - also_clear
    tile_cell = final.create_cell(f"FILL_{name}")
    tile_cell.shapes(final.layer(layer, 22)).insert(db.Box(0, 0, um(width), um(height)))
    before = top.child_instances()
    top.fill_region(free, tile_cell.cell_index(), tile_cell.bbox(),
                    db.Vector(um(width + space), 0), db.Vector(0, um(height + space)),
                    db.Point(die.left, die.bottom), None, db.Vector(), None, die)
    count = top.child_instances() - before
    print(f"fill {name:10s} {count:9d} tiles of {width} x {height} um in {time.time() - tick:.0f} s")
    return count


metals = [
    ("Metal1", 8, 2.0, 5.0, 1.2, 1.0),
    ("Metal2", 10, 5.0, 2.0, 1.2, 1.0),
    ("Metal3", 30, 2.0, 5.0, 1.2, 1.0),
    ("Metal4", 50, 5.0, 2.0, 1.2, 1.0),
    ("Metal5", 67, 2.0, 5.0, 1.2, 1.0),
    ("TopMetal1", 126, 10.0, 5.0, 3.0, 4.9),
    ("TopMetal2", 134, 5.0, 10.0, 3.0, 4.9),
]
for name, layer, width, height, space, keep_clear in metals:
    fill(name, layer, width, height, space, keep_clear, macro_outlines)

# Activ tiles 3.4 um square, 1.6 um apart, 1.1 um from Activ; GatPoly tiles
# 5.0 x 1.4 um, 3.6 um apart, 1.1 um from Activ and its fill
outside_cells = cell_outlines.sized(um(2.0))
fill("Activ", 1, 3.4, 3.4, 1.6, 1.1, outside_cells)
activ_all = drawn(1) + drawn(1, 22)
fill("GatPoly", 5, 5.0, 1.4, 3.6, 1.1, outside_cells + activ_all.sized(um(1.1)))

final.write(f"{build_dir}/final.gds")
print(f"gds: {sum(1 for _ in final.each_cell())} cells, {errors} errors, {time.time() - started:.0f} s")
sys.exit(1 if errors else 0)
