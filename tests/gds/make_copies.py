#!/usr/bin/env python3
"""A window of a block's GDS and altered copies of it, for the self-test of the GDS comparison."""

import argparse
import os

import klayout.db as db

ACTIV = db.LayerInfo(1, 0)
METAL5 = db.LayerInfo(67, 0)
SHIFT_UM = 0.5
BOX_UM = 2.0


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout, layout.top_cell()


def logic_window(layout, top, size):
    """Window nearest the centre of the block that no macro overlaps, so the copies stay small."""
    side = int(size / layout.dbu)
    macros = db.Region()
    for instance in top.each_inst():
        box = instance.bbox()
        if box.width() > side / 4 and box.height() > side / 4:
            macros.insert(box)
    block = top.bbox()
    center = block.center()
    windows = []
    for y in range(block.bottom, block.top - side, side // 4):
        for x in range(block.left, block.right - side, side // 4):
            window = db.Box(x, y, x + side, y + side)
            if db.Region(window).interacting(macros).is_empty():
                windows.append((window.center().distance(center), x, y, window))
    if not windows:
        raise SystemExit(f"no window of {size} um without a macro")
    return min(windows)[-1]


def write_window(source, output, size):
    layout, top = read(source)
    window = logic_window(layout, top, size)
    clipped = layout.cell(layout.clip(top.cell_index(), window))
    name = top.name
    top.name = name + "_whole"
    clipped.name = name
    options = db.SaveLayoutOptions()
    options.select_cell(clipped.cell_index())
    layout.write(output, options)
    return window


def moved_activ(reference, output):
    """One instance gets a copy of its cell with one Activ shape moved.

    A shape on the cell edge can land on that of its neighbour and leave the
    merged Activ as it was, so the move is kept only where the flat Activ
    around the instance changes.
    """
    layout, top = read(reference)
    activ = layout.find_layer(ACTIV)
    center = top.bbox().center()
    candidates = []
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if not cell.shapes(activ).is_empty() and instance.size() == 1 and "fill" not in cell.name:
            candidates.append((instance.bbox().center().distance(center), cell.name, instance))
    shift = db.Trans(int(SHIFT_UM / layout.dbu), 0)
    for _, name, instance in sorted(candidates, key=lambda item: item[:2]):
        original = layout.cell(instance.cell_index)
        around = instance.bbox().enlarged(2 * shift.disp.x, 2 * shift.disp.x)
        before = db.Region(top.begin_shapes_rec_overlapping(activ, around)) & db.Region(around)
        copy = layout.create_cell(name + "_activ_moved")
        for number in range(original.shapes(activ).size()):
            copy.copy_shapes(original)
            list(copy.shapes(activ).each())[number].transform(shift)
            instance.cell_index = copy.cell_index()
            layout.update()
            after = db.Region(top.begin_shapes_rec_overlapping(activ, around)) & db.Region(around)
            if not (before ^ after).is_empty():
                layout.write(output)
                place = instance.bbox().center()
                return (f"{name} at ({place.x * layout.dbu:.2f}, {place.y * layout.dbu:.2f}): "
                        f"Activ shape {number} moved by {SHIFT_UM} um")
            instance.cell_index = original.cell_index()
            layout.update()
            copy.clear()
        layout.delete_cell(copy.cell_index())
    raise SystemExit(f"{reference}: no Activ shape whose move shows")


def added_metal5(reference, output):
    """A Metal5 square where the window has no Metal5."""
    layout, top = read(reference)
    metal5 = layout.layer(METAL5)
    taken = db.Region(top.begin_shapes_rec(metal5))
    side = int(BOX_UM / layout.dbu)
    box = top.bbox()
    step = 5 * side
    for y in range(box.bottom + step, box.top - step, step):
        for x in range(box.left + step, box.right - step, step):
            square = db.Box(x, y, x + side, y + side)
            if db.Region(square).interacting(taken).is_empty():
                top.shapes(metal5).insert(square)
                layout.write(output)
                return f"Metal5 square of {BOX_UM} um at ({x * layout.dbu:.2f}, {y * layout.dbu:.2f})"
    raise SystemExit(f"{reference}: no free place for a Metal5 square")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="GDS of the whole block")
    parser.add_argument("--size", type=float, default=200.0, help="side of the window in um")
    parser.add_argument("-o", "--output", required=True, help="folder for the copies")
    arguments = parser.parse_args()

    os.makedirs(arguments.output, exist_ok=True)
    reference = os.path.join(arguments.output, "reference.gds")
    window = write_window(arguments.gds, reference, arguments.size)
    print(f"reference.gds: window {window} of {arguments.gds}")

    layout, top = read(reference)
    top.flatten(True)
    layout.write(os.path.join(arguments.output, "flat.gds"))
    print("flat.gds: the window flattened")

    print("activ_moved.gds: " + moved_activ(reference, os.path.join(arguments.output, "activ_moved.gds")))
    print("metal5_added.gds: " + added_metal5(reference, os.path.join(arguments.output, "metal5_added.gds")))


if __name__ == "__main__":
    main()
