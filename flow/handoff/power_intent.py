#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_intent.py
# Power intent of the flat hand-off netlist
# ----------------------------------------------------------------------------

import argparse
import hashlib
import pathlib
import re
import sys

# A name of these characters stands unquoted in a Tcl list
PLAIN_NAME = re.compile(r"[A-Za-z_][\w.$\[\]]*")
LINE_WIDTH = 100


def fail(message):
    sys.exit(f"power intent: {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def options(words, line):
    found = {}
    index = 0
    while index < len(words):
        word = words[index]
        if not word.startswith("-"):
            fail(f"template line {line}: unexpected word '{word}'")
        if word == "-include_scope":
            found[word] = True
            index += 1
        else:
            if index + 1 >= len(words):
                fail(f"template line {line}: {word} has no value")
            found[word] = words[index + 1]
            index += 2
    return found


# ----------------------------------------------------------------------------
# RTL power intent
# ----------------------------------------------------------------------------

def read_template(path):
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        fail(str(error))
    rule = "# " + "-" * 76
    if len(lines) < 4 or lines[0] != rule or lines[3] != rule:
        fail(f"{path} does not begin with its banner")
    body = lines[4:]

    domains = {}
    supplies = {}
    for number, line in enumerate(body, start=5):
        words = line.split()
        if not words or words[0] not in ("create_power_domain", "set_domain_supply_net"):
            continue
        if line.rstrip().endswith("\\"):
            fail(f"template line {number}: continued statements are not read")
        if len(words) < 2:
            fail(f"template line {number}: {words[0]} names no domain")
        if words[0] == "create_power_domain":
            found = options(words[2:], number)
            if set(found) - {"-include_scope", "-elements"}:
                fail(f"template line {number}: only -include_scope and -elements are read")
            domains[words[1]] = {"line": number - 5, "scope": "-include_scope" in found}
        else:
            found = options(words[2:], number)
            if set(found) != {"-primary_power_net", "-primary_ground_net"}:
                fail(f"template line {number}: expected -primary_power_net and -primary_ground_net")
            supplies[words[1]] = (found["-primary_power_net"], found["-primary_ground_net"])

    scope = [name for name, domain in domains.items() if domain["scope"]]
    if len(scope) != 1:
        fail(f"{path} must give exactly one domain -include_scope, it gives {len(scope)}")
    for name in domains:
        if name not in supplies:
            fail(f"{path} gives domain {name} no supply nets")
    powers = [power for power, _ in supplies.values()]
    if len(set(powers)) != len(powers):
        fail(f"{path} gives two domains the same primary power net")
    return body, domains, supplies, scope[0]


# ----------------------------------------------------------------------------
# Supply connections of the layout
# ----------------------------------------------------------------------------

def read_connections(path, supplies):
    by_power = {power: (domain, ground) for domain, (power, ground) in supplies.items()}
    members = {domain: [] for domain in supplies}
    seen = set()
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        fail(str(error))
    for number, line in enumerate(lines, start=1):
        words = line.split()
        if len(words) != 3:
            fail(f"{path}:{number}: expected instance, power net and ground net")
        name = words[0].replace("\\[", "[").replace("\\]", "]")
        power, ground = words[1:]
        if not PLAIN_NAME.fullmatch(name):
            fail(f"{path}:{number}: {words[0]} cannot be written as a list element")
        if name in seen:
            fail(f"{path}:{number}: {name} is given twice")
        seen.add(name)
        if power not in by_power:
            fail(f"{name} has its power pin on {power}, which is no domain's primary power")
        domain, expected = by_power[power]
        if ground != expected:
            fail(f"{name} is on {power} and {ground}, but {domain} is on {power} and {expected}")
        members[domain].append(name)
    if not seen:
        fail(f"{path} lists no instance")
    return members


# ----------------------------------------------------------------------------
# Receiving supplies of the inputs
# ----------------------------------------------------------------------------

def read_inputs(path, supplies, scope):
    domain_of = {power: domain for domain, (power, _) in supplies.items()}
    received = {}
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        fail(str(error))
    for number, line in enumerate(lines, start=1):
        words = line.split()
        if not words:
            fail(f"{path}:{number}: empty line")
        port, powers = words[0], words[1:]
        unknown = [power for power in powers if power not in domain_of]
        if unknown:
            fail(f"input {port} drives a cell on {unknown[0]}, which is no domain's primary power")
        if len(powers) > 1:
            fail(f"input {port} drives cells on {' and '.join(powers)}, so it has no single receiving supply")
        base = port.split("[")[0]
        received.setdefault(base, {})[port] = domain_of[powers[0]] if powers else None
    if not received:
        fail(f"{path} lists no input")

    # A bus whose bits all drive one domain is named whole, else bit by bit.
    ports = {}
    for base, bits in received.items():
        domains = set(bits.values())
        if len(domains) == 1:
            ports.setdefault(domains.pop(), []).append(base)
            continue
        for port, domain in bits.items():
            ports.setdefault(domain, []).append(port)
    ports.pop(None, None)
    ports.pop(scope, None)
    counts = {domain: sum(1 for bits in received.values() for found in bits.values() if found == domain)
              for domain in ports}
    return ports, counts


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def wrapped(names):
    lines = []
    line = ""
    for name in sorted(names):
        if line and len(line) + 1 + len(name) > LINE_WIDTH:
            lines.append(line)
            line = ""
        line = f"{line} {name}" if line else f"    {name}"
    if line:
        lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Writes the power intent of the hand-off netlist.")
    parser.add_argument("template", help="power intent of the RTL")
    parser.add_argument("connections", help="lines of instance, power net and ground net")
    parser.add_argument("--inputs", required=True, help="lines of input port and the power nets of its loads")
    parser.add_argument("--database", required=True, help="routed database the connections come from")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    body, domains, supplies, scope = read_template(arguments.template)
    members = read_connections(arguments.connections, supplies)
    receivers, received = read_inputs(arguments.inputs, supplies, scope)

    output = pathlib.Path(arguments.output)
    lines = ["# " + "-" * 76, f"# {output.name}", "# Power intent of the flat hand-off netlist",
             "# " + "-" * 76, "",
             f"# Written by flow/handoff/power_intent.py from {arguments.template} and the",
             "# supply connections of the layout",
             f"#   {arguments.database}",
             f"#   sha256 {sha256(arguments.database)}"]
    listed = {domain["line"]: name for name, domain in domains.items() if not domain["scope"]}
    for index, line in enumerate(body):
        if index not in listed:
            lines.append(line)
            continue
        name = listed[index]
        power = supplies[name][0]
        lines += [f"# The netlist is flat, so {name} names every instance whose power pin the",
                  f"# layout connects to {power}, and {scope} holds the others.",
                  f"create_power_domain {name} -elements {{"]
        lines += wrapped(members[name])
        lines.append("}")

    if receivers:
        lines += ["", "# " + "-" * 76, "# Receiving supplies", "# " + "-" * 76, ""]
    for domain, ports in sorted(receivers.items()):
        power = supplies[domain][0]
        lines += [f"# These inputs drive only cells on {power} in the layout. The top holds them",
                  f"# at 0 while {power} is off.",
                  f"set_port_attributes -ports {{{' '.join(sorted(ports))}}} -receiver_supply {domain}.primary"]
    output.write_text("\n".join(lines) + "\n")

    counts = [f"{domain} {len(members[domain])} on {supplies[domain][0]}" for domain in supplies]
    inputs = [f"{received[domain]} inputs received on {supplies[domain][0]}" for domain in sorted(received)]
    print(f"Power intent: {', '.join(counts)} ({scope} by scope){''.join(', ' + text for text in inputs)}, "
          f"written to {output}")


if __name__ == "__main__":
    main()
