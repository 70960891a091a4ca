#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# supplies.py
# Supply connections of the hand-off netlist
# ----------------------------------------------------------------------------

import argparse
import re
import sys

# Units whose domain the specification fixes by instance name
NAMED_DOMAINS = [("u_pixel.", "VDD_PIX"), ("u_registers.", "VDD"), ("u_output.", "VDD"),
                 ("u_reset_core.", "VDD"), ("u_reset_axi.", "VDD")]

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(VDD|VSS)\(([^)]*)\)")


def netlist_supplies(path):
    with open(path) as file:
        text = file.read()
    body = text.split(");", 1)[1] if "module" in text else text
    found = {}
    for statement in body.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in {"input", "output", "inout", "wire", "module", "assign"}:
            continue
        name = match.group(2).lstrip("\\")
        found[name] = dict(CONNECTION.findall(match.group(3)))
    return text, found


def main():
    parser = argparse.ArgumentParser(description="Checks every cell's supply in the netlist.")
    parser.add_argument("netlist")
    parser.add_argument("expected", help="lines of instance and supply by region")
    arguments = parser.parse_args()

    text, found = netlist_supplies(arguments.netlist)
    header = text.split(");", 1)[0]
    faults = [f"port {port} missing" for port in ("VDD", "VDD_PIX", "VSS")
              if not re.search(rf"\b{port}\b", header)]

    counts = {"VDD": 0, "VDD_PIX": 0}
    checked = 0
    with open(arguments.expected) as file:
        for line in file:
            name, supply = line.split()
            name = name.replace("\\[", "[").replace("\\]", "]")
            pins = found.get(name)
            if pins is None:
                faults.append(f"{name} is not in the netlist")
                continue
            for prefix, domain in NAMED_DOMAINS:
                if name.startswith(prefix) and domain != supply:
                    faults.append(f"{name} lies in the {supply} region, its unit is on {domain}")
            if pins.get("VDD", "").strip() != supply:
                faults.append(f"{name} has VDD on '{pins.get('VDD', '')}', expected {supply}")
            if pins.get("VSS", "").strip() != "VSS":
                faults.append(f"{name} has VSS on '{pins.get('VSS', '')}'")
            counts[supply] += 1
            checked += 1

    if checked == 0:
        faults.append("no cell was checked")
    for fault in faults[:20]:
        print(f"Supplies: {fault}")
    if faults:
        print(f"Supplies FAILED: {len(faults)} faults in {arguments.netlist}")
        sys.exit(1)
    print(f"Supplies passed: {counts['VDD_PIX']} cells on VDD_PIX and {counts['VDD']} on VDD, "
          f"as their regions and units require, every one on VSS")


if __name__ == "__main__":
    main()
