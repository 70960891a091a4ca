# deliberate test bug: one scan flop of a chain reads a constant instead of its predecessor
# ----------------------------------------------------------------------------
# cut_scan_chain.py
# Netlist copy with one scan chain cut
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chain", type=int, default=7)
    parser.add_argument("--position", type=int, default=200, help="flops from the chain's input")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()

    # Loads and outputs by net, with the buffers, inverters and hold
    # buffers of the routed netlist
    scan_loads = {}
    buffer_loads = {}
    outputs = {}
    spans = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = dict(PIN.findall(body))
        if master.startswith("SDFH"):
            scan_loads.setdefault(pins.get("SI"), []).append(name)
            outputs[name] = pins.get("QN")
            spans[name] = match.span(3)
        elif master.startswith(("BUF", "HB", "INV")):
            buffer_loads.setdefault(pins.get("A"), []).append(pins.get("Y"))

    # The scan inputs behind a net, through its buffer and inverter trees
    def next_flops(net):
        found = []
        nets = [net]
        while nets:
            net = nets.pop()
            found += scan_loads.get(net, [])
            nets += buffer_loads.get(net, [])
        return found

    # Walk the chain from its scan input
    net = f"scan_in[{arguments.chain}]"
    flop = None
    for _ in range(arguments.position):
        found = next_flops(net)
        if len(found) != 1:
            sys.exit(f"cut_scan_chain: chain {arguments.chain} not traced past net {net}")
        flop = found[0]
        net = outputs[flop]

    # Tie the scan input of that flop low
    start, end = spans[flop]
    body = re.sub(r"\.SI\([^()]*\)", ".SI(1'b0)", text[start:end])
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text[:start] + body + text[end:])
    print(f"cut_scan_chain: chain {arguments.chain} cut at flop {arguments.position} ({flop})")


if __name__ == "__main__":
    main()
