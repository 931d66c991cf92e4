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

# Fill shapes go on datatype 22 of each layer, in tiles kept clear of every
# drawn shape of the layer. Each partition brings its own fill on Metal1 to
# TopMetal1, which its own DRC judges, so the top fills those layers only
# outside the partitions, a fill clearance off their outlines. TopMetal2,
# the top's own, is filled over the whole die. The SRAMs hold Metal1 to
# Metal4 densely and keep those layers' fill off their outlines. Activ and
# GatPoly, device layers, stay off every cell's outline.
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import fill  # noqa: E402

filler = fill.Filler(final, int(os.environ.get("FILL_THREADS", "4")))
um = filler.um
die = top.bbox()
die_area = die.width() * die.height() * final.dbu ** 2
inside_die = db.Region(die).sized(-um(1.0))
cell_outlines = db.Region()
sram_outlines = db.Region()
partition_outlines = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        continue
    cell_outlines.insert(instance.bbox())
    if name in srams:
        sram_outlines.insert(instance.bbox())
    elif name == partition:
        partition_outlines.insert(instance.bbox())
cell_outlines.merge()
sram_outlines = sram_outlines.merged().sized(um(1.0))
sram_layers = {8, 10, 30, 50}


def drawn(layer, datatype=0):
    index = final.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_cells(partition)
    for sram in srams:
        shapes.unselect_cells(sram)
    return db.Region(shapes).merged()


for name, layer, tiles in fill.METALS:
    tick = time.time()
    allowed = inside_die - partition_outlines.sized(um(fill.METAL_CLEAR))
    if layer in sram_layers:
        allowed -= sram_outlines
    free = filler.free_area(top, layer, fill.METAL_CLEAR, allowed, [partition, *srams])
    fill.report(name, filler.fill_metal(top, name, layer, tiles, free), die_area, tick)

for name, layer, tiles in fill.TOP_METALS:
    tick = time.time()
    allowed = inside_die.sized(-um(2.0))
    if name == "TopMetal1":
        allowed -= partition_outlines.sized(um(fill.TOP_CLEAR))
    free = filler.free_area(top, layer, fill.TOP_CLEAR, allowed)
    fill.report(name, filler.fill_tiles(top, name, layer, tiles, fill.TOP_CLEAR, free), die_area, tick)

# Activ tiles 3.4 um square, 1.6 um apart, 1.1 um from Activ; GatPoly tiles
# 5.0 x 1.4 um, 3.6 um apart, 1.1 um from Activ and its fill
outside_cells = inside_die - cell_outlines.sized(um(2.0))
tick = time.time()
fill.report("Activ", filler.fill_tiles(top, "Activ", 1, [(3.4, 3.4)], 1.6,
                                       outside_cells - drawn(1).sized(um(1.1))), die_area, tick)
tick = time.time()
activ_all = drawn(1) + drawn(1, 22)
fill.report("GatPoly", filler.fill_tiles(top, "GatPoly", 5, [(5.0, 1.4)], 3.6,
                                         outside_cells - activ_all.sized(um(1.1)) - drawn(5).sized(um(1.1))),
            die_area, tick)

final.write(f"{build_dir}/final.gds")
print(f"gds: {sum(1 for _ in final.each_cell())} cells, {errors} errors, {time.time() - started:.0f} s")
sys.exit(1 if errors else 0)
