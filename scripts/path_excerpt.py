#!/usr/bin/env python3
"""Worst path of a sign-off timing report, as a short excerpt for signoff/reports/."""
import argparse
import re
import sys


def paths(text):
    blocks = re.split(r"\n(?=Startpoint: )", text)
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        match = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.MULTILINE)
        if not match:
            raise ValueError("a path without a slack line")
        yield float(match.group(1)), block[:match.end()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--title", required=True)
    args = parser.parse_args()
    with open(args.report) as stream:
        text = stream.read()
    found = list(paths(text))
    if not found:
        sys.exit(f"path_excerpt: no path in {args.report}")
    slack, block = min(found, key=lambda item: item[0])
    print(args.title)
    print(f"(worst of {len(found)} paths in the report; written by scripts/path_excerpt.py)")
    print()
    print(block)


if __name__ == "__main__":
    main()
