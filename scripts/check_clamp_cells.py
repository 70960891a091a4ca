#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_clamp_cells.py
# Isolation clamps of a synthesized netlist
# ----------------------------------------------------------------------------

# Every always-on cell that reads a net driven from the pixel domain
# (u_pixel) must be an AND cell with one input held low while pwr_iso_en is
# high, so that its output is low and no other always-on cell sees the pixel
# net. Nets are held from pwr_iso_en and the tie cells through the Liberty
# functions of the always-on cells.

import argparse
import gzip
import itertools
import re
import sys
from collections import defaultdict

PIXEL_PREFIX = "u_pixel."
ENABLE_PORT = "pwr_iso_en"
MAX_FREE_INPUTS = 12

MODULE = re.compile(r"^\s*module\s+(\S+?)\s*[(;].*?^\s*endmodule\b", re.M | re.S)
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.\s*(\w+)\s*\(([^()]*)\)")
CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
PIN_GROUP = re.compile(r"^\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)")
DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?")
FUNCTION = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def read_liberty(paths):
    directions = defaultdict(dict)
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise CheckError(f"cannot read Liberty file {path}: {error}")
        cell = pin = None
        for line in lines:
            if match := CELL.match(line):
                cell, pin = match.group(1), None
            elif cell and (match := PIN_GROUP.match(line)):
                pin = match.group(2)
            elif cell and pin and (match := DIRECTION.match(line)):
                directions[cell][pin] = match.group(1)
            elif cell and pin and (match := FUNCTION.match(line)):
                functions[cell][pin] = match.group(1)
    if not directions:
        raise CheckError("no cell in the Liberty files")
    return directions, functions


def compile_function(text, inputs):
    # Liberty operators as Python: ! or ' negate, * or & and, + or | or, ^ xor
    if not re.fullmatch(r"[\w\s!'*&+|^()]+", text):
        return None
    names = set(re.findall(r"[A-Za-z_]\w*", text)) - {"and", "or", "not"}
    if not names <= set(inputs) | {"1", "0"}:
        return None
    expression = re.sub(r"([A-Za-z_]\w*)'", r"(not \1)", text)
    expression = expression.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    expression = expression.replace("+", " or ").replace("|", " or ").replace("^", " != ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: m.group(1) if m.group(1) in ("and", "or", "not")
                        else f"v['{m.group(1)}']", expression)
    try:
        return compile(expression.strip(), text, "eval")
    except SyntaxError:
        return None


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def read_netlist(path):
    try:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    except OSError as error:
        raise CheckError(f"cannot read netlist {path}: {error}")
    modules = list(MODULE.finditer(text))
    if len(modules) != 1:
        raise CheckError(f"{path}: {len(modules)} complete modules, expected a flat netlist of one")
    body = modules[0].group(0)
    body = body[:body.rindex("endmodule")]
    cells = {}
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement or statement.startswith(("module ", "input ", "output ", "inout ", "wire ", "reg ")):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise CheckError(f"{path}: unparsed statement: {statement[:80]}")
        pins = {}
        for pin, connection in PIN.findall(match.group(3)):
            nets = [bit.strip().replace("\\", "") for bit in connection.strip(" {}").split(",")]
            pins[pin] = [net for net in nets if net]
        cells[match.group(2).replace("\\", "")] = (match.group(1), pins)
    if not cells:
        raise CheckError(f"{path}: no cell instances")
    return cells


def pin_direction(directions, master, pin):
    table = directions.get(master)
    if table is None:
        raise CheckError(f"no Liberty view of {master}")
    direction = table.get(pin, table.get(f"{pin}[0]"))
    if direction is None:
        raise CheckError(f"no pin {pin} on {master} in its Liberty view")
    return direction


# ----------------------------------------------------------------------------
# Held nets and clamps
# ----------------------------------------------------------------------------

# Outputs whose value the fixed inputs decide, with that value
def constant_outputs(model, fixed):
    inputs, outputs = model
    free = [pin for pin in inputs if pin not in fixed]
    if len(free) > MAX_FREE_INPUTS:
        return {}
    found = {}
    for output, code in outputs.items():
        values = set()
        for bits in itertools.product((0, 1), repeat=len(free)):
            v = dict(fixed, **dict(zip(free, bits)))
            values.add(bool(eval(code, {}, {"v": v})))
            if len(values) > 1:
                break
        if len(values) == 1:
            found[output] = int(values.pop())
    return found


def is_and(model):
    inputs, outputs = model
    if len(outputs) != 1 or len(inputs) < 2:
        return False
    code = next(iter(outputs.values()))
    return all(bool(eval(code, {}, {"v": dict(zip(inputs, bits))})) == all(bits)
               for bits in itertools.product((0, 1), repeat=len(inputs)))


def check(netlist, liberty):
    directions, functions = read_liberty(liberty)
    cells = read_netlist(netlist)

    # Inputs and output functions by master, where every output has one
    masters = {}
    models = {}
    driver = {}
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        key = (master, tuple(sorted(pins)))
        if key not in masters:
            inputs = [pin for pin in sorted(pins) if pin_direction(directions, master, pin) == "input"]
            outputs = {}
            for pin in sorted(pins):
                if pin_direction(directions, master, pin) == "output" and pin in functions.get(master, {}):
                    code = compile_function(functions[master][pin], inputs)
                    if code is None:
                        outputs = {}
                        break
                    outputs[pin] = code
            masters[key] = (inputs, outputs) if outputs else None
        if masters[key]:
            models[name] = masters[key]
        for pin, nets in pins.items():
            for net in nets:
                if pin_direction(directions, master, pin) == "output":
                    driver[net] = name
                else:
                    loads[net].append((name, pin))

    # Nets held while pwr_iso_en is high
    held = {ENABLE_PORT: 1, "1'b1": 1, "1'b0": 0}
    if not loads[ENABLE_PORT]:
        raise CheckError(f"{netlist}: no cell reads {ENABLE_PORT}")
    work = [name for name, model in models.items() if not model[0] and not name.startswith(PIXEL_PREFIX)]
    work += [name for name, _ in loads[ENABLE_PORT]]
    while work:
        name = work.pop()
        if name not in models or name.startswith(PIXEL_PREFIX):
            continue
        master, pins = cells[name]
        fixed = {pin: held[pins[pin][0]] for pin in models[name][0] if pins[pin] and pins[pin][0] in held}
        for output, value in constant_outputs(models[name], fixed).items():
            for net in pins[output]:
                if net not in held:
                    held[net] = value
                    work += [load for load, _ in loads[net]]

    # Always-on readers of the pixel domain
    readers = defaultdict(list)
    for net, source in driver.items():
        if source.startswith(PIXEL_PREFIX):
            for name, pin in loads[net]:
                if not name.startswith(PIXEL_PREFIX):
                    readers[name].append((pin, net, source))

    faults = []
    for name in sorted(readers):
        master, pins = cells[name]
        pin, net, source = readers[name][0]
        model = models.get(name)
        pixel_pins = {reading_pin for reading_pin, _, _ in readers[name]}
        enables = [other for other in (model[0] if model else [])
                   if other not in pixel_pins and pins[other] and held.get(pins[other][0]) == 0]
        if model is None or not is_and(model):
            faults.append(f"{name} ({master}) reads {net} from {source} and is no AND cell")
        elif not enables:
            faults.append(f"{name} ({master}) reads {net} from {source}, but no input is held low"
                          f" while {ENABLE_PORT} is high")
    return len(readers), faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()

    try:
        readers, faults = check(arguments.netlist, arguments.liberty)
    except CheckError as error:
        print(f"Clamp cells: check FAILED, {error}")
        sys.exit(1)
    if readers == 0:
        faults.append(f"no always-on cell reads the pixel domain in {arguments.netlist}")

    print(f"Clamp cells: {readers} always-on cells read the pixel domain, {readers - len(faults)} of them"
          f" AND clamps with an input held low while {ENABLE_PORT} is high")
    for fault in faults[:30]:
        print(f"Clamp cells: {fault}")
    if faults:
        print(f"Clamp cells: check FAILED, {len(faults)} faults")
        sys.exit(1)
    print("Clamp cells: check passed")


if __name__ == "__main__":
    main()
