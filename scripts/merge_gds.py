"""Stream a routed DEF to GDS, with the drawn layout of every cell and macro merged in."""
import argparse
import os
import sys

import klayout.db as db


def content(layout, cell, merged):
    """Shapes and instances of a cell, with children that were merged counted as their original."""
    shapes = tuple(tuple(sorted(str(shape) for shape in cell.shapes(index).each()))
                   for index in layout.layer_indexes())
    instances = sorted((merged.get(instance.cell_index, instance.cell_index), str(instance.cplx_trans),
                        str(instance.a), str(instance.b), instance.na, instance.nb)
                       for instance in cell.each_inst())
    return shapes, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--block", nargs="*", default=[])
    args = parser.parse_args()

    # Every path is made absolute, because the reader would otherwise look for the
    # LEFs and the map beside the DEF and, missing them, drop the vias with only a warning
    for path in [args.def_file, args.map] + args.lef + args.gds:
        if not os.path.isfile(path):
            sys.exit(f"merge_gds: no file {path}")
    config = db.LEFDEFReaderConfiguration()
    config.paths_relative_to_cwd = True
    config.map_file = os.path.abspath(args.map)
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    config.macro_resolution_mode = 2
    config.dbu = 0.001
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_blockages = False
    config.produce_obstructions = False
    config.produce_fills = True
    config.produce_via_geometry = True
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_pins = True
    config.produce_labels = True
    config.produce_lef_pins = False
    config.produce_lef_labels = False

    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)

    # A hardened block brings its own copies of the kit's cells and of the vias, which the
    # reader renames (sg13g2_inv_1$1). Each copy that matches its original, children included,
    # is replaced by it, so that the block's cell tree carries the names of the block's own GDS.
    # Two SRAMs can hold cells of one name that differ, and those copies keep their new names.
    top = layout.top_cell()
    merged = {}
    for index in list(layout.each_cell_bottom_up()):
        cell = layout.cell(index)
        base, _, suffix = cell.name.rpartition("$")
        if not base or not suffix.isdigit() or not layout.has_cell(base):
            continue
        original = layout.cell(base)
        if content(layout, cell, merged) != content(layout, original, merged):
            continue
        merged[index] = original.cell_index()
    for index, original in merged.items():
        for parent_index in list(layout.cell(index).each_parent_cell()):
            parent = layout.cell(parent_index)
            for instance in [instance for instance in parent.each_inst() if instance.cell_index == index]:
                instance.cell_index = original
    for index in merged:
        layout.delete_cell(index)

    # The copies that differ are renamed back inside each hardened block, and the
    # original of the same name elsewhere takes the new name instead
    for block in args.block:
        if not layout.has_cell(block):
            sys.exit(f"merge_gds: no block {block}")
        for index in list(layout.cell(block).called_cells()):
            cell = layout.cell(index)
            base, _, suffix = cell.name.rpartition("$")
            if not base or not suffix.isdigit() or not layout.has_cell(base):
                continue
            other = layout.cell(base)
            new_name = cell.name
            cell.name = base + "$swap"
            other.name = new_name
            cell.name = base

    # A placed cell that found no drawn layout is left empty, which the decks would pass
    # silently. Cells inside a macro's own layout may be empty by design.
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() and not cell.name.startswith("VIA_"):
            empty.append(cell.name)
    if empty:
        sys.exit("merge_gds: no layout for " + ", ".join(sorted(set(empty))))
    if len(layout.top_cells()) != 1:
        names = [cell.name for cell in layout.top_cells()]
        sys.exit("merge_gds: several top cells: " + ", ".join(names))

    layout.write(args.out)
    print(f"merge_gds: {top.name} with {len(top.called_cells())} cells written to {args.out}")


if __name__ == "__main__":
    main()
