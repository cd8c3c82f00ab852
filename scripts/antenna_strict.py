#!/usr/bin/env python3
"""Antenna check of a GDS with a stricter copy of the kit's antenna deck.

The kit's deck (libs.tech/klayout/tech/drc/rule_decks/antenna.drc) takes a net as
protected when any diode is on it, and so passes a gate whose lower metals reach a
diode only through a higher one, as the router's own check does, and neither reads
the nets across a hardened partition's edge as the whole GDS holds them. This script
writes a run-time copy of the deck into the output folder (it is never kept in the
repository) with three changes, made by four edits:

* the ratio of each layer is 0 only for a net whose metals up to that layer
  already join a diode of more than 0.16 um2, and is counted in full otherwise
  (two edits: the diode joins each layer's evaluation, and the ratio tests it);
* the diode flag of the rules with a protection diode is always 0, so every
  ratio is held to the limit without a diode;
* the deck's own folder is named, since the copy lives elsewhere.

Each edit must match exactly once in the kit's deck, or the run fails. The check then runs KLayout
on the GDS and reads the report: it passes only when the report names the deck's
antenna rules and holds no item. A missing report, an unread file, a KLayout
error or a deck that the kit changed all fail.
"""

import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ET
from collections import Counter

DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"

# (text of the kit's deck, its replacement)
EDITS = [
    ("script_dir = File.expand_path(File.dirname(__FILE__))", "script_dir = 'DECK_DIR'"),
    ("{ var => eval(layer.to_s) },", "{ 'd' => diode, var => eval(layer.to_s) },"),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
    ("\"put('has_diode', area(d) > 0.16 ? 1 : 0)\"", "\"put('has_diode', 0)\""),
]

# Rules that a run of the deck must name in its report
EXPECTED = ["Ant.a", "Ant.b_Metal1", "Ant.b_Metal5", "Ant.b_TopMetal2", "Ant.d_Via1", "Ant.e_Metal1"]


def write_deck(pdk_root, out_dir):
    source = os.path.join(pdk_root, DECK)
    with open(source) as handle:
        text = handle.read()
    for old, new in EDITS:
        count = text.count(old)
        if count != 1:
            sys.exit(f"antenna_strict: FAIL the kit's deck holds '{old}' {count} times, not once")
        text = text.replace(old, new.replace("DECK_DIR", os.path.dirname(source)))
    deck = os.path.join(out_dir, "antenna_strict.drc")
    with open(deck, "w") as handle:
        handle.write(text)
    return deck


def read_report(report):
    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        sys.exit(f"antenna_strict: FAIL the report {report} can't be read: {error}")
    section = root.find("categories")
    if section is None:
        sys.exit(f"antenna_strict: FAIL the report {report} has no categories section")
    categories = [c.findtext("name") for c in section.iter("category")]
    items = root.find("items")
    if items is None:
        sys.exit(f"antenna_strict: FAIL the report {report} has no items section")
    found = Counter(item.findtext("category").strip("'") for item in items.findall("item"))
    return categories, found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="folder for the deck, the log and the report")
    parser.add_argument("--klayout", default="klayout")
    args = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        sys.exit("antenna_strict: FAIL PDK_ROOT is not set")
    if not os.path.isfile(args.gds):
        sys.exit(f"antenna_strict: FAIL there is no GDS {args.gds}")
    os.makedirs(args.out, exist_ok=True)
    deck = write_deck(pdk_root, args.out)
    report = os.path.join(args.out, "antenna_strict.lyrdb")
    log = os.path.join(args.out, "antenna_strict.log")
    if os.path.exists(report):
        os.remove(report)
    command = [args.klayout, "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
               "-rd", f"topcell={args.top}", "-rd", f"report={os.path.abspath(report)}"]
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        sys.exit(f"antenna_strict: FAIL KLayout exited with {status}, see {log}")
    with open(log) as handle:
        errors = [line.strip() for line in handle if "ERROR" in line]
    if errors:
        sys.exit(f"antenna_strict: FAIL KLayout reported '{errors[0]}', see {log}")
    if not os.path.isfile(report):
        sys.exit(f"antenna_strict: FAIL KLayout wrote no report {report}")
    categories, found = read_report(report)
    missing = [name for name in EXPECTED if name not in categories]
    if missing:
        sys.exit(f"antenna_strict: FAIL the report does not name the rules {', '.join(missing)}")
    total = sum(found.values())
    print(f"antenna_strict: {args.top} in {args.gds}: {len(categories)} rules, {total} items")
    for name, count in sorted(found.items()):
        print(f"antenna_strict:   {name}: {count}")
    if total:
        sys.exit(f"antenna_strict: FAIL {total} items break the stricter antenna rules")
    print("antenna_strict: pass")


if __name__ == "__main__":
    main()
