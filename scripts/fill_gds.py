#!/usr/bin/env python3
"""Puts the database's metal fill into the top cell of a streamed GDS and adds Activ fill around the cells."""
import argparse
import json
import os
import sys

import klayout.db as db

ACTIV_FILLER = (1, 22)


def kit_rules():
    root = os.environ.get("PDK_ROOT")
    if not root:
        sys.exit("PDK_ROOT is not set")
    path = os.path.join(root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks",
                        "sg13g2_tech_default.json")
    with open(path) as handle:
        return json.load(handle)["drc_rules"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="GDS streamed from the filled database")
    parser.add_argument("--top", default="psi")
    parser.add_argument("--tile", type=float, default=4.6, help="side of the large Activ tiles, um")
    parser.add_argument("--small", type=float, default=2.0, help="side of the tiles in what is left, um")
    parser.add_argument("--edge", type=float, default=1.0, help="distance kept from the die's edge, um")
    parser.add_argument("--activ-from", help="GDS whose Activ fill is taken as it is, for a metal-only change")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    rules = kit_rules()
    space = rules["AFil_b"]
    # The keep-out around a cell covers the Activ filler's spacing to NWell,
    # Activ, GatPoly, Cont and TRANS (AFil.c, c1, d, e)
    keep = max(rules["AFil_c"], rules["AFil_c1"], rules["AFil_d"], rules["AFil_e"])
    if not rules["AFil_a1"] <= args.small <= args.tile <= rules["AFil_a"]:
        sys.exit(f"tiles of {args.small} and {args.tile} um break AFil.a or AFil.a1")

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.gds}")
    dbu = layout.dbu

    # Metal fill into the top cell
    fill_cells = [inst for inst in top.each_inst() if inst.cell.name == f"{args.top}_DEF_FILL"]
    if len(fill_cells) != 1:
        sys.exit(f"expected one {args.top}_DEF_FILL instance in {args.gds}, found {len(fill_cells)}")
    fill_cell = fill_cells[0].cell_index
    fill_cells[0].flatten()
    layout.delete_cell(fill_cell)

    # A metal-only change keeps the Activ fill of its start. The tiles below
    # keep clear of every instance of the top cell, routed vias included, so
    # new vias outside the cells would move some of them.
    if args.activ_from:
        start = db.Layout()
        start.read(args.activ_from)
        start_top = start.cell(args.top)
        if start_top is None or abs(start.dbu - dbu) > 1e-12:
            sys.exit(f"no cell {args.top} at the same unit in {args.activ_from}")
        fill = db.Region(start_top.shapes(start.layer(*ACTIV_FILLER)))
        if fill.is_empty():
            sys.exit(f"no Activ fill in {args.activ_from}")
        top.shapes(layout.layer(*ACTIV_FILLER)).insert(fill)
        layout.write(args.output)
        print(f"activ fill: {fill.count()} tiles taken from {args.activ_from}, {fill.area() * dbu * dbu:.0f} um2")
        return

    # Room outside every cell
    die = db.Region(top.bbox())
    cells = db.Region()
    for inst in top.each_inst():
        cells.insert(inst.bbox())
    cells.merge()
    room = die.sized(-int(round(args.edge / dbu))) - cells.sized(int(round(keep / dbu)))

    # Tiles on a grid, large first, then small in what is left
    def tiles(region, side):
        pitch = side + space
        box = region.bbox()
        size = int(round(side / dbu))
        step = int(round(pitch / dbu))
        grid = db.Region()
        x0 = box.left - box.left % step
        y0 = box.bottom - box.bottom % step
        for x in range(x0, box.right, step):
            for y in range(y0, box.top, step):
                grid.insert(db.Box(x, y, x + size, y + size))
        return grid.inside(region)

    large = tiles(room, args.tile)
    rest = room - large.sized(int(round(space / dbu)))
    small = tiles(rest, args.small)
    fill = large + small

    layer = layout.layer(*ACTIV_FILLER)
    top.shapes(layer).insert(fill)
    layout.write(args.output)

    area = die.area() * dbu * dbu
    print(f"activ fill: {large.count()} tiles of {args.tile} um and {small.count()} of {args.small} um, "
          f"{fill.area() * dbu * dbu:.0f} um2, {100 * fill.area() * dbu * dbu / area:.2f}% of the die")


if __name__ == "__main__":
    main()
