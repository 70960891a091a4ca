#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# move_clamp_edge.py
# RTL copy whose clamps close or open one edge off
# ----------------------------------------------------------------------------

import argparse
import re
import shutil
import sys
from pathlib import Path

SCAN_CLAMP = re.compile(r"assign scan_out_pixel = pixel_scan_out & \{(\d+)\{clamp_open\}\};")
RELEASE = "localparam [1:0] RELEASE_CYCLES = 2'd3;"


def late_close(text, stage):
    # The scan clamps take pwr_iso_en through a register, so they close at
    # the edge after its rise and still open with iso_hold.
    match = SCAN_CLAMP.search(text)
    if not match or len(SCAN_CLAMP.findall(text)) != 1:
        sys.exit(f"move_clamp_edge: the scan clamp was not found in {stage}")
    width = match.group(1)
    late = ("reg iso_sampled;\n\n"
            "    always @(posedge clock) begin\n"
            "        iso_sampled <= pwr_iso_en;\n"
            "    end\n\n"
            f"    assign scan_out_pixel = pixel_scan_out & {{{width}{{~(iso_sampled | (iso_hold & ~scan_en))}}}};")
    return text.replace(match.group(0), late)


def early_open(text, stage):
    if text.count(RELEASE) != 1:
        sys.exit(f"move_clamp_edge: the release count was not found in {stage}")
    return text.replace(RELEASE, RELEASE.replace("2'd3", "2'd2"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--edge", choices=["close", "open"], required=True)
    arguments = parser.parse_args()

    if arguments.output.exists():
        shutil.rmtree(arguments.output)
    shutil.copytree(arguments.rtl, arguments.output)

    stage = arguments.output / "output_stage.v"
    text = stage.read_text()
    if arguments.edge == "close":
        stage.write_text(late_close(text, stage))
        print(f"move_clamp_edge: the scan clamps of {stage} close one edge late")
    else:
        stage.write_text(early_open(text, stage))
        print(f"move_clamp_edge: the clamps of {stage} open one edge early")


if __name__ == "__main__":
    main()
