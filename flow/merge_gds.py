# ============================================================================
# merge_gds.py
# Stream a routed DEF with its cells' layouts
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--block", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # ------------------------------------------------------------------------
    # DEF with its LEFs
    # ------------------------------------------------------------------------
    # The LEFs and the layer map go in with their full paths, because the
    # reader looks for them beside the DEF otherwise.
    tech = db.Technology()
    tech.load(args.lyt)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.map_file = os.path.abspath(args.map)
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # ------------------------------------------------------------------------
    # Cell layouts
    # ------------------------------------------------------------------------
    # A hardened block brings its own via and helper cells, whose names may
    # clash with this level's. They take the block's name as a prefix, and
    # only the library cells and the block itself replace cells here.
    library = set()
    for path in args.gds:
        source = db.Layout()
        source.read(path)
        library.update(cell.name for cell in source.each_cell())

    stream = db.LoadLayoutOptions()
    stream.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for path in args.gds:
        layout.read(path, stream)

    for path in args.block:
        source = db.Layout()
        source.read(path)
        block = source.top_cell()
        for cell in source.each_cell():
            if cell.cell_index() != block.cell_index() and cell.name not in library:
                cell.name = f"{block.name}_{cell.name}"
        renamed = args.out + ".block.gds"
        source.write(renamed)
        layout.read(renamed, stream)
        os.remove(renamed)
        library.add(block.name)

    # ------------------------------------------------------------------------
    # Every macro has a layout
    # ------------------------------------------------------------------------
    used = {layout.cell(index).name for index in top.called_cells()}
    missing = sorted((used & lef_macros(args.lef)) - library)
    if missing:
        sys.exit("merge_gds: no layout for " + " ".join(missing))

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    save.clear_cells()
    save.add_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"merge_gds: {args.out}, top cell {top.name}, {len(used)} cells below it")


if __name__ == "__main__":
    main()
