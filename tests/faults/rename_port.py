#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rename_port.py
# SDC with a port query that matches nothing
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Renames the port in the first line of one SDC command.")
    parser.add_argument("sdc")
    parser.add_argument("output")
    parser.add_argument("--command", required=True)
    parser.add_argument("--suffix", required=True)
    arguments = parser.parse_args()

    with open(arguments.sdc) as file:
        lines = file.read().splitlines()
    query = re.compile(r"\[get_ports \{([^}\s]+)\}\]")
    for index, line in enumerate(lines):
        match = query.search(line)
        if line.split()[:1] == [arguments.command] and match:
            renamed = match.group(1) + arguments.suffix
            lines[index] = line[:match.start(1)] + renamed + line[match.end(1):]
            break
    else:
        sys.exit(f"rename_port: no {arguments.command} line with a port in {arguments.sdc}")

    with open(arguments.output, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"rename_port: {match.group(1)} renamed to {renamed} in line {index + 1}, {arguments.command}")


if __name__ == "__main__":
    main()
