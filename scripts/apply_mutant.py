#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# apply_mutant.py
# Copy of the RTL with one mutant applied
# ----------------------------------------------------------------------------

import argparse
import re
import shutil
import sys
import tomllib
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)


class MutantError(Exception):
    pass


def find_mutant(table, name):
    for mutant in table.get("mutant", []):
        if mutant.get("name") == name:
            return mutant
    known = ", ".join(mutant.get("name", "?") for mutant in table.get("mutant", []))
    raise MutantError(f"no mutant {name} in the table (it holds {known})")


# Every line is checked before any file is written, so a copy is either
# whole or not made.
def planned_edits(mutant, source):
    edits = {}
    for edit in mutant.get("edit", []):
        path = source / edit["file"]
        if not path.is_file():
            raise MutantError(f"{edit['file']} is not in {source}")
        lines = edits.setdefault(edit["file"], {"lines": path.read_text().split("\n"), "changes": {}})
        number = edit["line"]
        if number < 1 or number > len(lines["lines"]):
            raise MutantError(f"{edit['file']}:{number} is past the end of the file")
        found = lines["lines"][number - 1]
        if found.strip() != edit["expect"].strip():
            raise MutantError(f"{edit['file']}:{number} reads '{found.strip()}', "
                              f"not '{edit['expect'].strip()}'")
        if "with" not in edit:
            print(f"apply_mutant: {mutant['name']} {edit['file']}:{number} reads '{found.strip()}'")
        else:
            if number in lines["changes"]:
                raise MutantError(f"{edit['file']}:{number} is edited twice")
            indent = found[:len(found) - len(found.lstrip())]
            lines["changes"][number] = [indent + text for text in edit["with"]]
    if not any(lines["changes"] for lines in edits.values()):
        raise MutantError(f"mutant {mutant['name']} changes no line")
    return edits


def rename_modules(output, suffix):
    files = sorted(output.glob("*.v"))
    names = set()
    for path in files:
        names.update(MODULE.findall(path.read_text()))
    pattern = re.compile(r"^(\s*(?:module\s+)?)(" + "|".join(sorted(names)) + r")\b(?=\s*(?:#|\(|[A-Za-z_]|$))", re.M)
    for path in files:
        path.write_text(pattern.sub(lambda match: match.group(1) + match.group(2) + suffix, path.read_text()))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", type=Path, required=True)
    parser.add_argument("--mutant", required=True, help="name in the table, or 'none' for a plain copy")
    parser.add_argument("--suffix", default="", help="appended to every module name of the copy")
    parser.add_argument("source", type=Path, help="folder of the unmutated RTL")
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()

    try:
        with arguments.table.open("rb") as handle:
            table = tomllib.load(handle)
        edits = {}
        if arguments.mutant != "none":
            mutant = find_mutant(table, arguments.mutant)
            edits = planned_edits(mutant, arguments.source)
    except (MutantError, tomllib.TOMLDecodeError, KeyError, OSError) as error:
        sys.exit(f"apply_mutant: {error}")

    if arguments.output.exists():
        shutil.rmtree(arguments.output)
    arguments.output.mkdir(parents=True)
    for path in sorted(arguments.source.glob("*.v")):
        shutil.copy(path, arguments.output / path.name)

    for name, lines in edits.items():
        text = list(lines["lines"])
        for number in sorted(lines["changes"], reverse=True):
            old = text[number - 1]
            text[number - 1:number] = lines["changes"][number]
            print(f"apply_mutant: {arguments.mutant} {name}:{number} '{old.strip()}' -> "
                  + " / ".join(line.strip() for line in lines["changes"][number]))
        (arguments.output / name).write_text("\n".join(text))

    if arguments.suffix:
        names = rename_modules(arguments.output, arguments.suffix)
        print(f"apply_mutant: {len(names)} modules renamed with {arguments.suffix}")


if __name__ == "__main__":
    main()
