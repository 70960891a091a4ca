#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# move_element.py
# Power intent with one instance in the other domain
# ----------------------------------------------------------------------------

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*[A-Za-z_][\w$]*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def main():
    parser = argparse.ArgumentParser(
        description="Adds the first netlist instance under a prefix to a domain's element list.")
    parser.add_argument("power_intent")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--domain", required=True, help="domain whose list takes the instance")
    parser.add_argument("--prefix", required=True, help="prefix of instances outside that domain")
    arguments = parser.parse_args()

    with open(arguments.power_intent) as file:
        lines = file.read().splitlines()
    opening = f"create_power_domain {arguments.domain} -elements {{"
    if opening not in lines:
        sys.exit(f"move_element: {arguments.power_intent} has no line '{opening}'")
    start = lines.index(opening)
    end = lines.index("}", start)
    listed = {name for line in lines[start + 1:end] for name in line.split()}

    with open(arguments.netlist) as file:
        names = sorted(name.lstrip("\\") for name in INSTANCE.findall(file.read()))
    candidates = [name for name in names if name.startswith(arguments.prefix) and name not in listed]
    if not candidates:
        sys.exit(f"move_element: no instance under {arguments.prefix} outside {arguments.domain}")

    lines.insert(start + 1, f"    {candidates[0]}")
    with open(arguments.output, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"move_element: {candidates[0]} moved into {arguments.domain}")


if __name__ == "__main__":
    main()
