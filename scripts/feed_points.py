#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# feed_points.py
# Sign-off feed points held to the drop run's list
# ----------------------------------------------------------------------------

import argparse
import sys
import tomllib

TOLERANCE_UM = 0.0005


def fail(message):
    print(f"Feed points FAILED: {message}")
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as file:
            return file.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def parse(path, lines):
    try:
        table = tomllib.loads("\n".join(lines) + "\n")
    except tomllib.TOMLDecodeError as error:
        fail(f"{path} does not parse: {error}")
    sources = table.get("power", {}).get("sources")
    if not sources:
        fail(f"{path} holds no [power] sources")
    return sources


# The lists stand in the configuration as one block of sources.NET arrays
# after the [power] header, each closed by a bracket on its own line.
def config_block(path, lines):
    try:
        start = lines.index("[power]")
    except ValueError:
        fail(f"{path} has no [power] table")
    first = next((index for index in range(start + 1, len(lines))
                  if lines[index].startswith("sources.")), None)
    if first is None:
        fail(f"{path} has no sources list under [power]")
    last = first
    for index in range(first, len(lines)):
        line = lines[index]
        if line == "" or line.startswith("[") or line.startswith("#"):
            break
        last = index
    if lines[last] != "]":
        fail(f"{path}: the sources block ends on line {last + 1} without a closing bracket")
    return first, last + 1


def generated_block(path, lines):
    if not lines or lines[0] != "[power]":
        fail(f"{path} does not begin with [power]")
    return lines[1:]


def compare(config_sources, generated_sources):
    faults = []
    for net in sorted(set(config_sources) | set(generated_sources)):
        ours = config_sources.get(net)
        theirs = generated_sources.get(net)
        if ours is None or theirs is None:
            side = "configuration" if ours is None else "drop run"
            faults.append(f"{net} is missing from the {side}")
            continue
        if len(ours) != len(theirs):
            faults.append(f"{net} has {len(ours)} points, the drop run {len(theirs)}")
        for index, (point, wanted) in enumerate(zip(ours, theirs), start=1):
            if point[0] != wanted[0] or any(abs(a - b) > TOLERANCE_UM for a, b in zip(point[1:], wanted[1:])):
                faults.append(f"{net} point {index} at {point} differs from the drop run's {wanted}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["check", "write"])
    parser.add_argument("config")
    parser.add_argument("generated")
    args = parser.parse_args()

    config_lines = read_lines(args.config)
    generated_lines = read_lines(args.generated)
    first, end = config_block(args.config, config_lines)
    block = generated_block(args.generated, generated_lines)
    generated_sources = parse(args.generated, generated_lines)

    if args.action == "write":
        lines = config_lines[:first] + block + config_lines[end:]
        parse(args.config, lines)
        with open(args.config, "w") as file:
            file.write("\n".join(lines) + "\n")
        print(f"Feed points: {args.config} takes the {sum(map(len, generated_sources.values()))} points "
              f"of {args.generated}")
        return

    config_sources = parse(args.config, config_lines)
    faults = compare(config_sources, generated_sources)
    for fault in faults[:10]:
        print(f"Feed points: {fault}")
    if len(faults) > 10:
        print(f"Feed points: {len(faults) - 10} more differences")
    if faults:
        fail(f"{len(faults)} differences between {args.config} and {args.generated}")
    if config_lines[first:end] != block:
        fail(f"{args.config} holds the drop run's points, but not as the drop run writes them")
    counts = ", ".join(f"{net} {len(points)}" for net, points in sorted(config_sources.items()))
    print(f"Feed points: {args.config} equals {args.generated} ({counts})")


if __name__ == "__main__":
    main()
