#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_power_intent.py
# Domains of the power intent against the supply netlist
# ----------------------------------------------------------------------------

import argparse
import collections
import pathlib
import re
import sys

# Statements that set no domain membership and no domain supply
PASSIVE = {"upf_version", "create_supply_port", "create_supply_net", "connect_supply_net",
           "add_port_state", "create_pst", "add_pst_state", "set_isolation", "set_level_shifter"}
BARE_WORD = re.compile(r"[\w.\-/:]+")
ESCAPED = set("[]{}\\\"$; ")


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Power intent
# ----------------------------------------------------------------------------

def braced(text, start, line):
    """Returns the text inside the braces that open at start, and the index after them."""
    depth = 0
    index = start
    while index < len(text):
        char = text[index]
        if char == "\\":
            index += 2
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index], index + 1
        index += 1
    raise Unreadable(f"line {line}: brace not closed")


def commands(text):
    """Yields the line and words of every command, without substitution."""
    index = 0
    line = 1
    while index < len(text):
        char = text[index]
        if char == "\n":
            line += 1
            index += 1
            continue
        if char in " \t;":
            index += 1
            continue
        if char == "#":
            end = text.find("\n", index)
            index = len(text) if end < 0 else end
            continue

        start = line
        words = []
        while index < len(text) and text[index] not in "\n;":
            char = text[index]
            if char in " \t":
                index += 1
            elif text.startswith("\\\n", index):
                line += 1
                index += 2
            elif char == "{":
                word, after = braced(text, index, line)
                line += word.count("\n")
                words.append(word)
                index = after
                if index < len(text) and text[index] not in " \t\n;":
                    raise Unreadable(f"line {line}: text right after a closing brace")
            else:
                match = BARE_WORD.match(text, index)
                if not match:
                    raise Unreadable(f"line {line}: '{text[index:index + 20].split()[0]}' is not read")
                words.append(match.group(0))
                index = match.end()
        yield start, words


def list_elements(text, line):
    """Splits a Tcl list as a Tcl-based tool would."""
    elements = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            element, index = braced(text, index, line)
            elements.append(element)
            continue
        element = []
        while index < len(text) and not text[index].isspace():
            char = text[index]
            if char == "\\":
                if index + 1 >= len(text) or text[index + 1] not in ESCAPED:
                    raise Unreadable(f"line {line}: escape '{text[index:index + 2]}' in a list")
                char = text[index + 1]
                index += 1
            elif char in "{}\"":
                raise Unreadable(f"line {line}: '{char}' inside a list element")
            element.append(char)
            index += 1
        elements.append("".join(element))
    return elements


def read_power_intent(path):
    text = pathlib.Path(path).read_text()
    domains = {}
    ports = []
    nets = set()
    receivers = []
    for line, words in commands(text):
        command, rest = words[0], words[1:]
        if command == "create_power_domain":
            if not rest:
                raise Unreadable(f"line {line}: create_power_domain names no domain")
            name, options = rest[0], rest[1:]
            update = "-update" in options
            if update and name not in domains:
                raise Unreadable(f"line {line}: -update of {name}, which is not created")
            if not update and name in domains:
                raise Unreadable(f"line {line}: {name} is created twice")
            domain = domains.setdefault(name, {"elements": [], "scope": False, "supply": None})
            index = 0
            while index < len(options):
                option = options[index]
                if option == "-include_scope":
                    domain["scope"] = True
                    index += 1
                elif option == "-update":
                    index += 1
                elif option == "-elements" and index + 1 < len(options):
                    for element in list_elements(options[index + 1], line):
                        domain["elements"].append((element, line))
                    index += 2
                else:
                    raise Unreadable(f"line {line}: option {option} of create_power_domain is not read")
        elif command == "set_domain_supply_net":
            settings = dict(zip(rest[1::2], rest[2::2]))
            if len(rest) != 5 or set(settings) != {"-primary_power_net", "-primary_ground_net"}:
                raise Unreadable(f"line {line}: set_domain_supply_net is not read")
            if rest[0] not in domains:
                raise Unreadable(f"line {line}: supply of {rest[0]}, which is not created")
            domains[rest[0]]["supply"] = (settings["-primary_power_net"], settings["-primary_ground_net"])
        elif command == "set_port_attributes":
            settings = dict(zip(rest[0::2], rest[1::2]))
            if len(rest) != 4 or set(settings) != {"-ports", "-receiver_supply"}:
                raise Unreadable(f"line {line}: only -ports and -receiver_supply of set_port_attributes are read")
            for port in list_elements(settings["-ports"], line):
                receivers.append((port, settings["-receiver_supply"], line))
        elif command in PASSIVE:
            if command == "create_supply_port" and rest:
                ports.append(rest[0])
            if command == "create_supply_net" and rest:
                nets.add(rest[0])
            if "-domain" in rest[:-1] and rest[rest.index("-domain") + 1] not in domains:
                raise Unreadable(f"line {line}: {command} names an unknown domain")
        else:
            raise Unreadable(f"line {line}: command {command} is not read")
    if not domains:
        raise Unreadable("no power domain")
    return domains, ports, nets, receivers


# ----------------------------------------------------------------------------
# Supply netlist
# ----------------------------------------------------------------------------

INSTANCE = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", re.S)
INPUT = re.compile(r"input\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_][\w$]*)")
PIN = re.compile(r"\.\s*(\\\S+\s|[A-Za-z_][\w$]*)\s*\(\s*([^()]*?)\s*\)")
DECLARATIONS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"}


def read_netlist(path, nets):
    text = pathlib.Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    if len(re.findall(r"\bmodule\b", text)) != 1:
        raise Unreadable(f"{path} does not hold exactly one module, so it is not flat")
    header, _, body = text.partition(";")
    ports = set(re.findall(r"[A-Za-z_][\w$]*", header.split("(", 1)[-1]))
    body = body.rsplit("endmodule", 1)
    if len(body) != 2:
        raise Unreadable(f"{path} has no endmodule")

    statements = [statement.strip() for statement in body[0].split(";")]
    loads = {}
    for statement in statements:
        declared = INPUT.fullmatch(statement)
        if declared:
            high, low, name = declared.groups()
            if high is None:
                loads[name] = []
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    loads[f"{name}[{bit}]"] = []

    instances = {}
    for statement in statements:
        if not statement or statement.split(None, 1)[0] in DECLARATIONS:
            continue
        match = INSTANCE.fullmatch(statement)
        if not match:
            raise Unreadable(f"statement '{statement[:60]}' of {path} is not read")
        name = match.group(2)
        if name.startswith("\\"):
            name = name[1:]
        if name in instances:
            raise Unreadable(f"{path} holds instance {name} twice")
        pins = PIN.findall(match.group(3))
        instances[name] = {pin.strip().lstrip("\\"): net for pin, net in pins if net in nets}
        for _, net in pins:
            if net in loads:
                loads[net].append(name)
    if not instances:
        raise Unreadable(f"{path} holds no instance")
    return ports, instances, loads


# ----------------------------------------------------------------------------
# Binding
# ----------------------------------------------------------------------------

def bind(domains, ports, netlist_ports, instances):
    faults = collections.defaultdict(list)
    for port in ports:
        if port not in netlist_ports:
            faults["supply ports missing"].append(f"supply port {port} is no port of the netlist")
    scopes = [name for name, domain in domains.items() if domain["scope"]]
    if len(scopes) > 1:
        faults["domains with the scope"].append(f"{' and '.join(scopes)} both include the scope")
    for name, domain in domains.items():
        if domain["supply"] is None:
            faults["domains without supply"].append(f"{name} has no primary supply nets")

    owner = {}
    for name, domain in domains.items():
        for element, line in domain["elements"]:
            if element not in instances:
                faults["elements not in the netlist"].append(
                    f"element {element} of {name} (line {line}) is not an instance of the netlist")
            elif element in owner:
                faults["elements named twice"].append(f"{element} is named in {owner[element]} and {name}")
            else:
                owner[element] = name

    counts = collections.Counter()
    powers = {domain["supply"][0] for domain in domains.values() if domain["supply"]}
    grounds = {domain["supply"][1] for domain in domains.values() if domain["supply"]}
    for instance, pins in instances.items():
        domain = owner.get(instance, scopes[0] if scopes else None)
        if domain is None:
            faults["instances in no domain"].append(f"{instance} is in no domain")
            continue
        counts[domain] += 1
        power = sorted({net for net in pins.values() if net in powers})
        ground = sorted({net for net in pins.values() if net in grounds})
        if len(power) != 1 or len(ground) != 1:
            faults["instances without one supply"].append(
                f"{instance} has power {' and '.join(power) or 'none'} and ground "
                f"{' and '.join(ground) or 'none'} in the netlist")
            continue
        if domains[domain]["supply"] is None:
            continue
        expected_power, expected_ground = domains[domain]["supply"]
        if power[0] != expected_power:
            faults["instances off their domain's power"].append(
                f"{instance} is on {power[0]} in the netlist, but its domain {domain} is on {expected_power}")
        if ground[0] != expected_ground:
            faults["instances off their domain's ground"].append(
                f"{instance} is on {ground[0]} in the netlist, but its domain {domain} is on {expected_ground}")
    return faults, counts


# Every input that drives cells must be received on their supply: by its
# receiver_supply attribute, or by the scope's domain where it has none.
def bind_receivers(domains, receivers, loads, instances):
    faults = collections.defaultdict(list)
    scopes = [name for name, domain in domains.items() if domain["scope"]]
    declared = {}
    for port, handle, line in receivers:
        domain = handle[:-len(".primary")] if handle.endswith(".primary") else None
        if domain not in domains or domains[domain]["supply"] is None:
            faults["receiving supplies of no domain"].append(
                f"receiver supply {handle} of {port} (line {line}) is no domain's primary supply set")
            continue
        bits = [port] if port in loads else [bit for bit in loads if bit.startswith(port + "[")]
        if not bits:
            faults["receiving supplies of no input"].append(
                f"port {port} of set_port_attributes (line {line}) is no input of the netlist")
        for bit in bits:
            if bit in declared:
                faults["inputs named twice"].append(f"input {bit} is given a receiving supply twice")
            declared[bit] = (domain, handle)

    powers = {domain["supply"][0] for domain in domains.values() if domain["supply"]}
    counts = collections.Counter()
    for bit, cells in loads.items():
        found = sorted({net for cell in cells for net in instances[cell].values() if net in powers})
        if not cells:
            continue
        if len(found) != 1:
            faults["inputs without one supply of their loads"].append(
                f"input {bit} drives cells on {' and '.join(found) or 'no supply'}")
            continue
        domain, handle = declared.get(bit, (scopes[0] if len(scopes) == 1 else None, None))
        if domain is None or domains[domain]["supply"] is None:
            continue
        expected = domains[domain]["supply"][0]
        counts[domain] += 1
        if found[0] == expected:
            continue
        if handle is None:
            faults["inputs without their receiving supply"].append(
                f"input {bit} drives cells on {found[0]} but has no receiving supply, "
                f"so it is taken on {expected} of {domain}")
        else:
            faults["inputs on another receiving supply"].append(
                f"input {bit} is received on {expected} ({handle}), but it drives cells on {found[0]}")
    return faults, counts


def main():
    parser = argparse.ArgumentParser(description="Checks that every instance's domain is its supply.")
    parser.add_argument("power_intent")
    parser.add_argument("netlist", help="flat netlist with supply connections")
    arguments = parser.parse_args()

    try:
        domains, ports, nets, receivers = read_power_intent(arguments.power_intent)
        netlist_ports, instances, loads = read_netlist(arguments.netlist, nets)
    except (OSError, UnicodeDecodeError, Unreadable) as error:
        print(f"Power intent: cannot be checked: {error}")
        print(f"Power intent FAILED: {arguments.power_intent} not checked")
        sys.exit(1)

    faults, counts = bind(domains, ports, netlist_ports, instances)
    input_faults, inputs = bind_receivers(domains, receivers, loads, instances)
    faults.update(input_faults)
    if faults:
        for kind in faults:
            for fault in faults[kind][:10]:
                print(f"Power intent: {fault}")
        summary = ", ".join(f"{kind}: {len(found)}" for kind, found in faults.items())
        print(f"Power intent FAILED: {summary} ({arguments.power_intent} on {arguments.netlist})")
        sys.exit(1)
    held = ", ".join(f"{domain} holds {counts[domain]} on {domains[domain]['supply'][0]}" for domain in domains)
    named = sum(len(domain["elements"]) for domain in domains.values())
    received = ", ".join(f"{inputs[domain]} on {domains[domain]['supply'][0]}" for domain in domains if inputs[domain])
    print(f"Power intent passed: {held}, every instance on its domain's supply, "
          f"and each of the {named} elements named is an instance of the netlist")
    print(f"Power intent passed: every input received on the supply of the cells it drives ({received})")


if __name__ == "__main__":
    main()
