#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_top_summary.py
# Capture figures of the test top by corner
# ----------------------------------------------------------------------------

import argparse
import datetime
import pathlib
import re
import sys

CLOCKS = ("propagated", "ideal")
CHECKS = ("setup", "hold", "earliest")


def fail(message):
    sys.exit(f"test top: {message}")


def read_corner(folder, corner):
    path = folder / f"test_top_{corner}.tsv"
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(str(error))
    figures = {}
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "balance" and len(fields) == 2:
            figures["balance"] = float(fields[1])
        elif fields[0] in CLOCKS and len(fields) == 4 and fields[1] in CHECKS:
            figures[(fields[0], fields[1])] = (float(fields[2]), fields[3])
    missing = [f"{clocks} {check}" for clocks in CLOCKS for check in CHECKS if (clocks, check) not in figures]
    if "balance" not in figures:
        missing.insert(0, "balance point")
    if missing:
        fail(f"{path} lacks {', '.join(missing)}")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Tabulates the capture figures of the test top.")
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("manifest", type=pathlib.Path, help="manifest of the views timed")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--flop", required=True)
    arguments = parser.parse_args()

    try:
        commit = re.search(r"^Commit\s+(.+)$", arguments.manifest.read_text(), re.M)
    except OSError as error:
        fail(str(error))
    if not commit:
        fail(f"{arguments.manifest} names no commit")
    figures = {corner: read_corner(arguments.folder, corner) for corner in arguments.corners}

    written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ")
    lines = [f"Capture of pix_out_* by {arguments.flop} registers in a test top of the func",
             "models, under the constraints of flow/handoff/test_top.sdc. With propagated clocks the",
             "registers' edge is at the balance point, the reference arrival of clk in",
             "reports/clocks.txt, and with ideal clocks at the ideal edge, as is the block's clock",
             "pin. The earliest change is the earliest arrival at a register after its edge.",
             "Figures in ps.", "",
             f"Views     {arguments.manifest.parent}",
             f"Commit    {commit.group(1)}",
             f"Written   {written} by make handoff-test-top", "",
             f"{'':16}{'Setup slack':>20}  {'Hold slack':>20}  {'Earliest change':>20}",
             f"{'Corner':<7}{'Balance':>9}" + "  ".join([f"{'Propagated':>11}{'Ideal':>9}"] * 3)]
    for corner, found in figures.items():
        values = "  ".join(f"{found[('propagated', check)][0]:>+11.1f}{found[('ideal', check)][0]:>+9.1f}"
                           for check in CHECKS)
        lines.append(f"{corner:<7}{found['balance']:>9.1f}{values}")
    lines += ["", "Worst registers"]
    for corner, found in figures.items():
        for clocks in CLOCKS:
            pins = ", ".join(f"{check} {found[(clocks, check)][1]}" for check in CHECKS)
            lines.append(f"{corner:<7}{clocks:<11} {pins}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
