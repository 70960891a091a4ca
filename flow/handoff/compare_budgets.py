#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_budgets.py
# Model arcs against the routed design's own timing
# ----------------------------------------------------------------------------

import argparse
import pathlib
import sys

import os

# The core period of the release (889 ps) or of the grade built, as the
# constraints read it (constraints/period.sdc); axi_clk is its division by two.
CORE_PERIOD = float(os.environ.get("CORE_PERIOD_PS") or 889.0)
PERIODS = {"clk": CORE_PERIOD, "axi_clk": 2.0 * CORE_PERIOD}

# Budget of an arc from the worst slack at zero external delay
ARCS = {
    ("input", "max"): ("setup", lambda period, slack: period - slack),
    ("input", "min"): ("hold", lambda period, slack: -slack),
    ("output", "max"): ("clock to output, late", lambda period, slack: period - slack),
    ("output", "min"): ("clock to output, early", lambda period, slack: slack),
}


def read_slacks(path):
    slacks = {}
    try:
        with open(path) as file:
            for number, line in enumerate(file, 1):
                clock, port, direction, delay, slack = line.split("\t")
                slacks[(clock, port, direction, delay)] = float(slack)
    except (OSError, ValueError) as error:
        sys.exit(f"budgets: {path}: {error}")
    if not slacks:
        sys.exit(f"budgets: {path} is empty")
    return slacks


def main():
    parser = argparse.ArgumentParser(description="Compares the model's port budgets with the routed design's.")
    parser.add_argument("folder")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    arguments = parser.parse_args()
    folder = pathlib.Path(arguments.folder)

    faults = []
    table = [f"{'Mode':<6} {'Corner':<6} {'Clock':<8} {'Port':<18} {'Arc':<24} {'Model':>9} {'Routed':>9} {'Diff':>7}"]
    summary = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            name = f"{mode} at {corner}"
            model = read_slacks(folder / f"model_{mode}_{corner}.tsv")
            routed = read_slacks(folder / f"routed_{mode}_{corner}.tsv")
            for key in sorted(set(routed) - set(model)):
                faults.append(f"{name}: the model has no arc for {' '.join(key)}")
            for key in sorted(set(model) - set(routed)):
                faults.append(f"{name}: the model has an arc that the routed design lacks, {' '.join(key)}")
            worst = (0.0, None)
            for key in sorted(set(model) & set(routed)):
                clock, port, direction, delay = key
                if clock not in PERIODS:
                    sys.exit(f"budgets: unknown clock {clock}")
                arc, budget = ARCS[(direction, delay)]
                expected = budget(PERIODS[clock], routed[key])
                found = budget(PERIODS[clock], model[key])
                difference = found - expected
                table.append(f"{mode:<6} {corner:<6} {clock:<8} {port:<18} {arc:<24} {found:>9.2f} {expected:>9.2f} "
                             f"{difference:>7.2f}")
                if abs(difference) > abs(worst[0]) or worst[1] is None:
                    worst = (difference, f"{port} {arc} on {clock}")
                if abs(difference) > arguments.tolerance:
                    faults.append(f"{name}: {port} {arc} on {clock} is {found:.2f} ps in the model "
                                  f"and {expected:.2f} ps in the routed design")
            summary.append(f"{name}: {len(set(model) & set(routed))} arcs compared, worst difference "
                           f"{worst[0]:+.2f} ps ({worst[1]})")

    (folder / "budgets.txt").write_text("\n".join(table) + "\n")
    for line in summary:
        print(f"Budgets: {line}")
    for fault in faults[:20]:
        print(f"Budgets: {fault}")
    if faults:
        print(f"Budget check FAILED: {len(faults)} arcs off by more than {arguments.tolerance} ps or missing")
        sys.exit(1)
    print(f"Budget check passed: every model arc within {arguments.tolerance} ps of the routed design")


if __name__ == "__main__":
    main()
