#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_vt_mix.py
# SLVT share and clock-network flavour of a netlist
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter, defaultdict, deque

CLOCK_PORTS = ("clk", "axi_clk")

# Cell families that carry the clock on: kind, master prefix, input, output
CLOCK_CELLS = (
    ("buffer", re.compile(r"^(BUF|HB)"), "A", "Y"),
    ("inverter", re.compile(r"^(INV|CKINV)"), "A", "Y"),
    ("clock gate", re.compile(r"^ICG"), "CLK", "GCLK"),
)

# Instances that the flow places by name on the clock paths
NAMED_CLOCK_CELLS = (
    ("macro clock buffers", re.compile(r"^macro_clock_")),
    ("axi_clk balance buffers", re.compile(r"^axi_clock_delay_")),
)

MODULE = re.compile(r"^\s*module\s+(\S+?)\s*[(;].*?^\s*endmodule\b", re.M | re.S)
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.\s*(\w+)\s*\(([^()]*)\)")
FLAVOUR = re.compile(r"_ASAP7_75t_(\w+)$")


class NetlistError(Exception):
    pass


def check_share(text, netlist, limit):
    instance = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL|SRAM))\s+\S+\s*\(", re.M)
    flavours = Counter(match.group(2) for match in instance.finditer(text))

    total = sum(flavours.values())
    if total == 0:
        return [f"no kit cell found in {netlist}"]

    for flavour in ("L", "SL", "R", "SRAM"):
        print(f"{flavour:5s} {flavours[flavour]:8d} {100.0 * flavours[flavour] / total:6.2f}%")

    share = 100.0 * flavours["SL"] / total
    if share > limit:
        return [f"SLVT {share:.2f}% of {total} cells, over {limit}%"]
    print(f"PASS: SLVT {share:.2f}% of {total} cells (at most {limit}%)")
    return []


def read_cells(text, netlist):
    text = re.sub(r"//[^\n]*", "", text)
    modules = list(MODULE.finditer(text))
    if len(modules) != 1:
        raise NetlistError(f"{netlist}: {len(modules)} complete modules, expected a flat netlist of one")

    body = modules[0].group(0)
    body = body[:body.rindex("endmodule")]
    inputs = set()
    cells = {}
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement or statement.startswith(("module ", "output ", "inout ", "wire ", "reg ")):
            continue
        if statement.startswith("input "):
            inputs.update(name.strip() for name in re.sub(r"\[[^]]*\]", "", statement[6:]).split(","))
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise NetlistError(f"{netlist}: unparsed statement: {statement[:80]}")
        connections = match.group(3)
        pins = {pin: net.strip() for pin, net in PIN.findall(connections)}
        if PIN.sub("", connections).replace(",", "").strip():
            raise NetlistError(f"{netlist}: unparsed connections of {match.group(2)}")
        cells[match.group(2)] = (match.group(1), pins)
    return inputs, cells


def trace_clocks(inputs, cells, netlist):
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for kind, family, source, drain in CLOCK_CELLS:
            if family.match(master) and pins.get(source):
                loads[pins[source]].append((name, kind, pins.get(drain)))

    reached = {}
    for port in CLOCK_PORTS:
        if port not in inputs:
            raise NetlistError(f"{netlist}: no input port {port}")
        nets = deque([port])
        seen = {port}
        count = 0
        while nets:
            for name, kind, output in loads[nets.popleft()]:
                if name in reached:
                    continue
                reached[name] = kind
                count += 1
                if output and output not in seen:
                    seen.add(output)
                    nets.append(output)
        if count == 0:
            raise NetlistError(f"{netlist}: no clock cell reached from {port}")
        print(f"Clock network of {port}: {count} cells")
    return reached


def check_clock_flavour(text, netlist, wanted):
    try:
        inputs, cells = read_cells(text, netlist)
        reached = trace_clocks(inputs, cells, netlist)
    except NetlistError as error:
        return [f"clock flavour: {error}"]

    # Traced cells by kind and flavour
    kinds = Counter()
    for name, kind in reached.items():
        flavour = FLAVOUR.search(cells[name][0])
        kinds[kind, flavour.group(1) if flavour else "none"] += 1
    for kind, flavour in sorted(kinds):
        print(f"  {kind:12s} {flavour:5s} {kinds[kind, flavour]:6d}")

    failures = []
    for label, pattern in NAMED_CLOCK_CELLS:
        named = [name for name in cells if pattern.match(name)]
        missed = [name for name in named if name not in reached]
        print(f"  {label}: {len(named) - len(missed)} of {len(named)} traced")
        failures += [f"{name} is named as a clock cell but no clock port reaches it" for name in missed]

    others = []
    for name in sorted(reached):
        master = cells[name][0]
        flavour = FLAVOUR.search(master)
        if not flavour or flavour.group(1) != wanted:
            others.append(f"clock {reached[name]} {name} is {master}, not of flavour {wanted}")
    for line in others[:20]:
        print(f"FAIL: {line}")
    if len(others) > 20:
        print(f"FAIL: ... and {len(others) - 20} more")
    if others:
        failures.append(f"{len(others)} of {len(reached)} clock cells not of flavour {wanted}")
    if not failures:
        print(f"PASS: all {len(reached)} clock cells of flavour {wanted}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="SLVT share, and optionally the flavour of the clock network")
    parser.add_argument("netlist")
    parser.add_argument("limit", type=float, help="SLVT share, percent")
    parser.add_argument("--clock-flavour", help="flavour suffix of every clock cell (L, SL or R)")
    arguments = parser.parse_args()

    try:
        with open(arguments.netlist) as stream:
            text = stream.read()
    except OSError as error:
        sys.exit(f"FAIL: {arguments.netlist}: {error.strerror}")

    failures = check_share(text, arguments.netlist, arguments.limit)
    if arguments.clock_flavour:
        failures += check_clock_flavour(text, arguments.netlist, arguments.clock_flavour)

    sys.stdout.flush()
    if failures:
        sys.exit("\n".join(f"FAIL: {failure}" for failure in failures))


if __name__ == "__main__":
    main()
