#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# top.py
# Test top that instantiates the block once
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([A-Za-z_]\w*)\s*;", re.M)


def main():
    parser = argparse.ArgumentParser(description="Writes a top that holds one instance of the block.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--capture", help="outputs, as a pattern, that a register of the top captures")
    parser.add_argument("--flop", help="capturing register, a cell with pins D, CLK and QN")
    parser.add_argument("--capture-clock", help="top port that clocks the capturing registers")
    arguments = parser.parse_args()
    if arguments.capture and not (arguments.flop and arguments.capture_clock):
        parser.error("--capture needs --flop and --capture-clock")

    with open(arguments.netlist) as file:
        text = file.read()
    module = re.search(r"^module\s+(\w+)", text, re.M)
    if not module:
        sys.exit(f"top: no module in {arguments.netlist}")
    header = text[:text.index("endmodule")] if "endmodule" in text else text
    ports = [(kind, width or "", name) for kind, width, name in DECLARATION.findall(header)]
    ports = [port for port in ports if port[2] not in {"VDD", "VDD_PIX", "VSS"}]
    if not ports:
        sys.exit(f"top: no ports in {arguments.netlist}")

    captured = []
    if arguments.capture:
        for kind, width, name in ports:
            if kind != "output" or not fnmatch.fnmatchcase(name, arguments.capture):
                continue
            if width:
                high, low = (int(bound) for bound in width[1:-1].split(":"))
                captured += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                captured.append(name)
        if not captured:
            sys.exit(f"top: no output of {arguments.netlist} matches {arguments.capture}")
        ports.append(("input", "", arguments.capture_clock))

    block = module.group(1)
    lines = [f"module {block}_top ("]
    lines += [f"    {name}{',' if index < len(ports) - 1 else ''}" for index, (_, _, name) in enumerate(ports)]
    lines.append(");")
    lines += [f"  {kind} {width + ' ' if width else ''}{name};" for kind, width, name in ports]
    block_ports = [name for _, _, name in ports if name != arguments.capture_clock]
    lines.append(f"  {block} u_block (")
    lines += [f"    .{name}({name}){',' if index < len(block_ports) - 1 else ''}"
              for index, name in enumerate(block_ports)]
    lines.append("  );")
    for bit in captured:
        register = "capture_" + re.sub(r"\W", "_", bit).rstrip("_")
        lines.append(f"  {arguments.flop} {register} (.CLK({arguments.capture_clock}), .D({bit}), .QN());")
    lines += ["endmodule", ""]
    with open(arguments.output, "w") as file:
        file.write("\n".join(lines))


if __name__ == "__main__":
    main()
