#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cone_patch.py
# Fan-in cones of changed registers, as netlist edits
# ----------------------------------------------------------------------------
"""Compare the released and the patched synthesized netlist of one design and
list the edits that bring the patched registers' cones into the released one.

Gate and net names differ between two syntheses, so nets are matched by the
structure of their cones down to registers (by name), ports and constants,
looking through buffers and ignoring drive strength and threshold flavour. An
equal structure is an equal function. A net whose cone reads at most eleven
registers, ports and seam nets is also matched by its whole truth table, which
is exact too. The released side is the routed netlist, whose names are those of
the database, and whose pixel domain is the DEF's group. The one inexact
match is the seam: the pixel domain's outputs are matched
by function, from a bit-parallel random simulation with equal register and
port values in both netlists, and each must match exactly one released
output. The cones of new registers and of the registers named as changed are
copied down to such nets. A register whose simulated function differs while
it is not named as changed stops the script.
"""

import argparse
import fnmatch
import gzip
import hashlib
import re
import sys
from collections import defaultdict

WIDTH = 2048
MASK = (1 << WIDTH) - 1

CELL_FAMILY = re.compile(r"^(.*?)x\d*(?:p\d+)?f?_ASAP7_75t_(?:L|R|SL)$")
BUFFERS = ("BUF", "HB1", "HB2", "HB3", "HB4")
INSTANCE = re.compile(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(((?:[^()])*)\)")
REGISTER_FAMILIES = ("DFF", "SDF", "ICG", "fakeram", "DHL", "DLL")


def family(cell):
    match = CELL_FAMILY.match(cell)
    return match.group(1) if match else cell


def is_register(cell):
    return family(cell).startswith(REGISTER_FAMILIES)


def unescape(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def random_word(label):
    seed = hashlib.sha256(label.encode()).digest()
    word = b""
    while len(word) * 8 < WIDTH:
        seed = hashlib.sha256(seed).digest()
        word += seed
    return int.from_bytes(word[:WIDTH // 8], "little")


# ----------------------------------------------------------------------------
# Cell views
# ----------------------------------------------------------------------------

def read_directions(lef_files):
    directions = defaultdict(dict)
    for path in lef_files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def parse_function(text):
    """A Liberty function as a Python expression over a dict of inputs."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(MASK ^ {primary()})"
        if token == "(":
            value = sum_()
            take()
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "MASK"
        else:
            value = f"v[{token!r}]"
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    def product():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def xor():
        value = product()
        while peek() == "^":
            take()
            value = f"({value} ^ {product()})"
        return value

    def sum_():
        value = xor()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {xor()})"
        return value

    expression = sum_()
    return eval(f"lambda v: {expression}", {"MASK": MASK})


def read_functions(liberty_files):
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                words = line.strip()
                if words.startswith("cell ("):
                    cell = words[6:words.index(")")].strip('"')
                elif words.startswith("pin (") and cell:
                    pin = words[5:words.index(")")].strip('"')
                elif words.startswith("function") and cell and pin:
                    text = words.split(":", 1)[1].strip().rstrip(";").strip().strip('"')
                    functions[(family(cell), pin)] = parse_function(text)
    return functions


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Netlist:
    """A flat netlist, either as synthesis writes it or as the layout does."""

    def __init__(self, path, directions, pixel_cells=None):
        self.cells = {}
        self.pins = {}
        self.ins = {}
        self.outs = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = defaultdict(list)
        self.pixel_cells = pixel_cells
        with open(path) as netlist:
            text = netlist.read()
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                self._add_port(words)
                continue
            if words[0] in ("wire", "assign"):
                continue
            instance = INSTANCE.match(statement.strip())
            if not instance:
                sys.exit(f"cone_patch: cannot read {statement.strip()[:80]!r}")
            cell, name, connections = instance.groups()
            name = unescape(name)
            self.cells[name] = cell
            self.pins[name] = {}
            for pin in PIN.finditer(connections):
                value = pin.group(2).strip()
                if value.startswith("{"):
                    bits = [bit.strip() for bit in value.strip("{}").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        self.pins[name][f"{pin.group(1)}[{index}]"] = self._net(bit)
                else:
                    self.pins[name][pin.group(1)] = self._net(value)
        for name, cell in self.cells.items():
            self.ins[name] = []
            self.outs[name] = []
            for pin, net in sorted(self.pins[name].items()):
                direction = directions.get(cell, {}).get(pin)
                if direction is None:
                    sys.exit(f"cone_patch: no direction for {cell}/{pin}")
                if direction == "OUTPUT":
                    self.outs[name].append(pin)
                    if net is not None:
                        self.driver[net] = (name, pin)
                else:
                    self.ins[name].append(pin)
                    if net is not None:
                        self.loads[net].append((name, pin))

    def _add_port(self, words):
        bus = re.match(r"\[(\d+):(\d+)\]", words[1]) if len(words) > 2 else None
        for name in (words[2:] if bus else words[1:]):
            name = name.strip(",")
            if bus:
                high, low = int(bus.group(1)), int(bus.group(2))
                (self.inputs if words[0] == "input" else self.outputs).update(
                    f"{name}[{i}]" for i in range(min(low, high), max(low, high) + 1))
            else:
                (self.inputs if words[0] == "input" else self.outputs).add(name)

    @staticmethod
    def _net(text):
        if not text:
            return None
        if text in ("1'b0", "1'b1", "1'h0", "1'h1"):
            return "const:" + text[-1]
        return unescape(text)

    def pixel(self, name):
        if self.pixel_cells is not None:
            return name in self.pixel_cells
        return name.startswith("u_pixel.")


def read_groups(def_path, group):
    """Members of one group of a DEF, by unescaped instance name."""
    members = set()
    inside = False
    with open(def_path) as design:
        for line in design:
            if line.startswith("GROUPS"):
                inside = True
                continue
            if line.startswith("END GROUPS"):
                break
            if not inside:
                continue
            words = line.split()
            if words and words[0] == "-":
                current = words[1]
                words = words[2:]
            for word in words:
                if word in ("+", ";") or word.startswith("REGION"):
                    break
                if current == group:
                    members.add(word.replace("\\", ""))
    return members


def signatures(netlist, functions):
    values = {}
    for start in list(netlist.driver) + sorted(netlist.inputs):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            if net.startswith("const:"):
                values[net] = MASK if net.endswith("1") else 0
            elif net in netlist.inputs or net not in netlist.driver:
                values[net] = random_word("port:" + net)
            else:
                name, pin = netlist.driver[net]
                cell = netlist.cells[name]
                if is_register(cell):
                    values[net] = random_word(f"register:{name}/{pin}")
                else:
                    inputs = {p: netlist.pins[name][p] for p in netlist.ins[name]}
                    pending = [n for n in inputs.values() if n is not None and n not in values]
                    if pending:
                        stack.extend(pending)
                        continue
                    function = functions.get((family(cell), pin))
                    if function is None:
                        sys.exit(f"cone_patch: no function for {cell}/{pin}")
                    values[net] = function({p: values[n] for p, n in inputs.items() if n is not None})
            stack.pop()
    return values


SMALL = 11
ROWS = [sum(1 << row for row in range(WIDTH) if row >> position & 1) for position in range(SMALL)]


class Tables:
    """Exact truth tables of nets with a small support, by leaf labels."""

    def __init__(self, netlist, functions, seam_label):
        self.netlist = netlist
        self.functions = functions
        self.seam_label = seam_label
        self.supports = {}

    def leaf(self, net):
        netlist = self.netlist
        if net.startswith("const:"):
            return ("const", MASK if net.endswith("1") else 0)
        if net in netlist.inputs or net not in netlist.driver:
            return ("leaf", "port:" + net)
        label = self.seam_label(net)
        if label is not None:
            return ("leaf", label)
        name, pin = netlist.driver[net]
        cell = family(netlist.cells[name])
        if cell in ("TIEHI", "TIELO"):
            return ("const", MASK if cell == "TIEHI" else 0)
        if is_register(netlist.cells[name]):
            return ("leaf", f"register:{name}/{pin}")
        if netlist.pixel(name):
            return ("outside", None)
        return None

    def support(self, net):
        """Leaf labels of a net's cone, or None past SMALL of them."""
        if net in self.supports:
            return self.supports[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                kind, value = leaf
                self.supports[current] = frozenset([value]) if kind == "leaf" else (
                    frozenset() if kind == "const" else None)
                stack.pop()
                continue
            name, _ = self.netlist.driver[current]
            inputs = [self.netlist.pins[name][p] for p in self.netlist.ins[name]]
            pending = [n for n in inputs if n is not None and n not in self.supports]
            if pending:
                stack.extend(pending)
                continue
            found = frozenset()
            for n in inputs:
                if n is None:
                    continue
                if self.supports[n] is None:
                    found = None
                    break
                found = found | self.supports[n]
                if len(found) > SMALL:
                    found = None
                    break
            self.supports[current] = found
            stack.pop()
        return self.supports[net]

    def key(self, net):
        support = self.support(net)
        if support is None:
            return None
        order = sorted(support)
        pattern = {label: ROWS[position] for position, label in enumerate(order)}
        values = {}

        def value(current):
            if current in values:
                return values[current]
            leaf = self.leaf(current)
            if leaf is not None:
                kind, content = leaf
                result = pattern[content] if kind == "leaf" else content
            else:
                name, pin = self.netlist.driver[current]
                cell = self.netlist.cells[name]
                inputs = {p: self.netlist.pins[name][p] for p in self.netlist.ins[name]}
                result = self.functions[(family(cell), pin)](
                    {p: value(n) for p, n in inputs.items() if n is not None})
            values[current] = result
            return result

        return (tuple(order), value(net))


class Keys:
    """Structural keys of nets, interned to integers shared by netlists."""

    def __init__(self):
        self.table = {}

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def of(self, netlist):
        keys = {}
        for start in list(netlist.driver) + sorted(netlist.inputs):
            stack = [start]
            while stack:
                net = stack[-1]
                if net in keys:
                    stack.pop()
                    continue
                if net.startswith("const:"):
                    keys[net] = self.intern(("const", net[-1]))
                elif net in netlist.inputs or net not in netlist.driver:
                    keys[net] = self.intern(("port", net))
                else:
                    name, pin = netlist.driver[net]
                    cell = family(netlist.cells[name])
                    if cell in ("TIEHI", "TIELO"):
                        keys[net] = self.intern(("const", "1" if cell == "TIEHI" else "0"))
                    elif is_register(netlist.cells[name]):
                        keys[net] = self.intern(("register", name, pin))
                    else:
                        inputs = [(p, netlist.pins[name][p]) for p in netlist.ins[name]]
                        pending = [n for _, n in inputs if n is not None and n not in keys]
                        if pending:
                            stack.extend(pending)
                            continue
                        if cell in BUFFERS:
                            keys[net] = keys[inputs[0][1]]
                        else:
                            keys[net] = self.intern(("gate", cell, pin, tuple((p, keys.get(n)) for p, n in inputs)))
                stack.pop()
        return keys


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--released", required=True)
    parser.add_argument("--released-def", required=True,
                        help="the released layout's DEF, for the pixel domain's group")
    parser.add_argument("--patched", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--inserted", action="append", default=[],
                        help="outputs that the layout rewired, such as scan outputs, as glob patterns")
    parser.add_argument("--changed", action="append", default=[],
                        help="registers that the patch changes, as glob patterns")
    parser.add_argument("--edits", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    functions = read_functions(args.liberty)
    old = Netlist(args.released, directions, read_groups(args.released_def, "PD_PIX"))
    new = Netlist(args.patched, directions)
    old_values = signatures(old, functions)
    new_values = signatures(new, functions)
    keys = Keys()
    old_keys = keys.of(old)
    new_keys = keys.of(new)

    def crossing(netlist, net):
        name, _ = netlist.driver.get(net, ("", ""))
        return netlist.pixel(name) and any(not netlist.pixel(load) for load, _ in netlist.loads[net])

    # Released always-on nets by structure, unbuffered drivers first
    def rank(net):
        name, _ = old.driver[net]
        return (family(old.cells[name]) in BUFFERS, net)

    released = {}
    for net in sorted(old.driver, key=rank):
        name, _ = old.driver[net]
        if not old.pixel(name) and family(old.cells[name]) not in ("TIEHI", "TIELO"):
            released.setdefault(old_keys[net], net)

    # Pixel-domain outputs by function, one to one
    # Pixel outputs that no copied cone reads, such as the scan outputs that
    # the layout restitched, need no match.
    old_seam = defaultdict(list)
    for net in old.driver:
        if crossing(old, net):
            old_seam[old_values[net]].append(net)
    seam = {}
    for net in new.driver:
        if crossing(new, net):
            matches = old_seam.get(new_values[net], [])
            if len(matches) == 1:
                seam[net] = matches[0]

    # Released always-on nets with a small support, by truth table
    old_seam_nets = {net for nets in old_seam.values() for net in nets}
    old_tables = Tables(old, functions, lambda net: "seam:" + net if net in old_seam_nets else None)
    new_tables = Tables(new, functions, lambda net: "seam:" + seam[net] if net in seam else None)
    by_table = {}
    for net in sorted(old.driver, key=rank):
        name, _ = old.driver[net]
        if old.pixel(name) or family(old.cells[name]) in ("TIEHI", "TIELO") or is_register(old.cells[name]):
            continue
        key = old_tables.key(net)
        if key is not None:
            by_table.setdefault(key, net)

    # Changed and new registers
    hinted = lambda name: any(fnmatch.fnmatchcase(name, pattern) for pattern in args.changed)
    changed = {}
    added = []
    for name, cell in sorted(new.cells.items()):
        if not is_register(cell):
            continue
        if name not in old.cells:
            added.append(name)
            changed[name] = list(new.ins[name])
            continue
        differs = [pin for pin in new.ins[name]
                   if new_values.get(new.pins[name][pin]) != old_values.get(old.pins[name].get(pin))]
        if differs and not hinted(name):
            sys.exit(f"cone_patch: {name} changed at {differs} but is not named as changed")
        if hinted(name):
            changed[name] = [pin for pin in new.ins[name] if new.pins[name][pin] is not None
                             and new_keys.get(new.pins[name][pin]) != old_keys.get(old.pins[name].get(pin))]
    dropped = sorted(name for name, cell in old.cells.items() if is_register(cell) and name not in new.cells)
    outputs = sorted(port for port in new.outputs if new_values.get(port) != old_values.get(port)
                     and not any(fnmatch.fnmatchcase(port, pattern) for pattern in args.inserted))
    if dropped or outputs:
        sys.exit(f"cone_patch: removed registers {dropped[:5]} or changed outputs {outputs[:5]} "
                 "need edits that this script does not make")

    # Copy the cones
    cells = {}
    nets = {}
    edits = []

    def source(net):
        """The released net, or the new cell output, that carries net."""
        if net is None:
            return None
        if net.startswith("const:"):
            return net
        if net in new.inputs:
            return "port:" + net
        name, pin = new.driver[net]
        if is_register(new.cells[name]):
            if name in old.cells:
                return f"released:{name}/{pin}"
            return f"new:{nets.setdefault(net, f'{args.prefix}_net_{len(nets)}')}"
        if new.pixel(name):
            match = seam.get(net)
            if match is None:
                sys.exit(f"cone_patch: pixel output {net} has no single match among the released outputs")
        else:
            match = released.get(new_keys[net])
            if match is None:
                key = new_tables.key(net)
                match = by_table.get(key) if key is not None else None
        if match is not None:
            driver, driver_pin = old.driver[match]
            return f"released:{driver}/{driver_pin}"
        if new.pixel(name):
            sys.exit(f"cone_patch: {net} reaches into the pixel domain at {name}")
        if name not in cells:
            cells[name] = f"{args.prefix}_cell_{len(cells)}"
            pending.append(name)
        return f"new:{nets.setdefault(net, f'{args.prefix}_net_{len(nets)}')}"

    pending = []
    for name in added:
        for pin in new.outs[name]:
            net = new.pins[name][pin]
            if net is not None:
                edits.append(("drive", name, pin, f"new:{nets.setdefault(net, f'{args.prefix}_net_{len(nets)}')}"))
    for name in sorted(changed):
        for pin in changed[name]:
            if new.pins[name][pin] is not None:
                edits.append(("connect", name, pin, source(new.pins[name][pin])))
    while pending:
        name = pending.pop()
        for pin in new.ins[name]:
            edits.append(("connect", cells[name], pin, source(new.pins[name][pin])))
        for pin in new.outs[name]:
            net = new.pins[name][pin]
            if net is not None:
                edits.append(("drive", cells[name], pin, f"new:{nets.setdefault(net, f'{args.prefix}_net_{len(nets)}')}"))

    with open(args.edits, "w") as out:
        out.write(f"# generated by flow/eco/cone_patch.py from {args.released} and {args.patched}\n")
        for name in added:
            out.write(f"register\t{name}\t{new.cells[name]}\n")
        for name in sorted(changed):
            if name not in added and changed[name]:
                out.write(f"changed\t{name}\t{' '.join(changed[name])}\n")
        for name, cell in sorted(cells.items(), key=lambda item: item[1]):
            out.write(f"cell\t{cell}\t{new.cells[name]}\n")
        for net in sorted(set(nets.values())):
            out.write(f"net\t{net}\n")
        for edit in edits:
            out.write("\t".join(edit) + "\n")

    print(f"cone_patch: {len(added)} new registers, {len(changed) - len(added)} changed, "
          f"{len(cells)} new cells, {len(nets)} new nets, {len(edits)} connections")


if __name__ == "__main__":
    main()
