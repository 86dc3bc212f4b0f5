"""Streams a routed DEF to GDS with the kit's cell layouts merged in.

The DEF is read with the layer map of the platform's KLayout technology, and
every standard cell comes from the cell GDS files as an instance of its own
layout. Macros named with --black-box have no layout in the kit: they are kept
as empty cells, which the checks take as their LEF pins. Any other cell that
ends up without shapes stops the merge.
"""

import argparse
import sys

import klayout.db as db


def read_cell_layouts(paths):
    layouts = []
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    return layouts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the platform's .lyt file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--black-box", nargs="*", default=[])
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config

    # The .lyt names its LEF relative to the DEF's folder; ours are given whole.
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    cell_layouts = read_cell_layouts(args.gds)
    lefdef.macro_layouts = cell_layouts

    layout = db.Layout()
    layout.read(args.def_file, options)

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"gds: top cells {tops}, expected only {args.top}")
    top = layout.cell(args.top)

    # black boxes empty, every other cell drawn
    empty = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name in args.black_box:
            cell.clear_shapes()
            continue
        if cell.is_empty() or cell.bbox().empty():
            empty.append(cell.name)
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout, first {sorted(empty)[:5]}")

    # Without a date in the header the same DEF always gives the same file.
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.output, save)
    print(f"gds: {args.output}, {layout.cells()} cells, top {args.top}, "
          f"black boxes {' '.join(args.black_box) or 'none'}")


if __name__ == "__main__":
    main()
