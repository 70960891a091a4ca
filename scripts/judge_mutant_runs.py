#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# judge_mutant_runs.py
# Bench runs of mutated copies against the unmutated RTL
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

TRACE = re.compile(r"^PORTS (\d+|end \d+) ([0-9a-f]{16})$")


class RunError(Exception):
    pass


def read_run(folder, index):
    log = folder / f"{index}.log"
    status = folder / f"{index}.status"
    if not log.is_file() or not status.is_file():
        raise RunError(f"run {index} of {folder} left no log or status")
    lines = log.read_text(errors="replace").splitlines()
    trace = []
    for line in lines:
        if line.startswith("PORTS"):
            match = TRACE.match(line)
            if not match:
                raise RunError(f"{log}: unparsed trace line '{line}'")
            trace.append((match.group(1), match.group(2)))
    words = [line for line in lines if not line.startswith("PORTS") and line.strip()]
    return {
        "status": int(status.read_text().strip() or "-1"),
        "passed": bool(words) and words[-1].strip() == "BENCH PASS",
        "trace": trace,
        "lines": lines,
        "log": log,
    }


# The first checkpoint at which two traces differ, or None where they agree
def first_difference(reference, other):
    for (mark, value), (other_mark, other_value) in zip(reference, other):
        if mark != other_mark or value != other_value:
            return mark
    if len(reference) != len(other):
        shorter = reference if len(reference) < len(other) else other
        return f"after {shorter[-1][0] if shorter else 'the start'}, where one trace ends"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", type=Path, required=True, help="plusargs of the bench, one run a line")
    parser.add_argument("--reference", type=Path, required=True)
    parser.add_argument("--mutant", action="append", default=[], metavar="NAME=FOLDER")
    parser.add_argument("--expect", choices=("same", "differ", "caught"), required=True)
    parser.add_argument("--message", action="append", default=[], metavar="NAME=TEXT",
                        help="text that a run must print to count as the mutant's catch")
    arguments = parser.parse_args()

    runs = [line.strip() for line in arguments.runs.read_text().splitlines() if line.strip()]
    messages = dict(item.split("=", 1) for item in arguments.message)
    failures = []
    try:
        if not runs:
            raise RunError(f"{arguments.runs} lists no run")
        if not arguments.mutant:
            raise RunError("no mutant to judge")
        reference = [read_run(arguments.reference, index + 1) for index in range(len(runs))]
        for index, run in enumerate(reference):
            if run["status"] != 0 or not run["passed"]:
                failures.append(f"the unmutated RTL fails run {runs[index]} ({run['log']})")
            if arguments.expect != "caught" and not run["trace"]:
                raise RunError(f"run {runs[index]} of the unmutated RTL printed no port trace")
        passing = sum(1 for run in reference if run["status"] == 0 and run["passed"])
        print(f"RTL: BENCH PASS in {passing} of {len(runs)} runs")

        for item in arguments.mutant:
            name, _, folder = item.partition("=")
            caught = []
            differing = []
            for index, plusargs in enumerate(runs):
                run = read_run(Path(folder), index + 1)
                if arguments.expect == "caught":
                    text = messages.get(name)
                    if text is None:
                        raise RunError(f"no --message for {name}")
                    hits = [line for line in run["lines"] if text in line]
                    verdict = "fails" if run["status"] != 0 or not run["passed"] else "passes"
                    if verdict == "fails" and hits:
                        caught.append(plusargs)
                    print(f"{name:4s} {plusargs:22s} {verdict}, {len(hits)} reports of {text}")
                    continue
                difference = first_difference(reference[index]["trace"], run["trace"])
                bench = "BENCH PASS" if run["passed"] and run["status"] == 0 else "bench fails"
                if difference is None:
                    print(f"{name:4s} {plusargs:22s} {bench}, {len(run['trace'])} checkpoints equal")
                else:
                    differing.append(plusargs)
                    where = f"edge {difference}" if difference.isdigit() else difference.replace("end ", "the end, edge ")
                    print(f"{name:4s} {plusargs:22s} {bench}, trace differs at {where}")
                if arguments.expect == "same" and not (run["passed"] and run["status"] == 0):
                    failures.append(f"{name} fails the bench in run {plusargs}")
            if arguments.expect == "caught" and not caught:
                failures.append(f"{name} is caught in no run")
            if arguments.expect == "same" and differing:
                failures.append(f"{name} changes the ports in {len(differing)} runs")
            if arguments.expect == "differ" and not differing:
                failures.append(f"{name} leaves the ports of every run unchanged")
            summary = {"caught": f"caught in {len(caught)} of {len(runs)} runs",
                       "same": f"ports equal in {len(runs) - len(differing)} of {len(runs)} runs",
                       "differ": f"ports differ in {len(differing)} of {len(runs)} runs"}[arguments.expect]
            print(f"{name}: {summary}")
    except RunError as error:
        print(f"judge_mutant_runs: {error}")
        sys.exit(1)

    for failure in failures:
        print(f"judge_mutant_runs: {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
