#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_abstract.py
# Top layers of the abstract closed over the outline
# ----------------------------------------------------------------------------

import argparse
import re
import sys

SUPPLY_LAYER = "M9"
PAD_LAYER = "Pad"

# Coordinates are compared in units of 0.1 nm, the LEF writer's precision.
SCALE = 10000
REPORTED_GAPS = 10


def units(word):
    return round(float(word) * SCALE)


def read_lef(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"abstract check: {error}")
    size, origin = None, (0, 0)
    shapes = []
    section, layer = None, None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        try:
            if words[0] == "SIZE":
                size = (units(words[1]), units(words[3]))
            elif words[0] == "ORIGIN":
                origin = (units(words[1]), units(words[2]))
            elif words[0] == "PIN":
                section = "pin"
            elif words[0] == "OBS":
                section = "obstruction"
            elif words[0] == "END" and len(words) == 1 and section == "obstruction":
                section = None
            elif words[0] == "LAYER" and section:
                layer = words[1]
            elif words[0] == "RECT" and section:
                x0, y0, x1, y1 = (units(word) for word in words[1:5])
                shapes.append((section, layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        except (IndexError, ValueError) as error:
            sys.exit(f"abstract check: {path}:{number}: {error}")
    if size is None:
        sys.exit(f"abstract check: {path} gives no SIZE")
    outline = (-origin[0], -origin[1], size[0] - origin[0], size[1] - origin[1])
    return outline, shapes


def open_areas(outline, boxes):
    """Returns the parts of the outline that no box covers, as rectangles."""
    edges = sorted({outline[0], outline[2]} | {x for box in boxes for x in (box[0], box[2])
                                               if outline[0] < x < outline[2]})
    gaps = []
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        reached = outline[1]
        for low, high in spans:
            if low > reached:
                gaps.append((left, reached, right, min(low, outline[3])))
            reached = max(reached, high)
            if reached >= outline[3]:
                break
        if reached < outline[3]:
            gaps.append((left, reached, right, outline[3]))

    # Slabs of one gap join into one rectangle.
    joined = []
    for gap in gaps:
        if joined and joined[-1][2] == gap[0] and joined[-1][1] == gap[1] and joined[-1][3] == gap[3]:
            joined[-1] = (joined[-1][0], gap[1], gap[2], gap[3])
        else:
            joined.append(gap)
    return [gap for gap in joined if gap[1] < gap[3]]


def microns(box):
    return "({:.4f}, {:.4f}) to ({:.4f}, {:.4f})".format(*(value / SCALE for value in box))


def main():
    parser = argparse.ArgumentParser(description="Checks that the abstract leaves the top layers closed.")
    parser.add_argument("lef")
    arguments = parser.parse_args()

    outline, shapes = read_lef(arguments.lef)
    layers = [SUPPLY_LAYER]
    if any(layer == PAD_LAYER for _, layer, _ in shapes):
        layers.append(PAD_LAYER)

    failed = False
    for layer in layers:
        blocked = [box for section, shape_layer, box in shapes if shape_layer == layer and section == "obstruction"]
        pins = [box for section, shape_layer, box in shapes if shape_layer == layer and section == "pin"]
        if not blocked:
            print(f"Abstract check: {layer} has no obstruction")
            failed = True
            continue
        gaps = open_areas(outline, blocked + pins)
        for gap in gaps[:REPORTED_GAPS]:
            print(f"Abstract check: {layer} is open over {microns(gap)}")
        if gaps:
            area = sum((gap[2] - gap[0]) * (gap[3] - gap[1]) for gap in gaps) / SCALE ** 2
            print(f"Abstract check: {layer} is open over {area:.3f} um2 in all")
            failed = True
        else:
            print(f"Abstract check: {layer} is closed by {len(blocked)} obstructions and {len(pins)} pin shapes")

    width, height = (outline[2] - outline[0]) / SCALE, (outline[3] - outline[1]) / SCALE
    if failed:
        print(f"Abstract check FAILED: the top could route over the {width:.3f} x {height:.3f} um outline")
        sys.exit(1)
    print(f"Abstract check passed: {', '.join(layers)} closed over the {width:.3f} x {height:.3f} um outline")


if __name__ == "__main__":
    main()
