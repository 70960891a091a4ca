#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_sdc.py
# Read-back slack of each SDC against the summary
# ----------------------------------------------------------------------------

import argparse
import math
import pathlib
import sys


def read_summary(path):
    rows = {}
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        sys.exit(f"sdc check: {error}")
    for line in lines:
        words = line.split()
        if len(words) != 6 or words[0] == "Mode":
            continue
        mode, corner = words[:2]
        try:
            setup, _, hold, _ = (float(word) for word in words[2:])
        except ValueError:
            sys.exit(f"sdc check: {path}: unparsed line '{line}'")
        rows[(mode, corner)] = {"setup": setup, "hold": hold}
    if not rows:
        sys.exit(f"sdc check: {path} has no slack rows")
    return rows


def read_session(path):
    found = {"misses": [], "clocks": [], "ideal": []}
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        sys.exit(f"sdc check: {error}")
    for line in lines:
        key, _, value = line.partition(" ")
        if key == "file":
            found["file"] = value
        elif key == "queries":
            found["queries"] = int(value)
        elif key == "miss":
            found["misses"].append(value)
        elif key in ("clocks", "ideal"):
            found[key] = value.split()
        elif key in ("setup", "hold"):
            found[key] = float(value)
        else:
            sys.exit(f"sdc check: {path}: unparsed line '{line}'")
    for key in ("file", "queries", "setup", "hold"):
        if key not in found:
            sys.exit(f"sdc check: {path} has no '{key}' line")
    return found


def main():
    parser = argparse.ArgumentParser(description="Compares the slack of each SDC read back with the summary.")
    parser.add_argument("folder")
    parser.add_argument("summary")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    arguments = parser.parse_args()
    folder = pathlib.Path(arguments.folder)
    summary = read_summary(arguments.summary)

    faults = []
    table = [f"{'Mode':<6} {'Corner':<6} {'Check':<6} {'Summary':>9} {'Read back':>10} {'Diff':>7}  Queries"]
    for mode in arguments.modes:
        for corner in arguments.corners:
            if (mode, corner) not in summary:
                sys.exit(f"sdc check: the summary has no row for {mode} at {corner}")
            session = read_session(folder / f"sdc_{mode}_{corner}.txt")
            name = f"{mode} at {corner} ({session['file']})"
            if session["queries"] == 0:
                faults.append(f"{name}: no object query was made")
            for miss in session["misses"]:
                faults.append(f"{name}: query found nothing: {miss}")
            if not session["clocks"]:
                faults.append(f"{name}: no clock is defined")
            for clock in session["ideal"]:
                faults.append(f"{name}: clock {clock} is not propagated")
            for check in ("setup", "hold"):
                expected = summary[(mode, corner)][check]
                found = session[check]
                difference = found - expected
                table.append(f"{mode:<6} {corner:<6} {check:<6} {expected:>9.1f} {found:>10.2f} {difference:>7.2f}  "
                             f"{session['queries']}")
                if not math.isfinite(found) or abs(difference) > arguments.tolerance:
                    faults.append(f"{name}: worst {check} slack is {found:.2f} ps, "
                                  f"against {expected:.1f} ps in the summary")

    (folder / "sdc.txt").write_text("\n".join(table) + "\n")
    print("\n".join(table))
    for fault in faults[:20]:
        print(f"SDC check: {fault}")
    if faults:
        print(f"SDC check FAILED: {len(faults)} faults")
        sys.exit(1)
    print(f"SDC check passed: every mode within {arguments.tolerance} ps of the summary, every query found objects")


if __name__ == "__main__":
    main()
