#!/usr/bin/env python3
"""Plants a test fault from tests/cases into a built netlist, in place."""

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift  # noqa: E402

# An instance statement of a gate netlist: master, name, connections up to the semicolon
INSTANCE = re.compile(r"^(\s*)([A-Za-z_]\w*)\s+(\\\S+ |[A-Za-z_][\w$]*)(\s*)(\(.*?\));", re.M | re.S)


def case_lines(path):
    """Lines of a case file; the first must say that it is a deliberate test fault."""
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or "deliberate test fault" not in lines[0].lower():
        raise ValueError(f"{path}: the first line does not say that this is a deliberate test fault")
    return [line.split() for line in lines[1:] if line.strip() and not line.lstrip().startswith("#")]


def plain(name):
    return name[1:].rstrip() if name.startswith("\\") else name


def command_master(options):
    """Each line: instance pattern, master it must have (a pattern too), master it gets."""
    with open(options.netlist) as stream:
        text = stream.read()
    rules = case_lines(options.case)
    counts = [0] * len(rules)

    def swap(match):
        indent, master, name, space, connections = match.groups()
        for index, (pattern, old, new) in enumerate(rules):
            if fnmatch.fnmatchcase(master, old) and fnmatch.fnmatchcase(plain(name), pattern):
                counts[index] += 1
                return f"{indent}{new} {name}{space}{connections};"
        return match.group(0)

    text = INSTANCE.sub(swap, text)
    for (pattern, old, new), count in zip(rules, counts):
        print(f"plant: {count} instances {pattern} of {old} now {new}")
        if not count:
            raise ValueError(f"no {old} instance matches {pattern}")
    with open(options.netlist, "w") as stream:
        stream.write(text)
    return 0


def command_connect(options):
    """Each line: instance pattern, pin, net that the pin moves to."""
    with open(options.netlist) as stream:
        text = stream.read()
    rules = case_lines(options.case)
    counts = [0] * len(rules)

    def move(match):
        indent, master, name, space, connections = match.groups()
        for index, (pattern, pin, net) in enumerate(rules):
            if fnmatch.fnmatchcase(plain(name), pattern):
                connections, found = re.subn(rf"\.{re.escape(pin)}\(([^()]*)\)", f".{pin}({net})", connections)
                counts[index] += found
        return f"{indent}{master} {name}{space}{connections};"

    text = INSTANCE.sub(move, text)
    for (pattern, pin, net), count in zip(rules, counts):
        print(f"plant: {count} pins {pattern}/{pin} now on {net}")
        if not count:
            raise ValueError(f"no instance {pattern} has a pin {pin}")
    with open(options.netlist, "w") as stream:
        stream.write(text)
    return 0


def command_scan(options):
    """One line: chain and two positions, whose flops trade their scan inputs."""
    rules = case_lines(options.case)
    if len(rules) != 1 or len(rules[0]) != 3:
        raise ValueError(f"{options.case}: expected one line of chain, first and second position")
    chain, first, second = (int(value) for value in rules[0])
    levels = scan_shift.load_levels([options.placed], options.liberty)
    flops = scan_shift.trace_chain(levels, options.top, chain, "scan_in", "scan_out")
    names = [flops[first][0], flops[second][0]]
    print(f"plant: chain {chain} positions {first} and {second} are {names[0]} and {names[1]}")

    with open(options.netlist) as stream:
        text = stream.read()
    spans = {}
    for match in INSTANCE.finditer(text):
        if plain(match.group(3)) in names:
            scan_pin = re.search(r"\.SCD\(([^()]*)\)", match.group(5))
            if not scan_pin:
                raise ValueError(f"{plain(match.group(3))} has no SCD pin")
            spans[plain(match.group(3))] = (match.start(5) + scan_pin.start(1), match.start(5) + scan_pin.end(1))
    missing = [name for name in names if name not in spans]
    if missing:
        raise ValueError(f"not in {options.netlist}: {', '.join(missing)}")
    nets = [text[slice(*spans[name])] for name in names]
    print(f"plant: scan inputs {nets[0].strip()} and {nets[1].strip()} traded")
    for name, net in sorted(zip(names, reversed(nets)), key=lambda item: -spans[item[0]][0]):
        start, end = spans[name]
        text = text[:start] + net + text[end:]
    with open(options.netlist, "w") as stream:
        stream.write(text)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    master = commands.add_parser("master", help="give instances another master")
    master.add_argument("--case", required=True)
    master.add_argument("--netlist", required=True)
    connect = commands.add_parser("connect", help="move instance pins to another net")
    connect.add_argument("--case", required=True)
    connect.add_argument("--netlist", required=True)
    scan = commands.add_parser("scan", help="trade the scan inputs of two flops of a chain")
    scan.add_argument("--case", required=True)
    scan.add_argument("--top", required=True)
    scan.add_argument("--placed", required=True, help="netlist whose chain order the case counts in")
    scan.add_argument("--netlist", required=True, help="netlist that is changed")
    scan.add_argument("--liberty", action="append", required=True)
    options = parser.parse_args()
    try:
        handlers = {"master": command_master, "connect": command_connect, "scan": command_scan}
        return handlers[options.command](options)
    except (OSError, ValueError, KeyError, IndexError, scan_shift.ChainError) as error:
        print(f"plant: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
