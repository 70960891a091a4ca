#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# short_eco_wire.py
# Metal-only wiring with one wire copied onto another net
# ----------------------------------------------------------------------------

"""Copies the first Metal2 wire of one net of a metal-only change's wiring
file into the wiring of another net, so that the two nets short."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("wiring")
    parser.add_argument("out")
    parser.add_argument("--from-net", required=True)
    parser.add_argument("--to-net", required=True)
    args = parser.parse_args()

    nets = {}
    order = []
    current = None
    with open(args.wiring) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "net":
                current = words[1]
                nets[current] = []
                order.append(current)
            else:
                nets[current].append(line.rstrip("\n"))
    for name in (args.from_net, args.to_net):
        if name not in nets:
            sys.exit(f"short_eco_wire: no net {name} in {args.wiring}")
    copied = next((line for line in nets[args.from_net] if line.startswith("wire M2 ")), None)
    if copied is None:
        sys.exit(f"short_eco_wire: {args.from_net} has no Metal2 wire")
    nets[args.to_net].append(copied)

    with open(args.out, "w") as handle:
        for name in order:
            handle.write(f"net {name}\n")
            for line in nets[name]:
                handle.write(line + "\n")
    print(f"Shorted wiring: {args.to_net} takes '{copied}' of {args.from_net}")


if __name__ == "__main__":
    main()
