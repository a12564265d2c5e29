"""Stream a routed DEF to GDS with the layouts of its cells."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cells'")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's LEF paths count from the DEF's folder, and a via that is not found is dropped with a warning
    # only, so every LEF is named here by its full path.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # The DEF reader draws each cell from its LEF view. Those views are cleared and filled from the cell layouts. The
    # reader's via cells stay as they are.
    macros = set()
    for lef in args.lef:
        with open(lef) as file:
            macros.update(line.split()[1] for line in file if line.startswith("MACRO "))
    views = {cell.name for cell in layout.each_cell() if cell.name in macros}
    for name in views:
        layout.cell(name).clear()
    for gds in args.gds:
        layout.read(gds)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = sorted(name for name in views if layout.cell(name).is_empty())
    missing = [name for name in empty if not (allowed and allowed.fullmatch(name))]
    for name in empty:
        if name not in missing:
            print(f"cell {name} has no layout and stays empty")
    if missing:
        print("cells without layout: " + " ".join(missing), file=sys.stderr)
        return 1

    # Cells that the layouts bring but the design does not place
    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0 and cell.name not in views:
            layout.prune_cell(cell.cell_index(), -1)

    # Without dates, the same layout streams to the same bytes.
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(args.out, save_options)
    print(f"wrote {args.out}: top cell {top.name}, {len(views)} cells placed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
