#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# property_check.py
# One property check of a mutant, with its verdict
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

# The solver pads the hour of its time stamp to two places, so a line
# before 10:00 has two spaces after SBY.
LINE = re.compile(r"^SBY\s+\d+:\d+:\d+ \[[^\]]+\] (.*)$")
DONE = re.compile(r"^DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT), rc=(\d+)\)$")
STEP = re.compile(r"engine_\d+(\.basecase)?: ##\s+\S+\s+Checking (assertions|cover reachability) in step (\d+)\.\.$")
FAILED = re.compile(r"summary:\s+failed assertion \S+ at (\S+?):(\d+)\.\d+-\d+\.\d+( step (\d+))?$")
FRAMES = re.compile(r"engine_\d+: No output asserted in (\d+) frames\.")
REACHED = re.compile(r"^summary:\s+reached cover statement \S+ at (\S+?):(\d+)\.\S+ step (\d+)$")
UNREACHED = re.compile(r"^summary:\s+\S+ at (\S+?):(\d+)\.\S+$")

# Summary lines that carry no verdict of their own
PLAIN_SUMMARY = (
    re.compile(r"^summary: Elapsed (clock|process) time .*$"),
    re.compile(r"^summary: engine_\d+ \(.*\) (returned|did not return) .*$"),
    re.compile(r"^summary: engine_\d+ did not produce any traces$"),
    re.compile(r"^summary: (counterexample|cover) trace.*: \S+$"),
    re.compile(r"^summary: successful proof by k-induction\.$"),
    re.compile(r"^summary: unreached cover statements:$"),
)


class CheckError(Exception):
    pass


def job_files(arguments):
    files = {}
    for path in arguments.file + arguments.harness:
        if not path.is_file():
            raise CheckError(f"{path} does not exist")
        files[path.name] = path.resolve()
    sources = [path.name for path in arguments.harness]
    for design in arguments.design:
        label, _, folder = design.partition("=")
        paths = sorted(Path(folder).glob("*.v"))
        if not folder or not paths:
            raise CheckError(f"--design {design} names no folder of Verilog files")
        for path in paths:
            files[f"{label}/{path.name}"] = path.resolve()
            sources.append(f"{label}/{path.name}")
    return files, sources


def write_job(template, job, files, sources):
    text = template.read_text()
    if "@SOURCES@" not in text:
        raise CheckError(f"{template} has no @SOURCES@ to fill")
    text = text.replace("@SOURCES@", " ".join(sources))
    text += "\n[files]\n" + "".join(f"{name} {path}\n" for name, path in files.items())
    job.write_text(text)


def parse(output):
    verdict = None
    last_step = -1
    failures = []
    covers = []
    unreached_list = False
    proved = False
    induction = False
    for raw in output.splitlines():
        match = LINE.match(raw)
        if not match:
            continue
        line = match.group(1)
        if line.startswith("summary:"):
            failed = FAILED.match(line)
            reached = REACHED.match(line)
            unreached = UNREACHED.match(line) if unreached_list else None
            if failed:
                failures.append((Path(failed.group(1)).name, int(failed.group(2))))
            elif reached:
                covers.append((Path(reached.group(1)).name, int(reached.group(2)), int(reached.group(3))))
            elif unreached:
                covers.append((Path(unreached.group(1)).name, int(unreached.group(2)), None))
            elif not any(pattern.match(line) for pattern in PLAIN_SUMMARY):
                raise CheckError(f"unparsed summary line: {line}")
            proved = proved or line == "summary: successful proof by k-induction."
            induction = induction or line.startswith("summary: counterexample trace [induction]")
            unreached_list = line == "summary: unreached cover statements:" or (unreached_list and bool(unreached))
            continue
        done = DONE.match(line)
        if done:
            verdict = done.group(1)
        step = STEP.search(line)
        if step and not step.group(1):
            last_step = max(last_step, int(step.group(3)))
        frames = FRAMES.search(line)
        if frames:
            last_step = max(last_step, int(frames.group(1)) - 1)
    if verdict is None:
        raise CheckError("the solver run ended without a DONE line")
    return verdict, last_step, failures, covers, proved, induction


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--job", type=Path, required=True, help="SBY file with @SOURCES@")
    parser.add_argument("--task", required=True)
    parser.add_argument("--harness", type=Path, action="append", required=True, help="read with the designs")
    parser.add_argument("--file", type=Path, action="append", default=[], help="read by the job itself")
    parser.add_argument("--design", action="append", default=[], metavar="LABEL=FOLDER")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--expect", choices=("pass", "fail", "cover"), default="pass",
                        help="cover: list what the covers reach, failing only where the run did not end")
    parser.add_argument("--property", help="text of the assertion that a fault run must fail")
    parser.add_argument("--depth", type=int, help="steps that a bounded run must reach")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    name = arguments.job.stem
    try:
        files, sources = job_files(arguments)

        if arguments.work.exists():
            shutil.rmtree(arguments.work)
        arguments.work.mkdir(parents=True)
        job = arguments.work / f"{name}.sby"
        write_job(arguments.job, job, files, sources)

        # ABC can hang where TERM is unset and TMPDIR is a long path, so the
        # solvers take /tmp.
        environment = dict(os.environ, TMPDIR="/tmp")
        start = time.monotonic()
        try:
            run = subprocess.run(["sby", "-f", "-d", str(arguments.work / arguments.task), str(job), arguments.task],
                                 capture_output=True, text=True, timeout=arguments.timeout, env=environment)
        except FileNotFoundError:
            raise CheckError("sby did not start")
        except subprocess.TimeoutExpired:
            raise CheckError(f"no verdict within {arguments.timeout} s")
        elapsed = time.monotonic() - start
        (arguments.work / f"{arguments.task}.log").write_text(run.stdout + run.stderr)

        harness_lines = {}
        for path in arguments.harness:
            harness_lines[path.name] = path.read_text().split("\n")
        verdict, last_step, failures, covers, proved, induction = parse(run.stdout)
    except CheckError as error:
        print(f"property check {name} {arguments.task}: {error}")
        sys.exit(1)

    outcome = verdict
    if arguments.expect == "cover":
        outcome = f"{sum(1 for cover in covers if cover[2] is not None)} of {len(covers)} covers reached"
    print(f"property check {name} {arguments.task}: {outcome} in {elapsed:.1f} s "
          f"({arguments.work / arguments.task}.log)")
    def source_text(file, line):
        lines = harness_lines.get(file, [])
        return lines[line - 1].strip() if 0 < line <= len(lines) else "?"

    for file, line in failures:
        print(f"  failed assertion {file}:{line}: {source_text(file, line)}")
    for file, line, step in covers:
        text = source_text(file, line)
        where = f"reached in step {step} (clock cycle {step // 2})" if step is not None else "not reached"
        print(f"  cover {file}:{line} {where}: {text}")

    if arguments.depth is not None:
        if last_step + 1 < arguments.depth:
            print(f"  bound not reached: last step checked {last_step}, {arguments.depth} asked")
            sys.exit(1)
        print(f"  bound reached: steps 0 to {last_step} checked")

    if proved:
        print("  proved by k-induction")
    if arguments.expect == "pass":
        sys.exit(0 if verdict == "PASS" else 1)
    if arguments.expect == "cover":
        sys.exit(0 if verdict in ("PASS", "FAIL") and covers else 1)

    # A fault run must end without a pass, on the named property and no other
    if verdict not in ("FAIL", "UNKNOWN"):
        print("  the fault was not found")
        sys.exit(1)
    if arguments.property:
        lines = [number + 1 for path in arguments.harness for number, text in enumerate(path.read_text().split("\n"))
                 if arguments.property in text]
        if len(lines) != 1:
            print(f"  '{arguments.property}' is on {len(lines)} lines of the harness, not one")
            sys.exit(1)
        if not failures or any(line != lines[0] for _, line in failures):
            print(f"  the failure is not the property's, on line {lines[0]}")
            sys.exit(1)
    if induction:
        print("  fault found: the proof fails its induction step on the property")
    else:
        print("  fault found: a trace from reset breaks the property")


if __name__ == "__main__":
    main()
