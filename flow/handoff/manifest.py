#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# manifest.py
# File list with checksums, commit and run
# ----------------------------------------------------------------------------

import argparse
import datetime
import getpass
import hashlib
import pathlib
import socket
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"manifest: git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def main():
    parser = argparse.ArgumentParser(description="Writes MANIFEST.txt of the hand-off folder.")
    parser.add_argument("folder")
    parser.add_argument("--database", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--ir", required=True)
    parser.add_argument("--started", required=True)
    parser.add_argument("--versions", required=True)
    arguments = parser.parse_args()
    folder = pathlib.Path(arguments.folder)

    commit = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
    state = "dirty, with uncommitted changes to tracked files" if changed else "clean"

    files = sorted(path for path in folder.rglob("*") if path.is_file() and path.name != "MANIFEST.txt")
    if not files:
        sys.exit(f"manifest: {folder} is empty")

    inputs = [("Routed database", arguments.database), ("Merged GDS", arguments.gds),
              ("Drop summary", str(pathlib.Path(arguments.ir) / "summary.txt")),
              ("Drop log", str(pathlib.Path(arguments.ir) / "ir.log"))]
    lines = ["Hand-off views of binned_demosaic", "",
             f"Commit    {commit} ({state})",
             f"Started   {pathlib.Path(arguments.started).read_text().strip()}",
             f"Finished  {datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%dT%H:%M:%SZ')}",
             f"Run       make handoff by {getpass.getuser()} on {socket.gethostname()}", "",
             "Inputs", ""]
    for label, path in inputs:
        lines.append(f"{sha256(path)}  {path}  ({label.lower()})")
    lines += ["", "Tools", ""]
    lines += [line for line in pathlib.Path(arguments.versions).read_text().splitlines() if line.strip()]
    lines += ["", "Files", ""]
    for path in files:
        lines.append(f"{sha256(path)}  {path.relative_to(folder)}  {path.stat().st_size} bytes")
    (folder / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    print(f"Manifest: {len(files)} files, commit {commit[:12]} ({state})")


if __name__ == "__main__":
    main()
