#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_gds.py
# Geometry of two GDS files compared layer by layer
# ----------------------------------------------------------------------------
"""Reads two GDS files, takes the top cell of each and compares every
layer/datatype present in either by an XOR of the merged shapes in deep
(hierarchical) mode. Prints one line a layer and fails if any layer
differs, if the top cells' names differ, or if a file can't be read.
Header bytes such as the library's dates don't count."""

import sys

try:
    import klayout.db as db
except ImportError as error:
    sys.exit(f"compare_gds: the klayout module is missing ({error})")


def top_cell(layout, path):
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"compare_gds: {path} has {len(tops)} top cells")
    return tops[0]


def main(first_path, second_path):
    layouts = []
    for path in (first_path, second_path):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            sys.exit(f"compare_gds: {path}: {error}")
        layouts.append(layout)
    first, second = layouts
    first_top, second_top = top_cell(first, first_path), top_cell(second, second_path)
    if first_top.name != second_top.name:
        print(f"compare_gds: top cells differ: {first_top.name} and {second_top.name}")
        return 1
    if abs(first.dbu - second.dbu) > 1e-12:
        print(f"compare_gds: database units differ: {first.dbu} and {second.dbu}")
        return 1

    keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    store = db.DeepShapeStore()
    differing = 0
    for layer, datatype in keys:
        regions = []
        for layout, top in ((first, first_top), (second, second_top)):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        count = difference.count()
        shapes = regions[0].count(), regions[1].count()
        print(f"layer {layer}/{datatype}: {shapes[0]} and {shapes[1]} shapes, "
              f"{count} in the XOR{'' if count == 0 else ' DIFFERS'}")
        differing += count > 0
    print(f"compare_gds: {len(keys)} layers, {differing} differ")
    return 1 if differing else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: compare_gds.py FIRST.gds SECOND.gds")
    sys.exit(main(sys.argv[1], sys.argv[2]))
