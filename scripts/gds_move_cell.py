#!/usr/bin/env python3
"""Copy of a GDS with one standard cell moved, for the mask comparison to fail on"""
import argparse
import fnmatch
import re
import sys

import klayout.db as db

PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd|diode)_")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("moved")
    parser.add_argument("--cell", default="sky130_fd_sc_hd__*", help="pattern of the masters to choose from")
    parser.add_argument("--step", type=float, default=0.46, help="distance moved east, in um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    print(f"gds_move_cell: read {args.gds}, top cell {top.name}")

    # Take the logic cell nearest the south-west corner, so that the choice is the same on every run
    choices = [instance for instance in top.each_inst()
               if fnmatch.fnmatchcase(instance.cell.name, args.cell) and not PHYSICAL.search(instance.cell.name)]
    if not choices:
        sys.exit(f"gds_move_cell: no instance of {args.cell} in the top cell, other than fill, decap, taps and diodes")
    chosen = min(choices, key=lambda instance: (instance.trans.disp.y, instance.trans.disp.x))
    where = chosen.trans.disp

    # Move it by whole database units
    step = round(args.step / layout.dbu)
    chosen.transform(db.Trans(db.Vector(step, 0)))
    layout.write(args.moved)
    print(f"gds_move_cell: {chosen.cell.name} at ({where.x * layout.dbu:.3f}, {where.y * layout.dbu:.3f}) um "
          f"is moved {step * layout.dbu:.3f} um east in {args.moved}")


if __name__ == "__main__":
    main()
