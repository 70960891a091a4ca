#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# chains.py
# Scan chains traced through the hand-off netlist
# ----------------------------------------------------------------------------

import argparse
import collections
import pathlib
import re
import sys

CHAIN_LIMIT = 500
REGISTER_CHAINS = 3
CLOCKS = ("clk", "axi_clk")

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
WIDTH = re.compile(r"^\s*(input|output)\s*\[(\d+):0\]\s*(scan_in|scan_out)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}

# Cells that a scan path may cross between two flops, and from the last flop
# to its port, and those of them that invert. Synthesis may merge the clamp
# of a pixel chain with other logic into an AND-OR gate.
LINK_CELLS = re.compile(r"^(BUF|HB|INV|CKINV)")
EXIT_CELLS = re.compile(r"^(BUF|HB|INV|CKINV|AND|NAND|OR|NOR|AO|OA)")
INVERTING = re.compile(r"^(INV|CKINV|NAND|NOR|AOI|OAI)")
EXIT_GATES = 3


class Netlist:
    def __init__(self, path):
        text = pathlib.Path(path).read_text()
        self.widths = {name: int(high) + 1 for _, high, name in WIDTH.findall(text)}
        self.cells = {}
        self.loads = {}
        self.drivers = {}
        for master, name, body in INSTANCE.findall(text):
            if master in KEYWORDS:
                continue
            name = name.lstrip("\\")
            pins = dict(PIN.findall(body))
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in ("VDD", "VSS") or not net:
                    continue
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        if not self.cells:
            sys.exit(f"chains: {path} holds no cell")

    def master(self, name):
        return self.cells[name][0]

    def pin(self, name, pin):
        return self.cells[name][1].get(pin)

    def next_flops(self, net):
        """Scan flops whose SI the net reaches through buffers and inverters, with the inversions on the way."""
        found, seen, stack = [], set(), [(net, 0)]
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                master = self.master(name)
                if pin == "SI" and master.startswith("SDFH"):
                    found.append((name, inversions))
                elif pin == "A" and LINK_CELLS.match(master):
                    stack.append((self.pin(name, "Y"), inversions + bool(INVERTING.match(master))))
        return found

    def exit_to(self, net, port):
        """Inversions from the net to the port, or None where it does not get there. Buffers and
        inverters, which repair strings in any number, are free, and at most EXIT_GATES other gates
        are crossed."""
        queue = collections.deque([(net, 0, 0)])
        seen = set()
        while queue:
            net, inversions, gates = queue.popleft()
            if net == port:
                return inversions
            if net in seen:
                continue
            seen.add(net)
            for name, _ in self.loads.get(net, []):
                master = self.master(name)
                output = self.pin(name, "Y")
                if not output or not EXIT_CELLS.match(master):
                    continue
                crossed = inversions + bool(INVERTING.match(master))
                if LINK_CELLS.match(master):
                    queue.appendleft((output, crossed, gates))
                elif gates < EXIT_GATES:
                    queue.append((output, crossed, gates + 1))
        return None

    def clock_of(self, net, cache):
        """The clock port behind a clock pin's net, through buffers, inverters and clock gates."""
        path = []
        while net not in CLOCKS:
            if net in cache:
                net = cache[net]
                break
            path.append(net)
            driver = self.drivers.get(net)
            if driver is None or len(path) > 64:
                net = "none"
                break
            name, _ = driver
            master = self.master(name)
            if master.startswith("ICG"):
                net = self.pin(name, "CLK")
            elif LINK_CELLS.match(master):
                net = self.pin(name, "A")
            else:
                net = "none"
                break
        for visited in path:
            cache[visited] = net
        return net


def main():
    parser = argparse.ArgumentParser(description="Traces every scan chain of the supply netlist.")
    parser.add_argument("netlist", help="flat netlist with supply connections")
    parser.add_argument("report")
    arguments = parser.parse_args()
    netlist = Netlist(arguments.netlist)

    faults = []
    count = netlist.widths.get("scan_in")
    if count is None or netlist.widths.get("scan_out") != count:
        sys.exit(f"chains: scan_in and scan_out of {arguments.netlist} are missing or differ in width")
    pixel_chains = count - REGISTER_CHAINS - 1
    if pixel_chains < 1:
        sys.exit(f"chains: {count} chains leave none for the pixel domain")

    clock_cache = {}
    chained = set()
    rows = []
    for chain in range(count):
        if chain < pixel_chains:
            expected = ("VDD_PIX", "clk")
        elif chain < count - 1:
            expected = ("VDD", "axi_clk")
        else:
            expected = ("VDD", "clk")

        flops, inversions = [], 0
        net = f"scan_in[{chain}]"
        while True:
            found = netlist.next_flops(net)
            if len(found) > 1:
                faults.append(f"chain {chain} forks at net {net} into {len(found)} scan inputs")
            if not found:
                break
            flop, crossed = found[0]
            if flop in chained:
                faults.append(f"chain {chain} reaches {flop} a second time")
                break
            chained.add(flop)
            flops.append(flop)
            inversions += crossed + 1
            net = netlist.pin(flop, "QN")

        port = f"scan_out[{chain}]"
        crossed = netlist.exit_to(net, port)
        if crossed is None:
            last = flops[-1] if flops else f"scan_in[{chain}]"
            faults.append(f"chain {chain} ends after {len(flops)} flops at {last}, short of {port}")
            crossed = 0
        inversions += crossed

        supplies = sorted({netlist.pin(flop, "VDD") for flop in flops})
        clocks = sorted({netlist.clock_of(netlist.pin(flop, "CLK"), clock_cache) for flop in flops})
        if not flops:
            faults.append(f"chain {chain} holds no flop")
        elif (supplies, clocks) != ([expected[0]], [expected[1]]):
            faults.append(f"chain {chain} is on {' and '.join(supplies)} and {' and '.join(clocks)}, "
                          f"expected {expected[0]} and {expected[1]}")
        if len(flops) > CHAIN_LIMIT:
            faults.append(f"chain {chain} holds {len(flops)} flops, over {CHAIN_LIMIT}")
        rows.append((chain, f"scan_in[{chain}]", port, "/".join(supplies), "/".join(clocks), len(flops),
                     "inverted" if inversions % 2 else "true"))

    # A spare flop waits with its scan input on a tie cell; every other scan
    # flop must be on a chain.
    idle, unchained = [], []
    for name, (master, pins) in netlist.cells.items():
        if not master.startswith("SDFH") or name in chained:
            continue
        driver = netlist.drivers.get(pins.get("SI"))
        if driver and netlist.master(driver[0]).startswith("TIE"):
            idle.append(name)
        else:
            unchained.append(name)
    if unchained:
        faults.append(f"{len(unchained)} scan flops are on no chain, {sorted(unchained)[0]} among them")

    for fault in faults[:20]:
        print(f"Scan chains: {fault}")
    if faults:
        print(f"Scan chains FAILED: {len(faults)} faults in {arguments.netlist}")
        sys.exit(1)

    lines = [f"Scan chains traced through {arguments.netlist}", "",
             "Each chain runs from its scan input to its scan output. Polarity gives the",
             "sense in which a shifted pattern leaves the chain.", "",
             f"{'Chain':>5}  {'Input':<12} {'Output':<13} {'Supply':<8} {'Clock':<8} {'Flops':>6}  Polarity"]
    for chain, scan_in, scan_out, supply, clock, length, polarity in rows:
        lines.append(f"{chain:>5}  {scan_in:<12} {scan_out:<13} {supply:<8} {clock:<8} {length:>6}  {polarity}")
    lengths = [row[5] for row in rows]
    lines += ["", f"{count} chains hold {sum(lengths):,} scan flops, {min(lengths)} to {max(lengths)} a chain "
              f"(limit {CHAIN_LIMIT}). {len(idle)} idle spare flops are on no chain."]
    pathlib.Path(arguments.report).write_text("\n".join(lines) + "\n")
    print(f"Scan chains passed: {count} chains ({pixel_chains} on VDD_PIX), {sum(lengths):,} flops, "
          f"{min(lengths)} to {max(lengths)} a chain, {len(idle)} idle spare flops")


if __name__ == "__main__":
    main()
