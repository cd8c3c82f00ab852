#!/usr/bin/env python3
"""Copy a GDS without any instance of one cell, as a bad input for a layout check.

Every placement of the named cell is removed from every cell that holds one, and
the count is printed; no placement found is an error, since the copy would then be
no bad input at all.
"""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cell", required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    cell = layout.cell(args.cell)
    if cell is None:
        sys.exit(f"strip_cells: FAIL {args.source} has no cell {args.cell}")
    removed = 0
    for parent_index in cell.caller_cells():
        parent = layout.cell(parent_index)
        for instance in list(parent.each_inst()):
            if instance.cell_index == cell.cell_index():
                instance.delete()
                removed += 1
    if removed == 0:
        sys.exit(f"strip_cells: FAIL no instance of {args.cell} in {args.source}")
    layout.write(args.target)
    print(f"strip_cells: {removed} instances of {args.cell} removed, written to {args.target}")


if __name__ == "__main__":
    main()
