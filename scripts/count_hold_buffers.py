#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# count_hold_buffers.py
# Hold repair cells of a routed netlist, by master
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

MODULE = re.compile(r"^\s*module\s+(\S+?)\s*[(;].*?^\s*endmodule\b", re.M | re.S)
DECLARATION = re.compile(r"^(module|input|output|inout|wire|reg|tri|supply0|supply1|assign)\b")
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(.*\)$", re.S)
HOLD_NAME = re.compile(r"^hold\d+$")


class NetlistError(Exception):
    pass


def count_holds(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise NetlistError(f"{path}: {error.strerror}")
    text = re.sub(r"//[^\n]*", "", text)

    modules = list(MODULE.finditer(text))
    if not modules:
        raise NetlistError(f"{path}: no complete module")

    masters = Counter()
    instances = 0
    for module in modules:
        body = module.group(0)
        body = body[:body.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or DECLARATION.match(statement):
                continue
            match = INSTANCE.match(statement)
            if not match:
                line = text.count("\n", 0, module.start() + body.find(statement)) + 1
                raise NetlistError(f"{path}:{line}: unparsed statement: {statement[:80]}")
            instances += 1
            if HOLD_NAME.match(match.group(2)):
                masters[match.group(1)] += 1
    if instances == 0:
        raise NetlistError(f"{path}: no cell instance")
    return masters, instances


def main():
    parser = argparse.ArgumentParser(description="Counts the hold cells (hold<N>) of a routed netlist")
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=int, required=True)
    arguments = parser.parse_args()

    try:
        masters, instances = count_holds(arguments.netlist)
    except NetlistError as error:
        print(f"FAIL: hold buffers: {error}")
        return 1

    total = sum(masters.values())
    width = max([len("Master")] + [len(master) for master in masters]) + 2
    print(f"{'Master':<{width}}{'Count':>8}")
    for master, count in sorted(masters.items(), key=lambda item: (-item[1], item[0])):
        print(f"{master:<{width}}{count:>8}")
    print(f"{'Total':<{width}}{total:>8}")

    if total > arguments.limit:
        print(f"FAIL: {total} hold buffers in {instances} cells, over {arguments.limit}")
        return 1
    print(f"PASS: {total} hold buffers in {instances} cells (at most {arguments.limit})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
