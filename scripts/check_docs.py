#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_docs.py
# Every reStructuredText file given must parse without an error
# ----------------------------------------------------------------------------
"""Parses each file with docutils and fails on any message of level ERROR
or SEVERE (a malformed table, a broken reference, a bad directive).
Warnings are printed and counted but do not fail.  A file that can't be
read, or a docutils that can't be imported, fails the check."""

import io
import re
import sys

try:
    import docutils.core
    import docutils.utils
except ImportError as error:
    sys.exit(f"docs: docutils is missing ({error})")

LEVEL = re.compile(r"^(.*?):(\d+): \((INFO|WARNING|ERROR|SEVERE)/(\d)\) (.*)$")


def check(path):
    """Return the (errors, warnings) messages of one file."""
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    stream = io.StringIO()
    docutils.core.publish_doctree(
        text, source_path=path,
        settings_overrides={"report_level": 2, "halt_level": 5,
                            "warning_stream": stream,
                            "file_insertion_enabled": False,
                            "raw_enabled": False})
    errors, warnings = [], []
    for line in stream.getvalue().splitlines():
        match = LEVEL.match(line)
        if not match:
            continue          # continuation lines of a message
        (errors if int(match.group(4)) >= 3 else warnings).append(line)
    return errors, warnings


def main(paths):
    if not paths:
        sys.exit("docs: no file given")
    failed = 0
    for path in paths:
        errors, warnings = check(path)
        for line in errors + warnings:
            print(f"docs: {line}")
        failed += bool(errors)
    print(f"docs: {len(paths)} files, {failed} with errors")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
