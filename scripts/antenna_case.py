#!/usr/bin/env python3
"""A small GDS that breaks the antenna rules: one inverter whose input carries a long Metal1 wire."""

import argparse

import klayout.db as db

CELL = "sg13g2_inv_1"
METAL1 = (8, 0)

# The inverter's input pin on Metal1 (the kit's LEF, in um), and the wire that leaves it
# westwards with no driver: 300 um x 0.33 um, about 100 um2 of metal on a 0.24 um2 gate
PIN_A = (0.31, 1.52, 0.625, 1.85)
WIRE_LENGTH = 300.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="the kit's standard-cell GDS")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    inverter = layout.cell(CELL)
    if inverter is None:
        raise SystemExit(f"antenna_case: no cell {CELL} in {args.gds}")

    top = layout.create_cell("antenna_case")
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))
    x0, y0, x1, y1 = PIN_A
    metal1 = layout.layer(*METAL1)
    top.shapes(metal1).insert(db.DBox(x0 - WIRE_LENGTH, y0, x1, y1).to_itype(layout.dbu))

    # Only the case and the cells under it are written
    options = db.SaveLayoutOptions()
    options.select_all_cells = False
    options.add_cell(top.cell_index())
    layout.write(args.out, options)
    print(f"antenna_case: {CELL} with a {WIRE_LENGTH:.0f} um Metal1 wire on its input, written to {args.out}")


if __name__ == "__main__":
    main()
