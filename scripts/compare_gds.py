#!/usr/bin/env python3
"""Layer-by-layer geometric comparison of two GDS files of the block, for a metal-only ECO."""

import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
VIAS = ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")
# Purposes of the metal stack that a metal-only ECO may change. Drawing and
# filler go into the masks, pin and text do not.
ECO_PURPOSES = ("drawing", "filler", "pin", "text")
MASK_PURPOSES = ("drawing", "filler")
SHOWN_PLACES = 3


def layer_names(path):
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if not name or not source or "/" not in source:
            continue
        layer, _, datatype = source.split("@")[0].strip().partition("/")
        if layer.isdigit() and datatype.isdigit():
            names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise SystemExit(f"{path}: no layer names")
    return names


def default_layer_file():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise SystemExit("PDK_ROOT is not set and no --layers file was given")
    return os.path.join(root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")


class Difference(db.TileOutputReceiver):
    """XOR polygons and area of one layer, summed over the tiles."""

    def __init__(self):
        self.polygons = 0
        self.area = 0
        self.places = []

    def put(self, ix, iy, tile, obj, dbu, clip):
        if obj.is_empty():
            return
        self.polygons += obj.count()
        self.area += obj.area()
        # Tiles come in any order, so the places kept are the lowest ones
        center = obj.bbox().center()
        self.places = sorted(self.places + [(center.y, center.x)])[:SHOWN_PLACES]


def read(path):
    if not os.path.isfile(path):
        raise SystemExit(f"no GDS file {path}")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"{path}: {len(tops)} top cells, not one")
    return layout, tops[0]


def texts(layout, top, index, scale):
    """Labels of a layer, flattened, each as its printed form (string, place and size)."""
    if index is None:
        return Counter()
    # Looking for a label cell by cell is quick, where a flat search of a
    # layer without labels would walk through every shape of the block
    if not any(next(iter(cell.shapes(index).each(db.Shapes.STexts)), None) for cell in layout.each_cell()):
        return Counter()
    shapes = layout.begin_shapes(top, index)
    shapes.shape_flags = db.Shapes.STexts
    # Printing the flat labels in one call is some ten times faster than
    # reading them one by one, which matters for the SRAM's millions of labels
    return Counter(db.Texts(shapes, scale).to_s(1 << 40).split(";"))


def present(layout, top, index):
    return index is not None and not layout.begin_shapes(top, index).at_end()


def forbidden_match(names, forbid, key):
    name = names.get(key, "")
    return any(entry in (name, name.split(".")[0], f"{key[0]}/{key[1]}") for entry in forbid)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="GDS before the ECO")
    parser.add_argument("new", help="GDS after the ECO")
    parser.add_argument("--forbid", default="", metavar="LAYER,...",
                        help="metal or via layers that must not change either: Metal5, Metal5.filler or 67/22")
    parser.add_argument("--layers", help="KLayout layer properties that name the layers (default: the kit's)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=200.0, help="tile size in um")
    parser.add_argument("--table", help="file for the table of layers")
    arguments = parser.parse_args()

    started = time.time()
    names = layer_names(arguments.layers or default_layer_file())
    forbid = [entry.strip() for entry in arguments.forbid.split(",") if entry.strip()]
    known = set(names.values()) | {name.split(".")[0] for name in names.values()}
    for entry in forbid:
        if entry not in known and not (entry.count("/") == 1 and all(part.isdigit() for part in entry.split("/"))):
            raise SystemExit(f"--forbid {entry}: no such layer in the layer names")

    reference, reference_top = read(arguments.reference)
    new, new_top = read(arguments.new)
    keys = sorted({(info.layer, info.datatype) for layout in (reference, new) for info in layout.layer_infos()})

    # XOR of every layer, tiled
    processor = db.TilingProcessor()
    processor.threads = arguments.threads
    processor.dbu = reference.dbu
    processor.tile_size(arguments.tile, arguments.tile)
    scale = db.ICplxTrans(new.dbu / reference.dbu)
    same_unit = abs(new.dbu - reference.dbu) < 1e-9 * reference.dbu
    differences = {}
    indices = {}
    script = []
    for number, key in enumerate(keys):
        info = db.LayerInfo(*key)
        indices[key] = (reference.find_layer(info), new.find_layer(info))
        before, after = indices[key]
        processor.input(f"a{number}", reference.begin_shapes(reference_top, before) if before is not None else db.Region())
        shapes = new.begin_shapes(new_top, after) if after is not None else db.Region()
        if same_unit:
            processor.input(f"b{number}", shapes)
        else:
            processor.input(f"b{number}", shapes, scale)
        differences[key] = Difference()
        processor.output(f"x{number}", differences[key])
        # The tile is nil when the layout fits into a single one
        script.append(f"_output(x{number}, _tile ? (a{number} ^ b{number}) & _tile : a{number} ^ b{number}, false)")
    processor.queue("; ".join(script) + ";")
    processor.execute("layer XOR")

    # Every layer
    rows = [("layer", "gds", "class", "result", "polygons", "area um2", "texts")]
    problems = []
    changed = []
    for key in keys:
        name = names.get(key, f"unnamed {key[0]}/{key[1]}")
        family, _, purpose = name.partition(".")
        metal = family in METALS + VIAS and purpose in ECO_PURPOSES
        forbidden = metal and forbidden_match(names, forbid, key)
        kind = "forbidden" if forbidden else "metal" if metal else "fixed" if family in METALS + VIAS else "front end"
        before, after = indices[key]
        difference = differences[key]
        labels = texts(reference, reference_top, before, db.ICplxTrans())
        labels.subtract(texts(new, new_top, after, scale))
        label_changes = sum(abs(count) for count in labels.values())
        in_reference, in_new = present(reference, reference_top, before), present(new, new_top, after)

        if in_reference != in_new:
            result = "only in new" if in_new else "only in reference"
        elif difference.polygons or label_changes:
            result = "changed"
        else:
            result = "same"
        area = difference.area * reference.dbu ** 2
        rows.append((name, f"{key[0]}/{key[1]}", kind, result, str(difference.polygons), f"{area:.3f}", str(label_changes)))
        if result == "same":
            continue
        changed.append((name, key, family, purpose, difference.polygons, area, label_changes))
        if kind != "metal":
            places = " ".join(f"({x * reference.dbu:.2f}, {y * reference.dbu:.2f})" for y, x in difference.places)
            problems.append(f"{name} {key[0]}/{key[1]}: {kind} layer {result}, {difference.polygons} polygons "
                            f"{area:.3f} um2 and {label_changes} texts differ" + (f", near {places}" if places else ""))

    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    table = "".join("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() + "\n" for row in rows)

    # Masks to make again
    masks = {}
    others = []
    for name, key, family, purpose, polygons, area, _ in changed:
        if purpose in MASK_PURPOSES and polygons:
            masks.setdefault(family, []).append(f"{purpose} {polygons} polygons {area:.3f} um2")
        else:
            others.append(name)
    table += f"\nmasks to make again: {len(masks)}\n"
    for family, parts in masks.items():
        table += f"  {family}: {', '.join(parts)}\n"
    if others:
        table += f"changed, but no mask: {', '.join(others)}\n"

    if arguments.table:
        with open(arguments.table, "w", encoding="utf-8") as handle:
            handle.write(table)
    sys.stdout.write(table)
    print(f"{arguments.reference} against {arguments.new}: {len(keys)} layers in {time.time() - started:.0f} s, "
          f"{arguments.threads} threads")
    for problem in problems:
        print(problem)
    if problems:
        print(f"GDS FAIL {len(problems)} layers changed that must not")
        sys.exit(1)
    print(f"GDS PASS {len(keys) - len(changed)} layers same, {len(changed)} metal layers changed")


if __name__ == "__main__":
    main()
