#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_clock_plan.py
# Clock arrival targets of the slow corner
# ----------------------------------------------------------------------------

import argparse
import sys


class PlanError(Exception):
    pass


def read_figures(path):
    corner = None
    arrivals = {}
    areas = 0
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise PlanError(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        try:
            if fields[0] == "corner" and len(fields) == 2:
                corner = fields[1]
            elif fields[0] == "database" and len(fields) == 2:
                pass
            elif fields[0] == "arrival" and len(fields) == 7:
                count = int(fields[3])
                low, mean, high = (float(value) for value in fields[4:7])
                arrivals[fields[1]] = (count, low, mean, high)
            elif fields[0] == "area" and len(fields) == 4:
                float(fields[3])
                areas += 1
            else:
                raise ValueError
        except ValueError:
            raise PlanError(f"{path}:{number}: unparsed line: {line}")

    if corner != "slow":
        raise PlanError(f"{path}: corner is {corner or 'missing'}, not slow")
    for key in ("clk", "macro"):
        if key not in arrivals:
            raise PlanError(f"{path}: row {key} missing")

    # The area rows are written last, so a file without them was cut short.
    if areas == 0:
        raise PlanError(f"{path}: no area rows")
    return arrivals


def launch_rows(arrivals, path):
    rows = {key[len("launch."):]: value for key, value in arrivals.items() if key.startswith("launch.")}
    macros = arrivals["macro"][0]
    if macros == 0 or len(rows) != macros:
        raise PlanError(f"{path}: {len(rows)} macro launch rows for {macros} macro clock pins")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Checks the clock arrivals of the slow corner against the plan")
    parser.add_argument("figures", help="clock_slow.tsv of the clock figures")
    parser.add_argument("--mean-limit", type=float, required=True, help="ps")
    parser.add_argument("--spread-limit", type=float, required=True, help="ps")
    parser.add_argument("--macro-limit", type=float, required=True, help="ps, either side")
    arguments = parser.parse_args()

    try:
        arrivals = read_figures(arguments.figures)
        macros = launch_rows(arrivals, arguments.figures)
    except PlanError as error:
        print(f"FAIL: clock plan: {error}")
        return 1

    # Figures against limits
    _, low, mean, high = arrivals["clk"]
    spread = high - low
    figures = [
        ("clk register mean arrival", mean, f"{arguments.mean_limit:g}", mean <= arguments.mean_limit),
        ("clk register spread", spread, f"{arguments.spread_limit:g}", spread <= arguments.spread_limit),
    ]
    for macro, (_, _, lead, _) in macros.items():
        figures.append((f"{macro} less its launching registers", lead, f"+-{arguments.macro_limit:g}",
                        abs(lead) <= arguments.macro_limit))

    width = max(len(name) for name, *_ in figures) + 2
    print(f"{'Figure':<{width}}{'ps':>8}{'Limit':>9}  Result")
    for name, value, bound, passed in figures:
        print(f"{name:<{width}}{value:>8.1f}{bound:>9}  {'pass' if passed else 'FAIL'}")

    # Misses
    failures = []
    if mean > arguments.mean_limit:
        failures.append(f"clk register mean arrival {mean:.1f} ps, over {arguments.mean_limit:g} ps")
    if spread > arguments.spread_limit:
        failures.append(f"clk register spread {spread:.1f} ps, over {arguments.spread_limit:g} ps")
    for macro, (_, _, lead, _) in macros.items():
        if abs(lead) > arguments.macro_limit:
            failures.append(f"macro {macro} clock pin {lead:+.1f} ps from the mean of its launching registers, "
                            f"outside +-{arguments.macro_limit:g} ps")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print(f"PASS: clock plan of {arguments.figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
