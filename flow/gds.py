# Dhahran-DIT GDS stream
import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the platform's layer map
    # The LEF paths are made absolute, because the technology file counts them from the DEF's folder and vias go missing otherwise.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # Count the vias and wires that the DEF brought
    via_count = sum(1 for instance in top.each_inst() if instance.cell.name.startswith("VIA_"))
    wire_count = sum(top.shapes(index).size() for index in layout.layer_indexes())
    print(f"gds: {args.def_file} gives {via_count} via instances and {wire_count} shapes in {args.top}")
    if via_count == 0:
        sys.exit("gds: the DEF gave no vias")

    # Replace each cell's abstract with its layout
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        print(f"gds: reading {path}")
        layout.read(path)

    # Copy the top cell's tree alone
    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(args.top).copy_tree(layout.cell(args.top))

    # Refuse empty cells, the listed black boxes aside
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in output.each_cell():
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"gds: {cell.name} stays a black box")
            else:
                print(f"gds: ERROR, {cell.name} has no layout")
                errors += 1
        elif cell.name != args.top and cell.parent_cells() == 0:
            print(f"gds: ERROR, orphan cell {cell.name}")
            errors += 1
    if errors:
        sys.exit(f"gds: {errors} errors")

    output.write(args.out)
    print(f"gds: wrote {args.out} with {output.cells()} cells")


if __name__ == "__main__":
    main()
