# GDS merge of the final layout

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Merge a DEF with its cells' GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="the cells' layouts")
    parser.add_argument("--allow-empty", default="", help="cells that may stay without layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the LEF files named here
    # The technology file lists its LEF files relative to the DEF's folder, and a DEF read from
    # elsewhere then loses its vias with only a warning, so absolute paths replace that list.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")
    vias = [cell for cell in layout.each_cell() if cell.name.startswith("VIA_")]
    print(f"gds: {args.def_file} read, {len(vias)} via cells")
    if not vias:
        sys.exit("gds: the DEF gave no vias; check the LEF files")

    # Replace the cells' LEF views with their layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)
        print(f"gds: {gds} merged")

    # Keep the design's own tree
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    # Check for cells left empty and for strays
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"gds: {cell.name} has no layout and stays a black box")
            else:
                print(f"gds: error: {cell.name} has no layout")
                errors += 1
        elif cell.name != args.top and cell.parent_cells() == 0:
            print(f"gds: error: {cell.name} is not placed in {args.top}")
            errors += 1
    if errors:
        sys.exit(f"gds: {errors} errors, nothing written")

    merged.write(args.out)
    print(f"gds: {args.out} written")


if __name__ == "__main__":
    main()
