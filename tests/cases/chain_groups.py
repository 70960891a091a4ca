# ----------------------------------------------------------------------------
# chain_groups.py
# Scan flop counts of each chain group
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^\s*SDFHx\d+_ASAP7_75t_S?L\s+\\?(\S+)", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()

    counts = {"PIXEL_FLOPS": 0, "REGISTER_FLOPS": 0, "CORE_FLOPS": 0}
    for name in SCAN_FLOP.findall(arguments.netlist.read_text()):
        if name.startswith("u_pixel."):
            counts["PIXEL_FLOPS"] += 1
        elif name.startswith(("u_registers.", "u_reset_axi.")):
            counts["REGISTER_FLOPS"] += 1
        else:
            counts["CORE_FLOPS"] += 1

    if min(counts.values()) == 0:
        sys.exit(f"chain_groups: a group without scan flops in {arguments.netlist}: {counts}")

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("".join(f"localparam int {key} = {value};\n" for key, value in counts.items()))
    print("chain_groups: " + ", ".join(f"{key} {value}" for key, value in counts.items()))


if __name__ == "__main__":
    main()
