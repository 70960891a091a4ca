#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# receiver_supply.py
# Power intent with an input's receiving supply removed or changed
# ----------------------------------------------------------------------------

import argparse
import re
import sys

ATTRIBUTE = re.compile(r"^set_port_attributes -ports \{([^}]*)\} -receiver_supply (\S+)$", re.M)


def main():
    parser = argparse.ArgumentParser(description="Breaks the receiving supply of the hand-off's inputs.")
    parser.add_argument("power_intent")
    parser.add_argument("output")
    change = parser.add_mutually_exclusive_group(required=True)
    change.add_argument("--drop", help="input taken off the port list")
    change.add_argument("--supply", help="supply set named in place of the written one")
    arguments = parser.parse_args()

    with open(arguments.power_intent) as file:
        text = file.read()
    found = ATTRIBUTE.findall(text)
    if len(found) != 1:
        sys.exit(f"receiver_supply: {arguments.power_intent} holds {len(found)} receiving supply statements, not 1")
    ports, supply = found[0]
    ports = ports.split()

    if arguments.drop:
        if arguments.drop not in ports:
            sys.exit(f"receiver_supply: {arguments.drop} has no receiving supply in {arguments.power_intent}")
        ports.remove(arguments.drop)
    else:
        supply = arguments.supply
    text = ATTRIBUTE.sub(f"set_port_attributes -ports {{{' '.join(ports)}}} -receiver_supply {supply}", text)

    with open(arguments.output, "w") as file:
        file.write(text)
    if arguments.drop:
        print(f"receiver_supply: {arguments.drop} has no receiving supply")
    else:
        print(f"receiver_supply: {' '.join(ports)} received by {supply}")


if __name__ == "__main__":
    main()
