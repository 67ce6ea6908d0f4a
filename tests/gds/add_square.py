#!/usr/bin/env python3
"""Adds one square to the top cell of a GDS on a given layer, in place."""
import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument('gds')
parser.add_argument('--layer', required=True, help='LAYER/DATATYPE, such as 67/0 for Metal5')
parser.add_argument('--at', nargs=2, type=float, required=True, help='lower-left corner in um')
parser.add_argument('--size', type=float, default=2.0, help='side in um')
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
number, datatype = (int(value) for value in args.layer.split('/'))
layer = layout.layer(number, datatype)
x, y = args.at
top.shapes(layer).insert(db.DBox(x, y, x + args.size, y + args.size))
layout.write(args.gds)
print(f'square of {args.size} um on {args.layer} at {x} {y} in {args.gds}')
