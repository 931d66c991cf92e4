# =============================================================================
# gds.py : final DEF with the cells' and banks' GDS, filled
# =============================================================================

import os
import re
import sys
import time

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import fill  # noqa: E402

platform_dir = os.environ["PLATFORM_DIR"]
sram_dir = os.environ["SRAM_DIR"]
build_dir = os.environ["BUILD_DIR"]
design = "iqc_channel"
bank = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# -----------------------------------------------------------------------------
# DEF with the LEFs named
# -----------------------------------------------------------------------------

# The technology file finds its LEFs beside the DEF unless they are named, and
# a DEF read without them loses its vias with only a warning.
technology = db.Technology()
technology.load(f"{platform_dir}/sg13g2.lyt")
options = technology.load_layout_options
options.lefdef_config.map_file = f"{platform_dir}/sg13g2.map"
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [
    f"{platform_dir}/lef/sg13g2_tech.lef",
    f"{platform_dir}/lef/sg13g2_stdcell.lef",
    f"{sram_dir}/lef/{bank}.lef",
]

layout = db.Layout()
layout.read(f"{build_dir}/final.def", options)
top_index = layout.cell(design).cell_index()

# -----------------------------------------------------------------------------
# Cell layouts
# -----------------------------------------------------------------------------

# Cells from the LEF are emptied and take their drawn layout from the GDS.
# Vias that the DEF defines stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

for gds in (f"{platform_dir}/gds/sg13g2_stdcell.gds", f"{sram_dir}/gds/{bank}.gds"):
    layout.read(gds)

final = db.Layout()
final.dbu = layout.dbu
top = final.create_cell(design)
top.copy_tree(layout.cell(design))

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# The banks' bit-cell kit holds a few cells that are empty by design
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

# The partition fills its own layers, Metal1 to TopMetal1, so that its own
# DRC judges the fill. The fill stays 1 um inside the outline, and the top
# keeps its fill a clearance outside it. The banks hold Metal1 to Metal4
# densely and keep those layers' fill off their outlines.
filler = fill.Filler(final, int(os.environ.get("FILL_THREADS", "4")))
um = filler.um
outline = top.bbox()
outline_area = outline.width() * outline.height() * final.dbu ** 2
inside = db.Region(outline).sized(-um(1.0))
bank_outlines = db.Region()
for instance in top.each_inst():
    if instance.cell.name == bank:
        bank_outlines.insert(instance.bbox())
bank_outlines = bank_outlines.merged().sized(um(1.0))
bank_layers = {8, 10, 30, 50}

for name, layer, tiles in fill.METALS:
    tick = time.time()
    allowed = inside - bank_outlines if layer in bank_layers else inside
    free = filler.free_area(top, layer, fill.METAL_CLEAR, allowed, [bank])
    fill.report(name, filler.fill_metal(top, name, layer, tiles, free), outline_area, tick)

for name, layer, tiles in fill.TOP_METALS[:1]:
    tick = time.time()
    free = filler.free_area(top, layer, fill.TOP_CLEAR, inside.sized(-um(2.0)))
    fill.report(name, filler.fill_tiles(top, name, layer, tiles, fill.TOP_CLEAR, free), outline_area, tick)

final.write(f"{build_dir}/final.gds")
print(f"gds: {sum(1 for _ in final.each_cell())} cells, {errors} errors")
sys.exit(1 if errors else 0)
