#!/usr/bin/env python3
# =============================================================================
# compare_masks.py : layers that differ between two top GDS files
# =============================================================================

import argparse
import sys

import klayout.db as db

# Layer names by GDS layer and datatype, from the platform's stream map
def layer_names(path):
    names = {}
    for line in open(path):
        fields = line.split()
        if len(fields) >= 4 and not line.startswith("#") and fields[2].isdigit() and fields[3].isdigit():
            names.setdefault((int(fields[2]), int(fields[3])), fields[0])
    return names


# Cells of the DEF's vias and of the metal fill, which belong to the wiring
WIRING_CELLS = ("VIA_", "FILL_")


def instances(cell):
    """Placements of the cell's children other than vias and fill, as sorted text rows."""
    rows = []
    for instance in cell.each_inst():
        if not instance.cell.name.startswith(WIRING_CELLS):
            rows.append(f"{instance.cell.name} {instance.trans}")
    return sorted(rows)


def wiring(layout, top):
    """A cell with the top's own shapes, vias and fill, and none of its cells."""
    cell = layout.create_cell(f"{top.name}_wiring")
    for index in layout.layer_indexes():
        cell.shapes(index).insert(top.shapes(index))
    for instance in top.each_inst():
        if instance.cell.name.startswith(WIRING_CELLS):
            cell.insert(instance.cell_inst)
    return cell


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("revision")
    parser.add_argument("--top", default="solano_iqc")
    parser.add_argument("--map", required=True, help="the platform's GDS layer map")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    layouts = []
    for path in (arguments.base, arguments.revision):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    tops = [layout.cell(arguments.top) for layout in layouts]
    if None in tops:
        sys.exit(f"compare_masks: no cell {arguments.top}")

    lines = []
    changed = []

    # Child cells and their placements: the base layers of every cell
    names = layer_names(arguments.map)
    layers = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})

    same_cells = instances(tops[0]) == instances(tops[1])
    lines.append(f"{'cell placements':28s} {'same' if same_cells else 'DIFFER'}"
                 f" ({len(instances(tops[0]))} and {len(instances(tops[1]))})")
    for name in sorted({cell.name for cell in layouts[0].each_cell()} & {cell.name for cell in layouts[1].each_cell()}):
        if name == arguments.top or name.startswith(WIRING_CELLS):
            continue
        cells = [layout.cell(name) for layout in layouts]
        for layer, datatype in layers:
            regions = []
            for layout, cell in zip(layouts, cells):
                index = layout.find_layer(layer, datatype)
                regions.append(db.Region(cell.shapes(index)) if index is not None else db.Region())
            if not (regions[0] ^ regions[1]).is_empty():
                changed.append(f"{name}/{layer}.{datatype}")

    # The top cell's own wiring, vias included, layer by layer
    wirings = [wiring(layout, top) for layout, top in zip(layouts, tops)]
    lines.append(f"{'layer':28s} {'base':>10s} {'revision':>10s} {'differing um2':>14s}")
    for layer, datatype in layers:
        layer_name = f"{layer}.{datatype} {names.get((layer, datatype), '')}".strip()
        regions = []
        for layout, cell in zip(layouts, wirings):
            index = layout.find_layer(layer, datatype)
            regions.append(db.Region(cell.begin_shapes_rec(index)) if index is not None else db.Region())
        difference = regions[0] ^ regions[1]
        area = difference.area() * layouts[0].dbu ** 2
        lines.append(f"{layer_name:28s} {regions[0].count():10d} {regions[1].count():10d} {area:14.3f}")
        if not difference.is_empty():
            changed.append(layer_name)

    lines.append("layers that differ in the top cell or a child cell: " + (", ".join(changed) or "none"))
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if same_cells else 1


if __name__ == "__main__":
    sys.exit(main())
