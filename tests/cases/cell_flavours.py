# ----------------------------------------------------------------------------
# cell_flavours.py
# LVT and SLVT wrappers around the kit's RVT cell models
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(?:R|L|SL))\s", re.M)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MODULE = re.compile(r"^\s*module\s+([A-Za-z0-9_]+)\s*(\(([^)]*)\))?\s*;(.*?)^\s*endmodule", re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)


def kit_ports(text):
    ports = {}
    for match in MODULE.finditer(text):
        order = [name.strip() for name in (match.group(3) or "").split(",") if name.strip()]
        direction = {}
        for declaration in DECLARATION.finditer(match.group(4)):
            for name in declaration.group(2).split(","):
                direction[name.strip()] = declaration.group(1)
        ports[match.group(1)] = [(name, direction.get(name)) for name in order]
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, type=Path, help="folder of the RVT models")
    parser.add_argument("--own", action="append", default=[], type=Path, help="models that take precedence")
    parser.add_argument("--output", required=True, type=Path)
    parser.add_argument("netlists", nargs="+", type=Path)
    arguments = parser.parse_args()

    used = set()
    texts = []
    for netlist in arguments.netlists:
        texts.append(netlist.read_text())
        used.update(CELL.findall(texts[-1]))

    own = set()
    for path in arguments.own:
        own.update(re.findall(r"^\s*module\s+(\w+)|^`\w+\((\w+)\)", path.read_text(), re.M))
    own = {name for pair in own for name in pair if name}

    kit = {}
    for path in sorted(arguments.kit.glob("asap7sc7p5t_*_RVT_*.v")):
        if "_SEQ_" not in path.name:
            kit.update(kit_ports(path.read_text()))

    lines = []
    missing = []
    physical = 0
    wrapped = 0
    for cell in sorted(used - own):
        base = re.sub(r"_ASAP7_75t_S?L$", "_ASAP7_75t_R", cell)

        # Taps, fillers and decaps have no function, so they get an empty
        # shell with whatever pins the netlist connects.
        if PHYSICAL.match(cell):
            pins = set()
            for text in texts:
                for body in re.findall(rf"^\s*{cell}\s+\S+\s*\((.*?)\);", text, re.M | re.S):
                    pins.update(re.findall(r"\.(\w+)\(", body))
            lines.append(f"module {cell} ({', '.join(sorted(pins))});")
            lines += [f"    inout {pin};" for pin in sorted(pins)]
            lines += ["endmodule", ""]
            physical += 1
            continue

        # The kit's own RVT models are read as they are
        if cell == base and base in kit:
            continue

        ports = kit.get(base)
        if not ports or any(direction is None for _, direction in ports):
            missing.append(cell)
            continue
        names = ", ".join(name for name, _ in ports)
        lines.append(f"module {cell} ({names});")
        for name, direction in ports:
            lines.append(f"    {direction} {name};")
        connections = ", ".join(f".{name}({name})" for name, _ in ports)
        lines.append(f"    {base} model ({connections});")
        lines.append("endmodule")
        lines.append("")
        wrapped += 1

    if missing:
        sys.exit("cell_flavours: no model for " + " ".join(missing))

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(lines))
    print(f"cell_flavours: {wrapped} wrapped, {physical} physical only, {len(used & own)} own models")


if __name__ == "__main__":
    main()
