#!/usr/bin/env python3
import argparse
import math
import multiprocessing
import os
import sys
import tempfile
import time

import klayout.db as db

fill_datatype = 22
nofill_datatype = 23
no_metal_fill = (160, 0)
trans = (26, 0)
tile_size = 80.0

# Each tile is filled up to half its area, counting what is drawn there. The rules allow 35% to 60% over
# the die and 25% to 75% in any 800 um window, so a sparse region can never carry the die over its maximum.
target = 0.5


class Fill:
    def __init__(self, name, layer, spacing, gap, passes, keepouts, in_macros, mesh=False):
        self.name = name
        self.layer = layer
        self.spacing = spacing
        self.gap = gap
        self.passes = passes
        self.keepouts = keepouts
        self.in_macros = in_macros
        self.mesh = mesh


# Metal fill keeps 0.5 um from drawn metal and from other fill, against the rules' 0.42 um. Squares fill
# the open areas and strips along the routing direction the channels between wires. Metal1 to Metal3 are
# routed too densely for that to reach 35%, so there the free area itself is cut into pieces of at most
# 4.5 um.
def metal(name, layer, vertical, in_macros, mesh=False):
    strips = [(1.2, 4.0), (1.0, 1.6)]
    if not vertical:
        strips = [(height, width) for width, height in strips]
    passes = [] if mesh else [(3.0, 3.0)] + strips
    return Fill(name, layer, 0.5, 0.5, passes, [(trans, 1.0)], in_macros, mesh)


# Metal1 to Metal4 fill stays out of the memories, which carry their own metal there at 37% to 48%.
# Activ fill goes only where no cell stands, so that no device layer lies over a cell.
fills = [
    Fill("Activ", 1, 0.5, 0.5, [(3.0, 3.0), (1.2, 1.2)],
         [((5, 0), 1.1), ((6, 0), 1.1), ((31, 0), 1.0), ((32, 0), 1.0), (trans, 1.0), ((46, 21), 1.5)], False),
    metal("Metal1", 8, False, False, mesh=True),
    metal("Metal2", 10, True, False, mesh=True),
    metal("Metal3", 30, False, False, mesh=True),
    metal("Metal4", 50, True, False),
    metal("Metal5", 67, False, True),
    Fill("TopMetal1", 126, 3.0, 3.0, [(6.0, 6.0)], [(trans, 4.9)], True),
    Fill("TopMetal2", 134, 3.0, 3.0, [(6.0, 6.0)], [(trans, 4.9)], True),
]


def find(layout, source):
    return layout.find_layer(*source)


def near(cell, index, box):
    region = db.Region()
    if index is not None:
        region.insert(cell.begin_shapes_rec_touching(index, box))
    return region


# free area cut by a mesh into cells of the longest side, opened to the narrowest width
def mesh_pieces(free, tile, gap, narrowest, longest, dbu):
    units = lambda value: int(round(value / dbu))
    cells = db.Region()
    pitch = longest + gap
    for column in range(math.ceil(tile.width() / pitch)):
        for row in range(math.ceil(tile.height() / pitch)):
            left = tile.left + column * pitch
            bottom = tile.bottom + row * pitch
            cells.insert(db.DBox(left, bottom, left + longest, bottom + longest).to_itype(dbu))
    pieces = (free & cells).sized(-units(narrowest / 2)).sized(units(narrowest / 2))

    # opening can leave two parts that meet only at a corner
    faults = pieces.width_check(units(narrowest)).polygons() + pieces.notch_check(units(gap)).polygons()
    return pieces.not_interacting(faults)


# an even share of the shapes, in order of position
def thin(shapes, share):
    kept = db.Region()
    carry = 0.0
    for polygon in sorted(shapes.each(), key=lambda polygon: (polygon.bbox().bottom, polygon.bbox().left)):
        carry += share
        if carry >= 1.0:
            kept.insert(polygon)
            carry -= 1.0
    return kept


class Design:
    def __init__(self, path, top_name, edge):
        self.layout = db.Layout()
        self.layout.read(path)
        self.top = self.layout.cell(top_name)
        if self.top is None:
            raise SystemExit(f"{path}: no cell {top_name}")
        dbu = self.layout.dbu

        boundary = self.layout.find_layer(189, 4)
        if boundary is not None and not self.top.shapes(boundary).is_empty():
            self.die = db.Region(self.top.shapes(boundary)).bbox().to_dtype(dbu)
        else:
            self.die = self.top.dbbox()
        self.inner = self.die.enlarged(-edge, -edge)

        # cell outlines and macros, kept in a scratch layout for box queries
        activ = find(self.layout, (1, 0))
        self.blocked = db.Layout()
        self.blocked.dbu = dbu
        self.blocked_cell = self.blocked.create_cell("blocked")
        self.macro_layer = self.blocked.layer(1, 0)
        self.outline_layer = self.blocked.layer(2, 0)
        self.macros = 0
        for instance in self.top.each_inst():
            if activ is None or instance.cell.begin_shapes_rec(activ).at_end():
                continue
            box = instance.dbbox()
            self.blocked_cell.shapes(self.outline_layer).insert(box)
            if box.width() > 20 and box.height() > 20:
                self.blocked_cell.shapes(self.macro_layer).insert(box)
                self.macros += 1

    def fill(self, fill):
        layout, top = self.layout, self.top
        dbu = layout.dbu
        units = lambda value: int(round(value / dbu))

        own = [find(layout, (fill.layer, datatype)) for datatype in (0, 2, fill_datatype)]
        nofill = [find(layout, (fill.layer, nofill_datatype))]
        if fill.name != "Activ":
            nofill.append(find(layout, no_metal_fill))
        others = [(find(layout, source), distance) for source, distance in fill.keepouts]
        reach_by = max([fill.spacing] + [distance for _, distance in fill.keepouts])

        scratch = db.Layout()
        scratch.dbu = dbu
        target_layer = scratch.layer(fill.layer, fill_datatype)
        result = scratch.create_cell(top.name)
        holder = scratch.create_cell("holder")
        patterns = []
        for width, height in fill.passes:
            cell = scratch.create_cell(f"fill_{width}x{height}")
            cell.shapes(target_layer).insert(db.DBox(0, 0, width, height))
            patterns.append((cell, db.DBox(0, 0, width, height).to_itype(dbu),
                             db.Vector(units(width + fill.gap), 0), db.Vector(0, units(height + fill.gap))))

        columns = math.ceil(self.die.width() / tile_size)
        rows = math.ceil(self.die.height() / tile_size)
        for column in range(columns):
            for row in range(rows):
                tile = db.DBox(self.die.left + column * tile_size, self.die.bottom + row * tile_size,
                               self.die.left + (column + 1) * tile_size, self.die.bottom + (row + 1) * tile_size)
                # half the gap inside each tile edge keeps the shapes of neighbouring tiles a gap apart
                area = tile.enlarged(-fill.gap / 2, -fill.gap / 2) & self.inner
                if area.empty():
                    continue
                reach = tile.enlarged(reach_by, reach_by).to_itype(dbu)
                free = db.Region(area.to_itype(dbu))

                # keep-outs
                if fill.name == "Activ":
                    free -= near(self.blocked_cell, self.outline_layer, reach)
                if not fill.in_macros:
                    free -= near(self.blocked_cell, self.macro_layer, reach).sized(units(fill.spacing))
                if free.is_empty():
                    continue
                drawn = db.Region()
                for index in own:
                    drawn += near(top, index, reach)
                free -= drawn.sized(units(fill.spacing))
                for index in nofill:
                    free -= near(top, index, reach)
                for index, distance in others:
                    free -= near(top, index, reach).sized(units(distance))
                tile_region = db.Region((tile & self.die).to_itype(dbu))
                budget = target * tile_region.area() - (drawn & tile_region).area()

                # passes, each on what the last left, with the origin fitted to each polygon
                shapes = db.Region()
                for cell, box, column_step, row_step in patterns:
                    if free.is_empty() or budget <= 0:
                        break
                    remaining = db.Region()
                    holder.clear_insts()
                    free.fill(holder, cell.cell_index(), box, column_step, row_step, None, remaining,
                              db.Vector(units(fill.gap), units(fill.gap)))
                    placed = near(holder, target_layer, holder.bbox())
                    if placed.area() > budget:
                        placed = thin(placed, budget / placed.area())
                    shapes += placed
                    budget -= placed.area()
                    free = remaining
                if fill.mesh and not free.is_empty() and budget > 0:
                    placed = mesh_pieces(free, tile, fill.gap, 1.0, 4.5, dbu)
                    if placed.area() > budget:
                        placed = thin(placed, budget / placed.area())
                    shapes += placed

                # Parts of the free area that meet only at a corner, or across a sliver that opening
                # removed, are filled each on its own, so their shapes can come closer than the gap or
                # touch at a corner, which merges them into one shape with a neck of no width.
                faults = shapes.space_check(units(fill.gap)).polygons() + shapes.width_check(units(fill.gap)).polygons()
                result.shapes(target_layer).insert(shapes.not_interacting(faults))

        # shapes of neighbouring tiles can meet the same way across the tile edge, and shapes that touch
        # only at a corner are taken apart here and dropped in pairs
        placed = db.Region(result.shapes(target_layer))
        placed.min_coherence = False
        placed = placed.merged()
        touching = placed.sized(1).merged().interacting(placed, 2)
        faults = placed.space_check(units(fill.gap)).polygons() + touching
        if not faults.is_empty():
            kept = placed.not_interacting(faults)
            result.shapes(target_layer).clear()
            result.shapes(target_layer).insert(kept)

        shapes = result.shapes(target_layer)
        return scratch, result, shapes.size(), db.Region(shapes).area() * dbu * dbu


design = None


def start_worker(path, top_name, edge):
    global design
    design = Design(path, top_name, edge)


def fill_layer(job):
    name, folder = job
    begin = time.time()
    fill = next(entry for entry in fills if entry.name == name)
    scratch, result, count, area = design.fill(fill)
    for cell in list(scratch.each_cell()):
        if cell.cell_index() != result.cell_index():
            scratch.delete_cell(cell.cell_index())
    path = os.path.join(folder, f"{name}.gds")
    scratch.write(path)
    die = design.die
    return name, path, count, area / (die.width() * die.height()), time.time() - begin


def main():
    parser = argparse.ArgumentParser(description="density fill of a block's GDS, added to its top cell")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("top")
    parser.add_argument("--layers", help="comma-separated layer names, default all")
    parser.add_argument("--jobs", type=int, default=3, help="layers filled at a time, one process each")
    parser.add_argument("--edge", type=float, default=1.0, help="fill-free margin inside the die edge, um")
    args = parser.parse_args()

    names = args.layers.split(",") if args.layers else [fill.name for fill in fills]
    unknown = set(names) - {fill.name for fill in fills}
    if unknown:
        sys.exit(f"unknown layers: {', '.join(sorted(unknown))}")

    begin = time.time()
    layout = db.Layout()
    layout.read(args.input)
    if layout.cell(args.top) is None:
        sys.exit(f"{args.input}: no cell {args.top}")

    with tempfile.TemporaryDirectory(dir=os.path.dirname(os.path.abspath(args.output))) as folder:
        jobs = [(name, folder) for name in names]
        filled = {}
        with multiprocessing.Pool(min(args.jobs, len(names)), start_worker, (args.input, args.top, args.edge)) as pool:
            for name, path, count, share, seconds in pool.imap_unordered(fill_layer, jobs):
                print(f"fill: {name:<9} {count:8d} shapes, {100 * share:5.2f}% of the die, {seconds:6.1f} s")
                filled[name] = path

        # layers merged in a fixed order and the stream written without dates, so that a rebuild of the same
        # layout gives the same file
        for name in names:
            layout.read(filled[name])
        options = db.SaveLayoutOptions()
        options.gds2_write_timestamps = False
        layout.write(args.output, options)
    print(f"fill: wrote {args.output} in {time.time() - begin:.1f} s")


if __name__ == "__main__":
    main()
