"""Put the tile's layout into the top's GDS, in place of the tile's empty view."""

import argparse
import re
import sys

import klayout.db as db

# DEF orientations as KLayout's fixed-point transformations
ORIENTATIONS = {"N": db.DTrans.R0, "S": db.DTrans.R180, "W": db.DTrans.R90, "E": db.DTrans.R270,
                "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FE": db.DTrans.M135}


def placements(def_file, cell, width, height):
    """The transformation of every instance of the cell that the DEF places, in um."""
    with open(def_file) as file:
        text = file.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    found = []
    for match in re.finditer(rf"- (\S+) {re.escape(cell)}\b[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
                             components):
        name, x, y, orientation = match.groups()
        turn = db.DTrans(ORIENTATIONS[orientation], 0, 0)
        # DEF gives the lower left corner of the placed outline.
        outline = db.DBox(0, 0, width, height).transformed(turn)
        found.append((name, db.DTrans(ORIENTATIONS[orientation], int(x) / units - outline.left,
                                      int(y) / units - outline.bottom)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="GDS of the top, with the tile as an empty cell")
    parser.add_argument("--tile", required=True, help="GDS of the tile")
    parser.add_argument("--cell", required=True, help="name of the tile's cell in both")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's DEF, for the tiles' places")
    parser.add_argument("--lef", required=True, help="the tile's abstract, for its outline")
    parser.add_argument("--shared", action="append", default=[],
                        help="GDS of cells that both layouts take unchanged from the same library")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top = db.Layout()
    top.read(args.top)
    tile = db.Layout()
    tile.read(args.tile)
    if tile.dbu != top.dbu:
        print(f"the tile's unit {tile.dbu} differs from the top's {top.dbu}", file=sys.stderr)
        return 1

    target = top.cell(args.cell)
    source = tile.cell(args.cell)
    if target is None or source is None:
        print(f"cell {args.cell} missing from the top or the tile", file=sys.stderr)
        return 1
    if not target.is_empty():
        print(f"the top's {args.cell} is not empty", file=sys.stderr)
        return 1

    # Standard cells come from the same library in both layouts, so the tile's instances go to the top's copies. Every
    # other cell of the tile (its vias, the macros' views) is copied under a name of its own, because the top's grid
    # makes vias of the same names and other sizes.
    library = set()
    for gds in args.shared:
        shared = db.Layout()
        shared.read(gds)
        library.update(cell.name for cell in shared.each_cell())

    mapping = {source.cell_index(): target.cell_index()}
    copied = []
    for index in source.called_cells():
        cell = tile.cell(index)
        if cell.name in library and top.has_cell(cell.name):
            mapping[index] = top.cell_by_name(cell.name)
            continue
        name = cell.name if not top.has_cell(cell.name) else f"{args.cell}_{cell.name}"
        if top.has_cell(name):
            print(f"cell name {name} is taken in the top", file=sys.stderr)
            return 1
        mapping[index] = top.add_cell(name)
        copied.append(index)

    for index in [source.cell_index()] + copied:
        original = tile.cell(index)
        copy = top.cell(mapping[index])
        copy.copy_shapes(original)
        for instance in original.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapping[instance.cell_index]
            copy.insert(array)

    # The stream places a macro by the outline of the view it draws, which the tile's empty view lacks, so mirrored
    # tiles landed below the die. Every instance is placed again from the DEF and the outline in the abstract.
    with open(args.lef) as file:
        size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", file.read())
    width, height = float(size.group(1)), float(size.group(2))
    wanted = placements(args.def_file, args.cell, width, height)
    parent = top.top_cell()
    stale = [instance for instance in parent.each_inst() if instance.cell_index == target.cell_index()]
    if len(stale) != len(wanted):
        print(f"the GDS has {len(stale)} instances of {args.cell}, the DEF {len(wanted)}", file=sys.stderr)
        return 1
    for instance in stale:
        instance.delete()
    for name, placement in wanted:
        parent.insert(db.DCellInstArray(target.cell_index(), placement))

    # Without dates, the same layout streams to the same bytes.
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    top.write(args.out, save_options)
    print(f"wrote {args.out}: {len(wanted)} instances of {args.cell}, with {len(copied)} cells of its own and "
          f"{len(mapping) - len(copied) - 1} library cells shared with the top")
    return 0


if __name__ == "__main__":
    sys.exit(main())
