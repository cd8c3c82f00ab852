#!/usr/bin/env python3
"""Routes of the changed nets from a scratch DEF put into the edited DEF of a metal-only ECO."""
import argparse
import re
import sys


def section(lines, name):
    """First and last line index of a DEF section such as NETS or VIAS."""
    start = next((i for i, line in enumerate(lines) if re.match(rf"^{name} \d+ ;", line)), None)
    if start is None:
        return None
    end = next(i for i in range(start, len(lines)) if lines[i].strip() == f"END {name}")
    return start, end


def entries(lines, bounds):
    """Entries of a section by name: each starts with '- NAME' and ends with ';'."""
    found = {}
    order = []
    start, end = bounds
    index = start + 1
    while index < end:
        match = re.match(r"^\s*- (\S+)", lines[index])
        if not match:
            sys.exit(f"splice_def: line {index + 1} not understood: {lines[index].rstrip()}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        found[match.group(1)] = lines[first:index + 1]
        order.append(match.group(1))
        index += 1
    return found, order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edited", required=True, help="DEF with the edits and the released wires")
    parser.add_argument("--routed", required=True, help="scratch DEF in which the changed nets are routed")
    parser.add_argument("--nets", required=True, help="file with the names of the changed nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    edited = open(args.edited).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)
    changed = [name.strip() for name in open(args.nets) if name.strip()]

    routed_nets, _ = entries(routed, section(routed, "NETS"))
    edited_bounds = section(edited, "NETS")
    edited_nets, order = entries(edited, edited_bounds)
    for name in changed:
        if name not in routed_nets or name not in edited_nets:
            sys.exit(f"splice_def: changed net {name} is missing from one of the DEFs")

    # Vias that the router made and the edited DEF lacks
    new_vias = []
    routed_via_bounds = section(routed, "VIAS")
    edited_via_bounds = section(edited, "VIAS")
    if routed_via_bounds:
        routed_vias, via_order = entries(routed, routed_via_bounds)
        edited_vias = entries(edited, edited_via_bounds)[0] if edited_via_bounds else {}
        used = "".join(line for name in changed for line in routed_nets[name])
        for name in via_order:
            if name in edited_vias:
                if edited_vias[name] != routed_vias[name]:
                    sys.exit(f"splice_def: via {name} differs between the DEFs")
            elif re.search(rf"\s{re.escape(name)}(\s|$)", used):
                new_vias.append(name)
    if new_vias and not edited_via_bounds:
        sys.exit("splice_def: the router made vias and the edited DEF has no VIAS section")

    out = []
    for index, line in enumerate(edited):
        if edited_via_bounds and index == edited_via_bounds[0] and new_vias:
            count = int(line.split()[1]) + len(new_vias)
            out.append(f"VIAS {count} ;\n")
            continue
        if edited_via_bounds and index == edited_via_bounds[1] and new_vias:
            for name in new_vias:
                out.extend(routed_vias[name])
        if edited_bounds[0] < index < edited_bounds[1]:
            continue
        if index == edited_bounds[1]:
            for name in order:
                out.extend(routed_nets[name] if name in changed else edited_nets[name])
        out.append(line)
    open(args.out, "w").write("".join(out))
    print(f"splice_def: {len(changed)} nets from {args.routed}, {len(new_vias)} new vias, written to {args.out}")


if __name__ == "__main__":
    main()
