#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# metal_eco_splice.py
# New wires of a metal-only change added to held wiring
# ----------------------------------------------------------------------------

"""Writes the wiring of every net that a metal-only change touches.

A net keeps its wiring from the start layout's DEF, less the vias on a pin
that leaves it and the Metal1 and Metal2 wire over that pin. A spare input
that joins a net adds the wire of its link from the routing session, and a
new net takes its wire from there whole. Each output line is one element:

    net NAME
    wire LAYER X0 Y0 X1 Y1
    via LAYER X Y VIA
    patch LAYER X Y DX0 DY0 DX1 DY1
"""

import argparse
import re
import sys

HALF_WIDTH = 9
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def fail(text):
    print(f"Metal ECO splice FAILED: {text}")
    sys.exit(1)


def read_nets(path, names):
    """Routing elements of the named nets in a DEF's NETS section."""
    wanted = {name.replace("\\", ""): name for name in names}
    found = {}
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"{path} has no NETS section")
    for block in text[start:end].split(";"):
        block = block.strip()
        if not block.startswith("- "):
            continue
        name = block.split()[1].replace("\\", "")
        name = wanted.get(name)
        if name is None:
            continue
        routed = re.search(r"\+\s+ROUTED\s(.*)", block, re.S)
        paths = re.split(r"\bNEW\b", routed.group(1)) if routed else []
        found[name] = [parse_path(name, path) for path in paths if path.strip()]
    missing = set(wanted.values()) - set(found)
    if missing:
        fail(f"{path} lacks the nets {' '.join(sorted(missing))}")
    return found


def parse_path(net, path):
    """One DEF path element: a segment, a via or a patch."""
    words = path.split()
    layer = words[0]
    rest = " ".join(words[1:])
    if "RECT" in words:
        point, offsets = rest.split("RECT")
        values = point.replace("(", " ").replace(")", " ").split() + offsets.replace("(", " ").replace(")", " ").split()
        if len(values) != 6:
            fail(f"unread patch of {net}: {path.strip()}")
        return ("patch", layer, *(int(value) for value in values))
    points = POINT.findall(rest)
    tail = POINT.sub(" ", rest).split()
    if not points:
        fail(f"unread path of {net}: {path.strip()}")
    x0, y0 = int(points[0][0]), int(points[0][1])
    if len(points) == 2 and not tail:
        x1 = x0 if points[1][0] == "*" else int(points[1][0])
        y1 = y0 if points[1][1] == "*" else int(points[1][1])
        return ("wire", layer, x0, y0, x1, y1)
    if len(points) == 1 and len(tail) == 1:
        return ("via", layer, x0, y0, tail[0])
    fail(f"unread path of {net}: {path.strip()}")


def box_of(element):
    kind, layer = element[0], element[1]
    if kind == "wire":
        x0, y0, x1, y1 = element[2:6]
        return (min(x0, x1) - HALF_WIDTH, min(y0, y1) - HALF_WIDTH, max(x0, x1) + HALF_WIDTH, max(y0, y1) + HALF_WIDTH)
    if kind == "patch":
        x, y, dx0, dy0, dx1, dy1 = element[2:8]
        return (x + dx0, y + dy0, x + dx1, y + dy1)
    return None


def on_pin(element, pin, layers):
    """The element reaches the pin: a via that lands on the pin's layers
    within it, or a wire on those layers over it."""
    x0, y0, x1, y1 = pin
    if element[1] not in layers:
        return False
    if element[0] == "via":
        x, y = element[2], element[3]
        return x0 <= x <= x1 and y0 <= y <= y1
    bx0, by0, bx1, by1 = box_of(element)
    return bx1 >= x0 and bx0 <= x1 and by1 >= y0 and by0 <= y1


def line_of(element):
    return " ".join(str(value) for value in element)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="routed DEF of the start layout")
    parser.add_argument("--routes", required=True, help="DEF of the routing session")
    parser.add_argument("--links", required=True, help="route net and net it joins, a line each")
    parser.add_argument("--pins", required=True, help="pins that leave their nets, from the routing session")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    links = []
    with open(args.links) as handle:
        for line in handle:
            if line.strip():
                route_net, net = line.split()
                links.append((route_net, net))
    pins = []
    with open(args.pins) as handle:
        for line in handle:
            if line.strip():
                words = line.replace("{", " ").replace("}", " ").split()
                if len(words) != 8:
                    fail(f"unread pin line: {line.strip()}")
                pins.append((words[0], f"{words[1]}/{words[2]}".replace("\\", ""),
                             tuple(int(value) for value in words[3:7]), words[7].split(",")))

    created = {net for route_net, net in links if route_net == net}
    held = sorted({net for _, net in links if net not in created} | {net for net, _, _, _ in pins})
    start = read_nets(args.start, held)
    routes = read_nets(args.routes, [route_net for route_net, _ in links])

    wiring = {net: list(start[net]) for net in held}
    for net, pin, box, layers in pins:
        kept = [element for element in wiring[net] if not on_pin(element, box, layers)]
        removed = len(wiring[net]) - len(kept)
        if removed == 0:
            fail(f"no wire of {net} reaches {pin}")
        for element in wiring[net]:
            if element not in kept:
                print(f"Metal ECO splice: {net} leaves {pin}: cut {line_of(element)}")
        wiring[net] = kept
    for route_net, net in links:
        wiring.setdefault(net, [])
        wiring[net].extend(routes[route_net])
        print(f"Metal ECO splice: {net} takes {len(routes[route_net])} elements of {route_net}")

    with open(args.out, "w") as handle:
        for net in sorted(wiring):
            handle.write(f"net {net}\n")
            for element in wiring[net]:
                handle.write(line_of(element) + "\n")
    print(f"Metal ECO splice: {len(wiring)} nets written to {args.out}")


if __name__ == "__main__":
    main()
