#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# shorten_clock.py
# SDC with one clock period shortened
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Shortens the period of one clock in an SDC file.")
    parser.add_argument("sdc")
    parser.add_argument("output")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--shorten", type=float, required=True, help="ps")
    arguments = parser.parse_args()

    with open(arguments.sdc) as file:
        text = file.read()
    pattern = re.compile(r"^(create_clock\s+-name\s+%s\s+-period\s+)([\d.]+)" % re.escape(arguments.clock), re.M)
    match = pattern.search(text)
    if not match:
        sys.exit(f"shorten_clock: no create_clock of {arguments.clock} in {arguments.sdc}")
    period = float(match.group(2))
    text = text[:match.start(2)] + f"{period - arguments.shorten:.4f}" + text[match.end(2):]

    with open(arguments.output, "w") as file:
        file.write(text)
    print(f"shorten_clock: {arguments.clock} from {period:g} to {period - arguments.shorten:g} ps")


if __name__ == "__main__":
    main()
