# ============================================================================
# gds.py
# GDS of a routed level with the cells' own layouts
# ============================================================================

import argparse
import gzip
import os
import re
import sys
import tempfile

import klayout.db as db


def arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' layouts merged.")
    parser.add_argument("--kit", required=True, help="generated kit restrictions (kit.tcl)")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block")
    parser.add_argument("--block", action="append", default=[], help="GDS of a hardened block")
    parser.add_argument("--empty", default="", help="comma-separated prefixes of cells that have no layout")
    parser.add_argument("--out", required=True, help="GDS to write")
    return parser.parse_args()


# Paths of the kit from its generated Tcl; each value is a word or a braced
# list of words without spaces inside.
def read_kit(path):
    kit = {}
    with open(path) as text:
        for key, value in re.findall(r"^set kit\((\w+)\)\s+(.+)$", text.read(), re.MULTILINE):
            kit[key] = value.strip("{}").split()
    for key in ("klayout_tech", "tech_lef", "cell_lefs", "macro_lefs", "cell_gds"):
        if key not in kit:
            sys.exit(f"gds: {path} has no kit({key})")
    return kit


def macro_names(paths):
    names = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            names.update(re.findall(r"^MACRO\s+(\S+)", text.read(), re.MULTILINE))
    return names


def main():
    options = arguments()
    kit = read_kit(options.kit)
    lefs = kit["tech_lef"] + kit["cell_lefs"] + kit["macro_lefs"] + options.lef
    technology = db.Technology()
    technology.load(kit["klayout_tech"][0])

    # The technology's LEF paths count from the DEF's folder, and a lost
    # technology LEF drops every signal via with a warning only, so all LEFs
    # are given here by their full paths.
    load = technology.load_layout_options
    config = load.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in lefs]
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(options.def_file, load)
    top = layout.top_cell()
    macros = macro_names(lefs)

    # ------------------------------------------------------------------------
    # Cells' layouts
    # ------------------------------------------------------------------------

    # Each LEF macro is emptied and then filled from the GDS files. The via
    # cells of a block are renamed first, because the level's own vias may
    # share their names and not their shapes.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in macros:
            cell.clear()

    overwrite = db.LoadLayoutOptions()
    overwrite.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    found = set()
    with tempfile.TemporaryDirectory() as scratch:
        sources = list(kit["cell_gds"])
        for number, path in enumerate(options.block):
            block = db.Layout()
            block.read(path)
            prefix = block.top_cell().name + "_"
            for cell in block.each_cell():
                if cell.name not in macros:
                    cell.name = prefix + cell.name
            renamed = os.path.join(scratch, f"block{number}.gds")
            block.write(renamed)
            sources.append(renamed)
        for path in sources:
            library = db.Layout()
            library.read(path)
            found.update(cell.name for cell in library.each_cell())
            layout.read(path, overwrite)

    empty = tuple(prefix for prefix in options.empty.split(",") if prefix)
    used = {layout.cell(index).name for index in top.called_cells()}
    missing = sorted(name for name in used & macros if name not in found and not name.startswith(empty))
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")

    # Library cells that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # ------------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------------

    # The kit's map puts pins on a datatype of their own. They are copied to
    # drawn metal as well, so that a parent's wires that end on them meet
    # metal, which the deck and the trace of the layout read.
    copied = 0
    for info in list(layout.layer_infos()):
        if info.datatype != config.pins_datatype or not info.name.startswith("M"):
            continue
        shapes = top.shapes(layout.layer(info))
        copied += shapes.size()
        top.shapes(layout.layer(info.layer, 0)).insert(shapes)

    # Without the time stamps the same layout gives the same file, which the
    # stage hashes and the sign-off's own records can then follow.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(options.out, save)
    print(f"gds: {top.name}, {len(used & macros)} kinds of cell, {copied} pin shapes copied to drawn metal -> {options.out}")


if __name__ == "__main__":
    main()
