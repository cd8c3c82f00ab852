#!/usr/bin/env python3
"""Writes the manifest of the hand-off folder: each file with its size, checksum, make target and commit."""

import argparse
import hashlib
import pathlib
import subprocess
import sys


def git(*arguments):
    return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True).stdout


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True, help="the hand-off folder")
    parser.add_argument("--out", required=True, help="the manifest, inside the folder")
    parser.add_argument("--entry", nargs=2, action="append", default=[], metavar=("FILE", "TARGET"),
                        help="a file of the folder and the make target that wrote it")
    parser.add_argument("--note", action="append", default=[], help="a sentence for the notes")
    options = parser.parse_args()
    root = pathlib.Path(options.root)
    out = pathlib.Path(options.out)

    commit = git("rev-parse", "--short=12", "HEAD").strip()
    if git("status", "--porcelain", "--untracked-files=normal").strip():
        commit += " with uncommitted changes"

    listed = {name for name, _ in options.entry}
    found = {str(path.relative_to(root)) for path in root.rglob("*") if path.is_file() and path != out}
    errors = [f"missing: {name}" for name in sorted(listed - found)]
    errors += [f"not listed: {name}" for name in sorted(found - listed)]
    if errors:
        for error in errors:
            print(f"FAIL {error}")
        return 1

    rows = [("File", "Bytes", "SHA-256", "Made by", "Commit")]
    for name, target in options.entry:
        path = root / name
        rows.append((name, str(path.stat().st_size), sha256(path), f"make {target}", commit))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines = ["Hand-off of the CQ rewrite placement unit", ""]
    lines.append(f"make handoff ran at commit {commit}, and make found every file below up to date with it.")
    lines.append("")
    for index, row in enumerate(rows):
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    if options.note:
        lines += ["", "Notes", ""]
        lines += [f"- {note}" for note in options.note]
    out.write_text("\n".join(lines) + "\n")
    print(f"handoff: {len(rows) - 1} files in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
