#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lef.py
# Block abstract from the routed layout's shapes
# ----------------------------------------------------------------------------

import argparse
import sys

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
MESH_LAYERS = ["M8"]
SUPPLY_LAYER = "M9"
PAD_LAYER = "Pad"
SUPPLIES = {"VDD": "POWER", "VDD_PIX": "POWER", "VSS": "GROUND"}

# Metal of other nets keeps this far from a pin on its layer, in microns.
PIN_CLEARANCE = 0.1

# A pad that clips the side of a strap leaves a sliver, which is left out
# of the pin and falls under the obstruction. In microns.
MIN_LANDING_WIDTH = 0.2


def overlap(first, second):
    return (max(first[0], second[0]), max(first[1], second[1]),
            min(first[2], second[2]), min(first[3], second[3]))


def is_empty(box):
    return box[0] >= box[2] or box[1] >= box[3]


def subtract(boxes, hole):
    left = []
    for box in boxes:
        cut = overlap(box, hole)
        if is_empty(cut):
            left.append(box)
            continue
        x0, y0, x1, y1 = box
        pieces = [(x0, y0, x1, cut[1]), (x0, cut[3], x1, y1),
                  (x0, cut[1], cut[0], cut[3]), (cut[2], cut[1], x1, cut[3])]
        left.extend(piece for piece in pieces if not is_empty(piece))
    return left


def read_shapes(path):
    design, die = None, None
    pins, straps, bumps = {}, [], []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            try:
                if words[0] == "design":
                    design = words[1]
                elif words[0] == "die":
                    die = tuple(float(word) for word in words[1:5])
                elif words[0] == "pin":
                    name, direction, use, layer = words[1:5]
                    pin = pins.setdefault(name, {"direction": direction, "use": use, "shapes": []})
                    pin["shapes"].append((layer, tuple(float(word) for word in words[5:9])))
                elif words[0] == "strap":
                    straps.append((words[1], words[2], tuple(float(word) for word in words[3:7])))
                elif words[0] == "bump":
                    bumps.append((words[1], tuple(float(word) for word in words[2:6])))
                else:
                    raise ValueError(f"unknown record '{words[0]}'")
            except (IndexError, ValueError) as error:
                sys.exit(f"lef: {path}:{number}: {error}")
    if design is None or die is None or not pins or not straps or not bumps:
        sys.exit(f"lef: {path} lacks the design, outline, pins, straps or bumps")
    return design, die, pins, straps, bumps


def landings(straps, bumps):
    found = {name: [] for name in SUPPLIES}
    for net, pad in bumps:
        covered = [overlap(box, pad) for strap_net, layer, box in straps
                   if strap_net == net and layer == SUPPLY_LAYER]
        covered = [box for box in covered
                   if not is_empty(box) and min(box[2] - box[0], box[3] - box[1]) >= MIN_LANDING_WIDTH]
        if not covered:
            sys.exit(f"lef: the {net} bump at {pad} lands on no {SUPPLY_LAYER} strap of its net")
        found[net].extend(covered)
    return found


def rect(box):
    return "RECT {:.4f} {:.4f} {:.4f} {:.4f} ;".format(*box)


def write_lef(path, design, die, pins, supply_pins):
    width, height = die[2] - die[0], die[3] - die[1]
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             f"MACRO {design}",
             "  CLASS BLOCK ;",
             f"  FOREIGN {design} 0 0 ;",
             "  ORIGIN 0 0 ;",
             f"  SIZE {width:.4f} BY {height:.4f} ;",
             "  SYMMETRY X Y ;"]

    for name in sorted(pins):
        pin = pins[name]
        lines += [f"  PIN {name}",
                  f"    DIRECTION {pin['direction']} ;",
                  f"    USE {pin['use']} ;",
                  "    PORT"]
        for layer, box in pin["shapes"]:
            lines += [f"      LAYER {layer} ;", f"        {rect(box)}"]
        lines += ["    END", f"  END {name}"]

    for name, use in SUPPLIES.items():
        lines += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT",
                  f"      LAYER {SUPPLY_LAYER} ;"]
        lines += [f"        {rect(box)}" for box in supply_pins[name]]
        lines += ["    END", f"  END {name}"]

    # Each metal below the mesh is blocked over the whole outline except
    # around the pins on it, and the mesh layer is blocked whole. The supply
    # layer, and the pad layer if a pin lies on it, are blocked everywhere
    # but on the pins themselves, which the top reaches from above.
    lines.append("  OBS")
    for layer in SIGNAL_LAYERS + MESH_LAYERS:
        boxes = [die]
        for pin in pins.values():
            for pin_layer, box in pin["shapes"]:
                if pin_layer == layer:
                    hole = (box[0] - PIN_CLEARANCE, box[1] - PIN_CLEARANCE,
                            box[2] + PIN_CLEARANCE, box[3] + PIN_CLEARANCE)
                    boxes = subtract(boxes, hole)
        lines.append(f"    LAYER {layer} ;")
        lines += [f"      {rect(box)}" for box in boxes]
    shapes = [(layer, box) for pin in pins.values() for layer, box in pin["shapes"]]
    shapes += [(SUPPLY_LAYER, box) for boxes in supply_pins.values() for box in boxes]
    top_layers = [SUPPLY_LAYER]
    if any(layer == PAD_LAYER for layer, _ in shapes):
        top_layers.append(PAD_LAYER)
    for layer in top_layers:
        boxes = [die]
        for shape_layer, box in shapes:
            if shape_layer == layer:
                boxes = subtract(boxes, box)
        lines.append(f"    LAYER {layer} ;")
        lines += [f"      {rect(box)}" for box in boxes]
    lines += ["  END", f"END {design}", "", "END LIBRARY"]

    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")
    return sum(len(shapes) for shapes in supply_pins.values())


def main():
    parser = argparse.ArgumentParser(description="Writes the block's LEF abstract.")
    parser.add_argument("shapes")
    parser.add_argument("lef")
    arguments = parser.parse_args()

    design, die, pins, straps, bumps = read_shapes(arguments.shapes)
    supply_pins = landings(straps, bumps)
    landed = write_lef(arguments.lef, design, die, pins, supply_pins)
    print(f"LEF: {len(pins)} signal pins, {len(bumps)} bumps with {landed} supply shapes on {SUPPLY_LAYER}")


if __name__ == "__main__":
    main()
