# deliberate test bug: an RTL copy whose event clamp is removed from the output stage
# ----------------------------------------------------------------------------
# remove_clamp.py
# RTL copy with the event clamp taken out
# ----------------------------------------------------------------------------

import argparse
import shutil
import sys
from pathlib import Path

CLAMPED = "assign events         = pixel_events & {6{clamp_open}};"
UNCLAMPED = "assign events         = pixel_events;"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl", type=Path)
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()

    if arguments.output.exists():
        shutil.rmtree(arguments.output)
    shutil.copytree(arguments.rtl, arguments.output)

    stage = arguments.output / "output_stage.v"
    text = stage.read_text()
    if text.count(CLAMPED) != 1:
        sys.exit(f"remove_clamp: the event clamp was not found in {stage}")
    stage.write_text(text.replace(CLAMPED, UNCLAMPED))
    print(f"remove_clamp: {stage} has no event clamp")


if __name__ == "__main__":
    main()
