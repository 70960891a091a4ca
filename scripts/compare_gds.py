#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_gds.py
# Geometry of two GDS files compared layer by layer
# ----------------------------------------------------------------------------
"""Reads two GDS files, takes the top cell of each and compares every
layer/datatype present in either by an XOR of the merged shapes in deep
(hierarchical) mode. Prints one line a layer and fails if any layer
differs, if the top cells' names differ, or if a file can't be read.
Header bytes such as the library's dates don't count.

With --digest FILE.gds it prints the top cell and database unit, then one
line for every layer/datatype that holds shapes: the count and digest of
its merged shapes, and the digest of its shapes cell by cell."""

import hashlib
import sys
from collections import defaultdict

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


# ----------------------------------------------------------------------------
# Digests
# ----------------------------------------------------------------------------

class GdsError(Exception):
    pass


def sha256_of_lines(lines):
    digest = hashlib.sha256()
    for line in lines:
        digest.update(line.encode())
        digest.update(b"\n")
    return digest.hexdigest()


# The digests hash KLayout's own text of polygons and transformations, so a
# KLayout version that prints them otherwise needs the records written anew.
class LayoutDigest:
    """Digests of one GDS file's layers, the cheap ones cell by cell and the
    merged ones on request."""

    def __init__(self, path):
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise GdsError(f"{path}: {error}")
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise GdsError(f"{path} has {len(tops)} top cells")
        self.top = tops[0]
        self.header = f"top {self.top.name} {self.layout.dbu:g}"
        self.indexes = {}
        for info in self.layout.layer_infos():
            key = f"{info.layer}/{info.datatype}"
            self.indexes.setdefault(key, self.layout.find_layer(info.layer, info.datatype))
        self.placements = self.placement_digests()
        self.holders = self.shape_digests()

    # Every placement of a cell, array members one by one
    def placement_digests(self):
        placements = defaultdict(list)
        for cell in self.layout.each_cell():
            for instance in cell.each_inst():
                child = placements[instance.cell_index]
                if instance.is_regular_array():
                    child.extend(f"{cell.name} {trans}" for trans in instance.cell_inst.each_cplx_trans())
                else:
                    child.append(f"{cell.name} {instance.cplx_trans}")
        return {index: sha256_of_lines(sorted(lines)) for index, lines in placements.items()}

    # Own shapes of every cell on every layer, texts left out as the XOR
    # leaves them out
    def shape_digests(self):
        holders = {}
        for key, index in self.indexes.items():
            for cell in self.layout.each_cell():
                shapes = [str(shape.polygon) for shape in cell.shapes(index).each(db.Shapes.SRegions)]
                if shapes:
                    holders.setdefault(key, {})[cell.cell_index()] = sha256_of_lines(sorted(shapes))
        return holders

    def layers(self):
        return sorted(self.holders, key=lambda key: tuple(int(part) for part in key.split("/")))

    # Cells that hold shapes of the layer, with every cell above them. The
    # digest is exact for files of the same cells, and a file that places
    # the same shapes through other cells gets another one.
    def cell_digest(self, key):
        cells = dict(self.holders[key])
        pending = list(cells)
        while pending:
            for parent in self.layout.cell(pending.pop()).each_parent_cell():
                if parent not in cells:
                    cells[parent] = sha256_of_lines([])
                    pending.append(parent)
        lines = sorted(f"{self.layout.cell(index).name} {shapes} {self.placements.get(index, '-')}"
                       for index, shapes in cells.items())
        return sha256_of_lines(lines)

    # The layer flattened and merged, its polygons in sorted order: equal for
    # any two files whose XOR on the layer is empty
    def merged_digest(self, key):
        region = db.Region(self.top.begin_shapes_rec(self.indexes[key])).merged()
        polygons = sorted(str(polygon) for polygon in region.each())
        return len(polygons), sha256_of_lines(polygons)

    def line(self, key):
        count, digest = self.merged_digest(key)
        return f"layer {key} {count} merged {digest} cells {self.cell_digest(key)}"


def print_digest(path):
    try:
        layout = LayoutDigest(path)
    except GdsError as error:
        sys.exit(f"compare_gds: {error}")
    print(layout.header)
    for key in layout.layers():
        print(layout.line(key))
    return 0


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "--digest":
        sys.exit(print_digest(sys.argv[2]))
    if len(sys.argv) != 3:
        sys.exit("usage: compare_gds.py FIRST.gds SECOND.gds\n"
                 "       compare_gds.py --digest FILE.gds")
    sys.exit(main(sys.argv[1], sys.argv[2]))
