#!/usr/bin/env python3
"""Activ and GatPoly fill of a streamed GDS"""

import argparse
import sys
import time

import klayout.db as db

ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)

# Front-end layers whose top-cell shapes the fill keeps clear of: Activ, GatPoly, Cont, NWell,
# nBuLay, TRANS, pSD, SalBlock, nSD:block and PWell:block
FRONT_END = [(1, 0), (5, 0), (6, 0), (31, 0), (32, 0), (26, 0), (14, 0), (28, 0), (7, 21), (46, 21)]


def grid_boxes(region, size_x, size_y, space, grid):
    """Boxes of one size and spacing that lie wholly inside a region, on a grid from each part's corner."""
    boxes = db.Region()
    for polygon in region.each_merged():
        bbox = polygon.bbox()
        if bbox.width() < size_x or bbox.height() < size_y:
            continue
        candidates = db.Region()
        y = bbox.bottom + (-bbox.bottom) % grid
        while y + size_y <= bbox.top:
            x = bbox.left + (-bbox.left) % grid
            while x + size_x <= bbox.right:
                candidates.insert(db.Box(x, y, x + size_x, y + size_y))
                x += size_x + space
            y += size_y + space
        boxes += candidates.inside(db.Region(polygon))
    return boxes


def fill(region, sizes, space, grid):
    """Fill a region with the largest boxes first, then smaller ones in what is left."""
    placed = db.Region()
    for size_x, size_y in sizes:
        boxes = grid_boxes(region - placed.sized(space), size_x, size_y, space, grid)
        placed += boxes
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--cell-space", type=float, required=True, help="um from any cell outline")
    parser.add_argument("--block-space", type=float, required=True, help="um from a block's outline")
    parser.add_argument("--edge-space", type=float, required=True, help="um from the die edge")
    parser.add_argument("--block-height", type=float, default=10.0, help="instances taller than this are blocks")
    parser.add_argument("--activ-sizes", type=float, nargs="+", default=[4.8, 3.0, 2.0, 1.2])
    parser.add_argument("--activ-space", type=float, default=0.6)
    parser.add_argument("--activ-gatpoly-space", type=float, default=1.1)
    parser.add_argument("--gatpoly-zone", type=float, default=0.0,
                        help="um around a block's outline that takes GatPoly fill in place of Activ")
    parser.add_argument("--gatpoly-sizes", type=float, nargs="+", default=[4.0, 2.0, 1.0])
    parser.add_argument("--gatpoly-space", type=float, default=1.0)
    arguments = parser.parse_args()
    start = time.time()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"active fill: no cell {arguments.top} in {arguments.gds}")
        return 1
    um = lambda value: int(round(value / layout.dbu))
    print(f"active fill: {arguments.top} from {arguments.gds}", flush=True)

    # Move the streamed metal fill into the top cell
    moved = 0
    for instance in list(top.each_inst()):
        if instance.cell.name.endswith("_DEF_FILL"):
            fill_cell = instance.cell_index
            instance.flatten()
            layout.delete_cell(fill_cell)
            moved += 1
    print(f"active fill: {moved} metal fill cell(s) moved into {arguments.top}", flush=True)

    # Collect the keep-outs
    # Only instances that hold devices count as cells: via cells and the like carry metal alone.
    die = top.bbox()
    free = db.Region(die.enlarged(-um(arguments.edge_space), -um(arguments.edge_space)))
    front_end_indexes = [index for index in (layout.find_layer(*layer) for layer in FRONT_END) if index is not None]
    devices = {}
    cells = db.Region()
    blocks = db.Region()
    block_outlines = db.Region()
    for instance in top.each_inst():
        if instance.cell_index not in devices:
            devices[instance.cell_index] = any(not instance.cell.bbox_per_layer(index).empty()
                                               for index in front_end_indexes)
        if not devices[instance.cell_index]:
            continue
        box = instance.bbox()
        if box.height() > um(arguments.block_height):
            blocks.insert(box.enlarged(um(arguments.block_space), um(arguments.block_space)))
            block_outlines.insert(box)
        else:
            cells.insert(box.enlarged(um(arguments.cell_space), um(arguments.cell_space)))
    front_end = db.Region()
    for index in front_end_indexes:
        front_end += db.Region(top.shapes(index))
    free -= cells + blocks + front_end.sized(um(arguments.cell_space))
    print(f"active fill: {blocks.count()} blocks, {cells.count()} cells kept out, "
          f"{free.area() * layout.dbu ** 2:.0f} um2 free", flush=True)

    # Give the ring next to each block to GatPoly, the rest to Activ
    gatpoly_zone = free & block_outlines.sized(um(arguments.gatpoly_zone))
    activ_zone = free - gatpoly_zone

    # Fill each zone with squares, largest first, on the kit's 5 nm grid
    grid = um(0.005)
    activ = fill(activ_zone, [(um(size), um(size)) for size in arguments.activ_sizes], um(arguments.activ_space), grid)
    gatpoly_zone -= activ.sized(um(arguments.activ_gatpoly_space))
    gatpoly = fill(gatpoly_zone, [(um(size), um(size)) for size in arguments.gatpoly_sizes],
                   um(arguments.gatpoly_space), grid)

    top.shapes(layout.layer(*ACTIV_FILL)).insert(activ)
    top.shapes(layout.layer(*GATPOLY_FILL)).insert(gatpoly)
    layout.write(arguments.out)

    # Report what was added
    die_area = die.area() * layout.dbu ** 2
    lines = []
    for name, region in (("Activ", activ), ("GatPoly", gatpoly)):
        area = region.area() * layout.dbu ** 2
        lines.append(f"active fill: {name:<8} {region.count():>8} shapes {area:>10.0f} um2 "
                     f"{100 * area / die_area:6.2f}% of the die")
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"active fill: wrote {arguments.out} in {time.time() - start:.0f} s")
    if activ.is_empty():
        print("active fill: no Activ fill placed")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
