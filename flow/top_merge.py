#!/usr/bin/env python3
# Top GDS merge

import argparse
import os
import re
import sys

import klayout.db as db


def fail(message):
    print(f"merge: {message}", file=sys.stderr)
    sys.exit(1)


def layer_map(source, target):
    """Map each layer of one layout to the same layer of another."""
    return {index: target.layer(source.get_info(index)) for index in source.layer_indexes()}


def fill_cell(target_cell, source_cell, layers):
    """Replace a cell's shapes by those of a flat cell of another layout."""
    target_cell.clear()
    for source_layer, target_layer in layers.items():
        target_cell.shapes(target_layer).insert(source_cell.shapes(source_layer))


def copy_block(layout, block, library, cell_name):
    """Copy a hardened block's layout under its own name, sharing the library's cells.

    Cells of the block that the library holds are taken from the top's own
    copies. The others keep their names unless the top has a cell of that name
    already, which then gets the block's name in front, so that via cells of
    the same name in the two layouts stay apart.
    """
    layers = layer_map(block, layout)
    copies = {}

    def copy(source_cell, name):
        if source_cell.cell_index() in copies:
            return copies[source_cell.cell_index()]
        if library.has_cell(source_cell.name) and not source_cell.child_cells():
            index = shared_cell(layout, library, source_cell.name)
            copies[source_cell.cell_index()] = index
            return index
        if name is None:
            name = source_cell.name
            if layout.has_cell(name):
                name = f"{cell_name}_{name}"
        target = layout.cell(name) if layout.has_cell(name) else layout.create_cell(name)
        target.clear()
        for source_layer, target_layer in layers.items():
            target.shapes(target_layer).insert(source_cell.shapes(source_layer))
        for instance in source_cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = copy(block.cell(instance.cell_index), None)
            target.insert(array)
        copies[source_cell.cell_index()] = target.cell_index()
        return target.cell_index()

    return copy(block.cell(cell_name), cell_name)


def shared_cell(layout, library, name):
    """Return the top's cell of a library cell, filled from the library's GDS once."""
    if not hasattr(shared_cell, "done"):
        shared_cell.done = set()
    cell = layout.cell(name) if layout.has_cell(name) else layout.create_cell(name)
    if name not in shared_cell.done:
        fill_cell(cell, library.cell(name), layer_map(library, layout))
        shared_cell.done.add(name)
    return cell.cell_index()


def def_masters(path):
    """Return the masters of the DEF's components."""
    masters = set()
    inside = False
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[0] == "-" and len(words) > 2:
                masters.add(words[2])
    return masters


def main():
    parser = argparse.ArgumentParser(description="Stream the top's DEF with its cells and blocks to GDS")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and block LEFs")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS of the standard cells")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=GDS",
                        help="hardened block and its GDS")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may stay abstract")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Check the inputs
    for path in [args.def_file, args.tech, *args.lef, *args.cells, *[b.split("=", 1)[-1] for b in args.block]]:
        if not os.path.isfile(path):
            fail(f"missing {path}")

    # Read the DEF with the LEFs given by full path, since the technology
    # file's own LEF paths count from the DEF's folder
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_regions = False
    options.lefdef_config.produce_placement_blockages = False
    layout = db.Layout()
    print(f"merge: reading {args.def_file}")
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"expected one top cell, found {[cell.name for cell in tops]}")
    top = tops[0]

    # Read the standard cells
    library = db.Layout()
    for path in args.cells:
        library.read(path)
    print(f"merge: {library.cells()} library cells")

    # Put each block's layout in place of its abstract
    for entry in args.block:
        name, path = entry.split("=", 1)
        if not layout.has_cell(name):
            fail(f"the top places no {name}")
        block = db.Layout()
        block.read(path)
        if not block.has_cell(name):
            fail(f"{path} has no cell {name}")
        if abs(block.dbu - layout.dbu) > 1e-12:
            fail(f"{path} has a database unit of {block.dbu}, the top {layout.dbu}")
        placed = sum(1 for _ in top.each_inst() if _.cell.name == name)
        copy_block(layout, block, library, name)
        print(f"merge: {name} from {path}, placed {placed} times")

    # Fill the standard cells that the top places, and fail on any other
    # master without a layout
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    blocks = {entry.split("=", 1)[0] for entry in args.block}
    missing = []
    for name in sorted(def_masters(args.def_file)):
        if library.has_cell(name):
            shared_cell(layout, library, name)
        elif name not in blocks and not (allowed and allowed.fullmatch(name)):
            missing.append(name)
    if missing:
        fail(f"masters without a layout: {missing[:20]}")

    # Write no dates, so that a rebuild gives the same bytes
    write_options = db.SaveLayoutOptions()
    write_options.gds2_write_timestamps = False
    layout.write(args.out, write_options)
    print(f"merge: wrote {args.out}, top cell {top.name}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
