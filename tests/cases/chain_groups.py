# ----------------------------------------------------------------------------
# chain_groups.py
# Scan flop counts of each chain group and chain
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^\s*SDFHx\d+_ASAP7_75t_S?L\s+\\?(\S+)", re.M)
SCAN_INPUT = re.compile(r"^\s*input\s*\[(\d+):0\]\s*scan_in\s*;", re.M)
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PASSING = re.compile(r"^(BUF|HB|INV|CKINV)")

# Chains of the always-on groups. The pixel domain takes the others.
REGISTER_CHAINS = 3
CORE_CHAINS = 1


def read_pins(text):
    """Pins of every instance, by name, and the loads of every net."""
    body = text[text.index(";", text.index("module")) + 1:]
    loads = {}
    cells = {}
    for statement in body.split(";"):
        instance = INSTANCE.match(statement.strip())
        if not instance or instance.group(1) in ("input", "output", "wire", "assign", "inout"):
            continue
        name = instance.group(2).lstrip("\\")
        pins = dict(PIN.findall(instance.group(3)))
        cells[name] = (instance.group(1), pins)
        for pin, net in pins.items():
            loads.setdefault(net.lstrip("\\").strip(), []).append((name, pin))
    return cells, loads


def next_scan_flop(net, cells, loads, depth=0):
    """The flop whose scan input the net reaches, through buffers and inverters."""
    for name, pin in loads.get(net, []):
        if pin == "SI":
            return name
    if depth < 64:
        for name, pin in loads.get(net, []):
            cell, pins = cells[name]
            if pin == "A" and PASSING.match(cell) and "Y" in pins:
                found = next_scan_flop(pins["Y"].lstrip("\\").strip(), cells, loads, depth + 1)
                if found:
                    return found
    return None


def chain_lengths(text, chains):
    """Flops of each chain, traced from its scan input port."""
    cells, loads = read_pins(text)
    lengths = []
    for chain in range(chains):
        net = f"scan_in[{chain}]"
        seen = set()
        while True:
            flop = next_scan_flop(net, cells, loads)
            if flop is None or flop in seen:
                break
            seen.add(flop)
            net = cells[flop][1]["QN"].lstrip("\\").strip()
        lengths.append(len(seen))
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()
    width = SCAN_INPUT.search(text)
    if not width:
        sys.exit(f"chain_groups: no scan_in port in {arguments.netlist}")
    chains = int(width.group(1)) + 1
    if chains <= REGISTER_CHAINS + CORE_CHAINS:
        sys.exit(f"chain_groups: {chains} chains leave none for the pixel domain")

    counts = {"CHAINS": chains, "PIXEL_CHAINS": chains - REGISTER_CHAINS - CORE_CHAINS,
              "REGISTER_CHAINS": REGISTER_CHAINS, "CORE_CHAINS": CORE_CHAINS,
              "PIXEL_FLOPS": 0, "REGISTER_FLOPS": 0, "CORE_FLOPS": 0}
    for name in SCAN_FLOP.findall(text):
        if name.startswith("u_pixel."):
            counts["PIXEL_FLOPS"] += 1
        elif name.startswith(("u_registers.", "u_reset_axi.")):
            counts["REGISTER_FLOPS"] += 1
        else:
            counts["CORE_FLOPS"] += 1

    if min(counts.values()) == 0:
        sys.exit(f"chain_groups: a group without scan flops in {arguments.netlist}: {counts}")

    # A netlist before stitching has no chains to trace, and its groups are
    # taken as cut into near-equal parts.
    lengths = chain_lengths(text, chains)
    if sum(lengths) == 0:
        groups = [("PIXEL", counts["PIXEL_CHAINS"]), ("REGISTER", REGISTER_CHAINS), ("CORE", CORE_CHAINS)]
        for group, parts in groups:
            total = counts[f"{group}_FLOPS"]
            lengths += [(part + 1) * total // parts - part * total // parts for part in range(parts)]
    bounds = [0, counts["PIXEL_CHAINS"], counts["PIXEL_CHAINS"] + REGISTER_CHAINS, chains]
    for group, low, high in zip(("PIXEL", "REGISTER", "CORE"), bounds, bounds[1:]):
        if sum(lengths[low:high]) != counts[f"{group}_FLOPS"]:
            print(f"chain_groups: chains {low} to {high - 1} reach {sum(lengths[low:high])} flops, "
                  f"the {group.lower()} group has {counts[group + '_FLOPS']}")

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("".join(f"localparam int {key} = {value};\n" for key, value in counts.items())
                                + "localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
    print("chain_groups: " + ", ".join(f"{key} {value}" for key, value in counts.items())
          + ", chains " + " ".join(map(str, lengths)))


if __name__ == "__main__":
    main()
