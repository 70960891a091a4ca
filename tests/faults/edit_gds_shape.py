#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# edit_gds_shape.py
# GDS copy with one top-cell box moved or cut in two
# ----------------------------------------------------------------------------

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("mode", choices=("move", "split"))
parser.add_argument("gds")
parser.add_argument("output")
parser.add_argument("--layer", required=True, help="LAYER/DATATYPE")
parser.add_argument("--shift", type=float, default=0.0, help="in um, along y, for move")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
layer, datatype = (int(part) for part in args.layer.split("/"))
index = layout.find_layer(layer, datatype)
if index is None:
    sys.exit(f"edit_gds_shape: {args.gds} has no layer {args.layer}")

# The lowest box, then the leftmost, so that every run takes the same one
boxes = sorted((shape for shape in top.shapes(index).each(db.Shapes.SBoxes)),
               key=lambda shape: (shape.box.bottom, shape.box.left, shape.box.top, shape.box.right))
if not boxes:
    sys.exit(f"edit_gds_shape: the top cell has no box on layer {args.layer}")
shape = boxes[0]
box = shape.box

if args.mode == "move":
    shape.transform(db.Trans(0, round(args.shift / layout.dbu)))
    print(f"Moved the box {box} of layer {args.layer} by {args.shift} um: {shape.box}")
else:
    # Cut across the longer side, so both halves keep the full width
    if box.width() >= box.height():
        middle = (box.left + box.right) // 2
        halves = db.Box(box.left, box.bottom, middle, box.top), db.Box(middle, box.bottom, box.right, box.top)
    else:
        middle = (box.bottom + box.top) // 2
        halves = db.Box(box.left, box.bottom, box.right, middle), db.Box(box.left, middle, box.right, box.top)
    top.shapes(index).erase(shape)
    for half in halves:
        top.shapes(index).insert(half)
    print(f"Cut the box {box} of layer {args.layer} into {halves[0]} and {halves[1]}")

layout.write(args.output)
