#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# timing_summary.py
# Table of slack by mode and corner
# ----------------------------------------------------------------------------

import argparse
import pathlib
import sys

MODES = ["func", "iso", "shift"]
CORNERS = ["SS", "TT", "FF"]


def main():
    parser = argparse.ArgumentParser(description="Joins the slack lines of every mode and corner.")
    parser.add_argument("folder")
    arguments = parser.parse_args()
    folder = pathlib.Path(arguments.folder)

    lines = ["Worst slack and total negative slack in ps, hand-off SPEF of each corner",
             "",
             f"{'Mode':<6} {'Corner':<6} {'Setup WNS':>10} {'Setup TNS':>12} {'Hold WNS':>10} {'Hold TNS':>12}"]
    for mode in MODES:
        for corner in CORNERS:
            path = folder / f"{mode}_{corner}.summary"
            try:
                words = path.read_text().split()
                setup, setup_total, hold, hold_total = (float(word) for word in words[2:6])
            except (OSError, ValueError) as error:
                sys.exit(f"timing summary: {path}: {error}")
            lines.append(f"{mode:<6} {corner:<6} {setup:>10.1f} {setup_total:>12.1f} {hold:>10.1f} {hold_total:>12.1f}")
            path.unlink()
    text = "\n".join(lines) + "\n"
    (folder / "summary.txt").write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
