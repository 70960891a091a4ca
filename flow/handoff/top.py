#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# top.py
# Test top that instantiates the block once
# ----------------------------------------------------------------------------

import argparse
import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([A-Za-z_]\w*)\s*;", re.M)


def main():
    parser = argparse.ArgumentParser(description="Writes a top that holds one instance of the block.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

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

    block = module.group(1)
    lines = [f"module {block}_top ("]
    lines += [f"    {name}{',' if index < len(ports) - 1 else ''}" for index, (_, _, name) in enumerate(ports)]
    lines.append(");")
    lines += [f"  {kind} {width + ' ' if width else ''}{name};" for kind, width, name in ports]
    lines.append(f"  {block} u_block (")
    lines += [f"    .{name}({name}){',' if index < len(ports) - 1 else ''}" for index, (_, _, name) in enumerate(ports)]
    lines += ["  );", "endmodule", ""]
    with open(arguments.output, "w") as file:
        file.write("\n".join(lines))


if __name__ == "__main__":
    main()
