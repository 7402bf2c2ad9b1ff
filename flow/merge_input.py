"""A partition's GDS as the top's GDS merge reads it.

The merge streams the top's DEF, keeps the via and fill cells that the DEF
made, and reads each partition's GDS into the same layout, where a cell of
a name that is already there gets the new cell's shapes added to its own.
Each level's DEF names its generated vias by their rule, rows, columns and
pitches, not by their enclosures, so that two levels can draw different
vias under one name, and a library cell that several files hold would be
drawn once for each.

This writes a copy of the partition's GDS in which every cell that its own
DEF made (VIA_* and *_DEF_FILL) carries the partition's name, so that no
other level's cell can join it, and every library cell is empty, so that
the top's library files alone draw it. A library cell that those files
don't hold, or hold with other shapes, is an error.
"""

import argparse
import sys

import klayout.db as db


def made_by_def(name):
    return name.startswith("VIA_") or name.endswith("_DEF_FILL")


def shapes_by_layer(layout, cell):
    """The cell's own shapes, merged, for each layer and datatype."""
    found = {}
    for index in layout.layer_indexes():
        region = db.Region(cell.shapes(index))
        if not region.is_empty():
            info = layout.get_info(index)
            found[(info.layer, info.datatype)] = region.merged()
    return found


def same_shapes(first, first_cell, second, second_cell):
    one = shapes_by_layer(first, first_cell)
    other = shapes_by_layer(second, second_cell)
    if one.keys() != other.keys():
        return False
    return all((one[key] ^ other[key]).is_empty() for key in one)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", help="the partition's final GDS")
    parser.add_argument("level", help="the partition's top cell")
    parser.add_argument("out")
    parser.add_argument("--library", nargs="+", required=True, help="the library GDS files that the top's merge reads")
    parser.add_argument("--allow-empty", default="", help="prefix of library cells that may have no shapes, such as macro stubs")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.level)
    if top is None or [cell.name for cell in layout.top_cells()] != [args.level]:
        sys.exit(f"merge_input: {args.gds} must have the one top cell {args.level}")

    library = {}
    for path in args.library:
        source = db.Layout()
        source.read(path)
        if source.dbu != layout.dbu:
            sys.exit(f"merge_input: {path} has a database unit of {source.dbu} um, {args.gds} {layout.dbu}")
        for cell in source.each_cell():
            library.setdefault(cell.name, (source, cell))

    renamed = emptied = 0
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index():
            continue
        if made_by_def(cell.name):
            cell.name = f"{args.level}_{cell.name}"
            renamed += 1
            continue
        if cell.child_cells():
            sys.exit(f"merge_input: library cell {cell.name} of {args.gds} has cells of its own")
        if cell.name in library:
            source, original = library[cell.name]
            if not same_shapes(layout, cell, source, original):
                sys.exit(f"merge_input: {cell.name} in {args.gds} differs from the library's")
        elif not (args.allow_empty and cell.name.startswith(args.allow_empty) and cell.is_empty()):
            sys.exit(f"merge_input: {cell.name} of {args.gds} is in no library file the top reads")
        cell.clear()
        emptied += 1

    layout.write(args.out)
    print(f"merge_input: {args.level}: {renamed} cells of its DEF renamed {args.level}_*, "
          f"{emptied} library cells left to the top's library files, in {args.out}")


if __name__ == "__main__":
    main()
