#!/usr/bin/env python3
"""GDS of the routed block, with the layouts of the cells and SRAMs merged in"""
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--map", required=True, help="the kit's LEF and DEF layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--cells", action="append", required=True, help="GDS of cells and macros")
    parser.add_argument("--pin-datatype", type=int, default=16)
    parser.add_argument("--drawing-datatype", type=int, default=20)
    args = parser.parse_args()

    # Read the DEF over the LEF views, on the kit's layers
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.dbu = 0.001
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"gds_merge: read {args.def_file}, top cell {top.name}")

    # Replace each LEF view by the cell's own layout; via cells keep what the DEF made of them
    macros = set()
    for path in args.lef:
        with open(path) as lef:
            macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
    library = db.Layout()
    for path in args.cells:
        library.read(path)
    replaced = 0
    missing = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name not in macros:
            continue
        source = library.cell(cell.name)
        if source is None:
            missing.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)
        replaced += 1
    if missing:
        sys.exit(f"gds_merge: {len(missing)} cells have no layout, such as {missing[:5]}")
    print(f"gds_merge: {replaced} cells replaced by their layouts")

    # Draw the top cell's pin shapes on the metal too, so that a pin that reaches past its wire is metal
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != args.pin_datatype:
            continue
        target = layout.layer(info.layer, args.drawing_datatype)
        shapes = top.shapes(index)
        for shape in shapes.each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(target).insert(shape)
                copied += 1
    print(f"gds_merge: {copied} pin shapes drawn on their metal")

    layout.write(args.gds_file)
    print(f"gds_merge: wrote {args.gds_file}")


if __name__ == "__main__":
    main()
