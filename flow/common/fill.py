# =============================================================================
# fill.py : metal, Activ and poly fill in tiles
# =============================================================================

import time

import klayout.db as db

# -----------------------------------------------------------------------------
# Rules
# -----------------------------------------------------------------------------

# Metal1 to Metal5: pieces of 1 to 5 um, 0.42 um from metal and each other
# (MFil.a1, a2, b, c). Tiles 0.6 um apart left Metal2 and Metal3 at 33 and
# 35% of the die, against the 35% of Mn.j, since the partitions' routing
# leaves them narrow gaps. Those two layers take the free area itself, cut
# by squares of 4.2 um at 5 um; open ground then gets 71%, under the 75% of
# MnFil.k.
METAL_CLEAR = 0.45
METAL_SPACE = 0.6
METALS = [
    ("Metal1", 8, [(2.0, 5.0), (2.0, 2.0)]),
    ("Metal2", 10, None),
    ("Metal3", 30, None),
    ("Metal4", 50, [(5.0, 2.0), (2.0, 2.0), (1.0, 1.0)]),
    ("Metal5", 67, [(2.0, 5.0), (2.0, 2.0), (1.0, 1.0)]),
]

# TopMetal1 and TopMetal2: tiles of 5 to 10 um, 3 um from metal and each
# other (TMnFil.a, a1, b, c)
TOP_CLEAR = 3.0
TOP_METALS = [
    ("TopMetal1", 126, [(10.0, 5.0), (5.0, 5.0)]),
    ("TopMetal2", 134, [(5.0, 10.0), (5.0, 5.0)]),
]

FILL_DATATYPE = 22
WINDOW = 200.0


class Filler:
    """Fill of one layout, in cells of its own under a holder cell."""

    def __init__(self, layout, threads):
        self.layout = layout
        self.threads = threads

    def um(self, value):
        return int(round(value / self.layout.dbu))

    # Free area of a layer: the allowed region less every drawn and pin
    # shape of the layer, sized by the clearance. Square windows run on
    # several threads, and each flattens only its own window.
    def free_area(self, cell, layer, clear, allowed, skip=()):
        processor = db.TilingProcessor()
        processor.threads = self.threads
        processor.dbu = self.layout.dbu
        processor.tile_size(WINDOW, WINDOW)
        processor.tile_border(clear + 1.0, clear + 1.0)
        keep = []
        for datatype in (0, 2):
            index = self.layout.find_layer(layer, datatype)
            if index is None:
                continue
            shapes = cell.begin_shapes_rec(index)
            for name in skip:
                shapes.unselect_cells(name)
            processor.input(f"drawn{datatype}", shapes)
            keep.append(f"drawn{datatype}")
        processor.input("allowed", allowed)
        processor.var("clear", self.um(clear))
        free = db.Region()
        processor.output("free", free)
        keep_out = f"({' + '.join(keep)}).sized(clear)" if keep else "Region.new"
        processor.queue(f"_output(free, (allowed & _tile) - {keep_out}, true)")
        processor.execute(f"free area of layer {layer} in {cell.name}")
        return free.merged()

    # Large tiles first, then small ones in what is left, each kept a fill
    # space clear of the tiles before it. Every size sits on one grid from
    # the holder's origin, so that pieces of free area cut apart at window
    # seams can't take tiles closer than the fill space. Returns the area.
    def fill_tiles(self, holder, name, layer, tiles, space, free):
        area = 0.0
        for width, height in tiles:
            tile = self.layout.create_cell(f"FILL_{name}_{holder.name}_{width}x{height}")
            tile.shapes(self.layout.layer(layer, FILL_DATATYPE)).insert(
                db.Box(0, 0, self.um(width), self.um(height)))
            left = db.Region()
            holder.fill_region(free, tile.cell_index(), tile.bbox(),
                               db.Vector(self.um(width + space), 0), db.Vector(0, self.um(height + space)),
                               db.Point(0, 0), left, db.Vector(self.um(space), self.um(space)),
                               None, holder.bbox())
            placed = sum(parent.child_inst().size() for parent in tile.each_parent_inst())
            area += width * height * placed
            free = left
        return area

    # Free area cut by a grid of squares from the holder's origin, the
    # pieces narrower than a fill width and those too close to another piece
    # left out. Returns the area.
    def fill_cut(self, holder, layer, square, pitch, least_width, least_space, free):
        box = free.bbox()
        step = self.um(pitch)
        grid = db.Region()
        for x in range(box.left // step * step, box.right, step):
            for y in range(box.bottom // step * step, box.top, step):
                grid.insert(db.Box(x, y, x + self.um(square), y + self.um(square)))
        pieces = free & grid
        half = self.um(least_width / 2)
        pieces = pieces.sized(-half).sized(half) & pieces
        faults = (pieces.width_check(self.um(least_width)).polygons(1)
                  + pieces.space_check(self.um(least_space)).polygons(1))
        pieces = pieces.not_interacting(faults)
        holder.shapes(self.layout.layer(layer, FILL_DATATYPE)).insert(pieces)
        return pieces.area() * self.layout.dbu ** 2

    def fill_metal(self, holder, name, layer, tiles, free):
        if tiles is None:
            return self.fill_cut(holder, layer, 4.2, 5.0, 1.0, 0.42, free)
        return self.fill_tiles(holder, name, layer, tiles, METAL_SPACE, free)


def report(name, area, outline_area, started):
    share = 100.0 * area / outline_area
    print(f"fill {name:10s} {area:12.0f} um2 of tiles, {share:5.1f}% of the outline, "
          f"in {time.time() - started:.0f} s", flush=True)
