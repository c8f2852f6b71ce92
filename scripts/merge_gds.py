import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--technology", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--abstract", nargs="*", default=[], help="macros that have no layout and keep their LEF view")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.technology)
    options = technology.load_layout_options

    # LEF paths are given whole: the technology file counts its own from the
    # DEF's folder, and a miss there drops the vias with a warning only.
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.read_lef_with_def = False

    # CELL LAYOUTS
    macros = []
    for path in args.gds:
        cells = db.Layout()
        cells.read(path)
        macros.append(cells)
    lefdef.macro_layouts = macros

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")

    # Every cell that the DEF places must come from a layout, except the
    # macros named as abstracts and the vias that the reader builds.
    known = set()
    for cells in macros:
        known.update(cell.name for cell in cells.each_cell())
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name.startswith((args.top, "VIA_")) or cell.name in known or cell.name in args.abstract:
            continue
        missing.append(cell.name)
    if missing:
        sys.exit(f"merge_gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")

    layout.write(args.output)
    print(f"merge_gds: wrote {args.output} with {len(list(top.called_cells()))} cells")


if __name__ == "__main__":
    main()
