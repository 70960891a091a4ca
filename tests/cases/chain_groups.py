# ----------------------------------------------------------------------------
# chain_groups.py
# Scan flop counts of each chain group
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^\s*SDFHx\d+_ASAP7_75t_S?L\s+\\?(\S+)", re.M)
SCAN_INPUT = re.compile(r"^\s*input\s*\[(\d+):0\]\s*scan_in\s*;", re.M)

# Chains of the always-on groups. The pixel domain takes the others.
REGISTER_CHAINS = 3
CORE_CHAINS = 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()
    width = SCAN_INPUT.search(text)
    if not width:
        sys.exit(f"chain_groups: no scan_in port in {arguments.netlist}")
    chains = int(width.group(1)) + 1
    if chains <= REGISTER_CHAINS + CORE_CHAINS:
        sys.exit(f"chain_groups: {chains} chains leave none for the pixel domain")

    counts = {"CHAINS": chains, "PIXEL_CHAINS": chains - REGISTER_CHAINS - CORE_CHAINS,
              "REGISTER_CHAINS": REGISTER_CHAINS, "CORE_CHAINS": CORE_CHAINS,
              "PIXEL_FLOPS": 0, "REGISTER_FLOPS": 0, "CORE_FLOPS": 0}
    for name in SCAN_FLOP.findall(text):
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
