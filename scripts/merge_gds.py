#!/usr/bin/env python3
# ==============================================================================
# merge_gds.py
# GDS of a routed DEF with the layouts of its cells
# ==============================================================================

import argparse
import pathlib
import sys

import klayout.db as db

# sky130 GDS layer numbers of the routing layers, and the datatypes of pins and metal.
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN = 16
DRAWING = 20


# LEFs are given by absolute path: the technology file would look for them beside
# the DEF, and a DEF read without its via definitions loses its signal vias.
# Placement blockages would land on a layer of their own, which no mask has.
def read_def(def_file, technology, lef_files):
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(pathlib.Path(lef).resolve()) for lef in lef_files]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_placement_blockages = False
    options.lefdef_config.produce_regions = False
    layout = db.Layout()
    layout.read(str(def_file), options)
    return layout


# The DEF reader writes the block's pin shapes on datatype 16 alone, and a parent
# layout or a deck that looks for metal on datatype 20 stops short of them.
def copy_pins(layout, top):
    count = 0
    for number in METALS.values():
        source = layout.find_layer(number, PIN)
        if source is None:
            continue
        shapes = top.shapes(source)
        top.shapes(layout.layer(number, DRAWING)).insert(shapes)
        count += shapes.size()
    return count


def main():
    parser = argparse.ArgumentParser(description="Merge a routed DEF with its cells' GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    layout = read_def(args.def_file, technology, args.lef)
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"merge_gds: no cell {args.top} in {args.def_file}")

    # Cells keep their names but lose the abstract shapes of the LEF; vias stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    # The two SRAM layouts share some cells by name, which are taken once.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for gds in args.gds:
        layout.read(gds, options)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    missing = sorted(cell.name for cell in merged.each_cell()
                     if cell.cell_index() != merged_top.cell_index() and cell.is_empty())
    if missing:
        raise SystemExit(f"merge_gds: {len(missing)} cells have no layout: {' '.join(missing[:20])}")

    pins = copy_pins(merged, merged_top)
    merged.write(args.out)
    print(f"merge_gds: {args.out} with {merged.cells()} cells, {pins} pin shapes copied to drawing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
